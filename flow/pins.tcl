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

# Macro edges, found from the placed banks and tag arrays
set bank_edges {}
set tag_x0 $die_x1
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x128"} {
    lappend bank_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  } elseif {$master eq "fakeram7_64x28"} {
    set tag_x0 [expr {min($tag_x0, [ord::dbu_to_microns [$box xMin]])}]
  }
}
if {[llength $bank_edges] != 4 || $tag_x0 >= $die_x1} {
  utl::error FLW 952 "The banks and tag arrays must be placed before the pins."
}
set bank_edges [lsort -real -index 0 $bank_edges]
set channel_x0 [lindex $bank_edges 1 1]
set channel_x1 [lindex $bank_edges 2 0]
set centre_y [expr {($die_y0 + $die_y1) / 2}]

# ----------------------------------------------------------------------------
# AXI4 read master, north edge
# ----------------------------------------------------------------------------
# Addresses and handshakes sit over the tag lookup and the read master, west
# of the tag arrays. Read data enters over the register file channel, where
# the fill path gathers it for the banks.
spread [ports m_axi_ar* m_axi_rid* m_axi_rresp* m_axi_rlast m_axi_rvalid m_axi_rready] \
  north [expr {$tag_x0 - 64}] [expr {$tag_x0 - 4}]
spread [ports m_axi_rdata*] north [expr {$channel_x0 + 4}] [expr {$channel_x1 - 4}]

# ----------------------------------------------------------------------------
# Tile stream, south edge
# ----------------------------------------------------------------------------
# The stream leaves under the channel, where the output row sits.
spread [ports out_valid out_ready out_last out_row* out_tile_x* out_tile_y* out_data*] \
  south [expr {$channel_x0 + 4}] [expr {$channel_x1 - 4}]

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
