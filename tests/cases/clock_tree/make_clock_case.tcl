# ============================================================================
# make_clock_case.tcl  Small placed database for the clock tree check
# ============================================================================

# Usage: openroad -exit make_clock_case.tcl with CASE_STAGE (place, cts or
# delayed) and CASE_OUTPUT set. The database is written for the check's
# self-test and is not kept.
set platform $::env(FLOW_HOME)/platforms/asap7
set stage $::env(CASE_STAGE)
set here [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach family {AO INVBUF OA SIMPLE} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_LVT_FF_nldm_*.lib.gz]
}
read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_*.lib]
read_verilog $here/dwp_clock_small.v
link_design dwp

create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
initialize_floorplan -die_area {0 0 40 8.64} -core_area {2.16 2.16 37.84 6.48} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform/setRC.tcl
global_placement -skip_io -density 0.5
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
  clock_tree_synthesis -buf_list BUFx4_ASAP7_75t_L -root_buf BUFx4_ASAP7_75t_L
  detailed_placement
}

# A delay line of twenty buffers in front of one port register's clock pin
# pushes it far past the rest of the tree.
if {$stage eq "delayed"} {
  set block [ord::get_db_block]
  set flop [$block findInst axi_valid_reg]
  set clock_pin [$flop findITerm CLK]
  set tree_net [$clock_pin getNet]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set location [$flop getLocation]
  $clock_pin disconnect
  set driving $tree_net
  for {set index 0} {$index < 20} {incr index} {
    set buffer [odb::dbInst_create $block $master delay_$index]
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driving
    set driving [odb::dbNet_create $block delay_net_$index]
    [$buffer findITerm Y] connect $driving
  }
  $clock_pin connect $driving
  detailed_placement
}

write_db $::env(CASE_OUTPUT)
