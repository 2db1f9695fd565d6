# ============================================================================
# make_layout_case.tcl Layout with every fault the layout check looks for
# ============================================================================

# Usage: openroad -exit make_layout_case.tcl with CASE_OUTPUT set. The
# database is built from the small scan netlist for the check's self-test
# and is not kept.
set platform $::env(FLOW_HOME)/platforms/asap7
set here [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_verilog $here/../scan/dwp_scan_small.v
link_design dwp

initialize_floorplan -die_area {0 0 100 20} -core_area {2.16 2.16 97.84 17.84} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
# Pins on their planned edges, but one AXI pin on the south edge
place_pin -pin_name m_axi_arvalid -layer M5 -location {50 0.1} -pin_size {0.024 0.2}
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set north [lsearch -all -inline -not -exact [port_names m_axi_*] m_axi_arvalid]
set south [port_names out_*]
set west [port_names {apb_* irq clk pclk rst_n presetn scan_* test_mode}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west -region left:*
place_pins -hor_layers M4 -ver_layers M5

# A tag array turned R90
set tag [odb::dbInst_create $block [$db findMaster fakeram7_64x28] u_tag_turned]
$tag setOrient R90
$tag setLocation [um 40] [um 4]
$tag setPlacementStatus FIRM

# A signal wire on M8, and an M1 wire far from the net's pins
proc add_wire {net layer x0 y0 x1 y1} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [[[ord::get_db] getTech] findLayer $layer] ROUTED
  $encoder addPoint [um $x0] [um $y0]
  $encoder addPoint [um $x1] [um $y1]
  $encoder end
}
add_wire [$block findNet scan_enable] M8 10 10 30 10
add_wire [$block findNet u_core.enable] M1 80 15 90 15

# Supplies with their pins and only wire on M5
foreach {name type} {VDD POWER VSS GROUND} offset {20 22} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $type
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M5] [um $offset] [um 19.5] [um [expr {$offset + 1}]] [um 20]
  $bpin setPlacementStatus FIRM
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer M5] [um $offset] [um 2] [um [expr {$offset + 1}]] [um 20] STRIPE
}

write_db $::env(CASE_OUTPUT)
