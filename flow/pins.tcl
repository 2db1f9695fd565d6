# ============================================================================
# pins.tcl             Pin placement of dwp by interface and edge
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# Port names matching any of the patterns, in bus order
proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a span of one edge, each on a track of its layer
proc spread {names edge from to} {
  set die [[ord::get_db_block] getDieArea]
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set pattern [expr {$edge in {north south} ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set pitch [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $pitch}]
    set along [ord::dbu_to_microns [expr {$origin + round(double([ord::microns_to_dbu $along] - $origin) / $step) * $step}]]
    switch $edge {
      north { set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - 0.1}]]; set size {0.024 0.2} }
      south { set location [list $along [expr {[ord::dbu_to_microns [$die yMin]] + 0.1}]]; set size {0.024 0.2} }
      west  { set location [list [expr {[ord::dbu_to_microns [$die xMin]] + 0.1}] $along]; set size {0.2 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# The bank group span, found from the placed banks
set bank_x0 $die_x1
set bank_x1 $die_x0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set bank_x0 [expr {min($bank_x0, [ord::dbu_to_microns [[$inst getBBox] xMin]])}]
    set bank_x1 [expr {max($bank_x1, [ord::dbu_to_microns [[$inst getBBox] xMax]])}]
  }
}
if {$bank_x0 >= $bank_x1} {
  utl::error FLW 952 "The data banks must be placed before the pins."
}
set centre_x [expr {($die_x0 + $die_x1) / 2}]
set centre_y [expr {($die_y0 + $die_y1) / 2}]

# ----------------------------------------------------------------------------
# AXI4 read master, north edge
# ----------------------------------------------------------------------------
# Read data enters over the bank group, which it is written into. Addresses
# and handshakes sit west of it, above the tag arrays and the read master.
spread [ports m_axi_ar* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready] \
  north [expr {$bank_x0 - 60}] [expr {$bank_x0 - 4}]
spread [ports m_axi_rdata*] north [expr {$bank_x0 + 2}] [expr {$bank_x1 - 2}]

# ----------------------------------------------------------------------------
# Tile stream, south edge
# ----------------------------------------------------------------------------
spread [ports out_valid out_ready out_last out_row* out_tile_x* out_tile_y* out_data*] \
  south [expr {$centre_x - 112}] [expr {$centre_x + 112}]

# ----------------------------------------------------------------------------
# APB, interrupt, clocks, resets and scan, west edge
# ----------------------------------------------------------------------------
# The core clock enters at the middle of the edge, where its trunk starts.
spread [ports apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot* \
  apb_prdata* apb_pready apb_pslverr irq] west [expr {$centre_y + 6}] [expr {$die_y1 - 3}]
spread [ports pclk presetn] west [expr {$centre_y + 2}] [expr {$centre_y + 5}]
spread [ports clk] west [expr {$centre_y - 0.5}] [expr {$centre_y + 0.5}]
spread [ports rst_n] west [expr {$centre_y - 2}] [expr {$centre_y - 1}]
spread [ports scan_en test_mode scan_in* scan_out*] west [expr {$die_y0 + 3}] [expr {$centre_y - 6}]

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 953 "Ports without a pin side: $unplaced"
}
puts "Pins: [llength [$block getBTerms]] placed by interface."
