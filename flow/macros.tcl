# ============================================================================
# macros.tcl           Data bank and tag array placement with keep-outs
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Instances of one master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Centre of a master's pin in its own frame, in um
proc pin_centre {master pin_name} {
  set box [[lindex [[$master findMTerm $pin_name] getMPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Fixed placement of a macro with the lower-left corner of its outline at a
# point in um
proc place_fixed {inst point orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
  $inst setPlacementStatus FIRM
}

# Nearest track of a layer at or above (up) or below (down) a coordinate
proc on_track {layer_name axis coordinate direction} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  lassign $pattern origin count step
  set steps [expr {double([ord::microns_to_dbu $coordinate] - $origin) / $step}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [ord::dbu_to_microns [expr {$origin + int($steps) * $step}]]
}

# Nearest placement site edge at or above a coordinate
proc on_site {coordinate} {
  set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
  set site 0.054
  return [expr {$core_x0 + ceil(($coordinate - $core_x0) / $site - 1e-6) * $site}]
}

# ----------------------------------------------------------------------------
# Cell area by region
# ----------------------------------------------------------------------------
# The core is split along its length into a control region west of the bank
# group and the channel between the group's two pairs, which holds the units
# that the banks and the register file feed, down to the output row. The
# east pair is flush with the east edge, so that only the outer bank's own
# nets cross the inner one there. Each region gets free width in proportion
# to the cell area of its units. Flat synthesis names only the registers
# after their unit, so every other cell is counted with the nearest register
# or macro that it feeds.
set channel_units {u_patch_rf u_span_seq u_fill u_banks u_coord g_lane u_out_row}

proc unit_of {inst} {
  return [lindex [split [string map {\\ {}} [$inst getName]] .\[] 0]
}

set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
    set owner($inst) [unit_of $inst]
    lappend frontier $inst
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[info exists searched($net)]} continue
      set searched($net) 1
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists owner($source)]} continue
        set owner($source) $owner($inst)
        lappend next $source
      }
    }
  }
  set frontier $next
}

set area {west 0.0 channel 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set unit [expr {[info exists owner($inst)] ? $owner($inst) : "top"}]
  set region [expr {$unit in $channel_units ? "channel" : "west"}]
  dict set area $region [expr {[dict get $area $region] + \
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------
# A bank stands upright, since a FinFET macro takes no quarter turn. Its M4
# pins are all on one long edge, so each bank is mirrored to face the patch
# register file: the west pair MY (pins east), the east pair R0 (pins west).
# The outer bank of a pair faces its inner neighbour's back across a
# routing gap without rows, and its nets cross the inner bank on M6.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 950 "Expected 4 fakeram_256x128 banks, found [llength $banks]."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
if {$bank_height > $core_y1 - $core_y0} {
  utl::error FLW 954 "A bank ($bank_height um) is taller than the core."
}

set tags [macros_of fakeram7_64x28]
if {[llength $tags] != 4} {
  utl::error FLW 951 "Expected 4 fakeram7_64x28 tag arrays, found [llength $tags]."
}
set tag_master [[lindex $tags 0] getMaster]
set tag_width  [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]

set pair_gap 4.32
set macro_gap 1.08

# Banks flush with the south core edge, each pin on an M4 track. The band
# left above them is narrower than a channel and is blocked below.
lassign [pin_centre $bank_master rd_out\[0\]] pin_x pin_y
set bank_y [expr {[on_track M4 y [expr {$core_y0 + $pin_y}] up] - $pin_y}]

set free_width [expr {$core_x1 - $core_x0 - 4 * $bank_width - 2 * $pair_gap - $tag_width - $macro_gap}]
set west_width [expr {$free_width * [dict get $area west] / ([dict get $area west] + [dict get $area channel])}]

set outer_west_x [on_site [expr {$core_x0 + $west_width + $tag_width + $macro_gap}]]
set inner_west_x [expr {$outer_west_x + $bank_width + $pair_gap}]
set outer_east_x [expr {[on_site [expr {$core_x1 - $bank_width}]] - 0.054}]
set inner_east_x [expr {$outer_east_x - $pair_gap - $bank_width}]

set bank_sites [list \
  [list $outer_west_x $bank_y MY] \
  [list $inner_west_x $bank_y MY] \
  [list $inner_east_x $bank_y R0] \
  [list $outer_east_x $bank_y R0]]
foreach bank $banks site $bank_sites {
  place_fixed $bank [lrange $site 0 1] [lindex $site 2]
}

# ----------------------------------------------------------------------------
# Tag arrays
# ----------------------------------------------------------------------------
# The tag arrays stand in one column against the back of the west pair,
# flush with the north edge and unturned, so that their M4 pins face west
# toward the tag lookup and the read master.
lassign [pin_centre $tag_master rd_out\[0\]] tag_pin_x tag_pin_y
set tag_x [expr {$outer_west_x - $macro_gap - $tag_width}]
set tag_top $core_y1
foreach tag $tags {
  set y [expr {[on_track M4 y [expr {$tag_top - $tag_height + $tag_pin_y}] down] - $tag_pin_y}]
  place_fixed $tag [list $tag_x $y] R0
  set tag_top [expr {$y - $macro_gap}]
}

# ----------------------------------------------------------------------------
# Narrow channels
# ----------------------------------------------------------------------------
# A channel under 14 um beside a macro is blocked for placement, because its
# short rows get no tap and its cells could not be reached for repair. Each
# side of each macro is searched outward to the nearest macro or core edge.
set channel_limit 14.0
set boxes {}
foreach inst [concat $banks $tags] {
  set box [$inst getBBox]
  lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    ord::dbu_to_microns $value
  }]
}

set regions {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  foreach side {west east south north} {
    switch $side {
      west  { set reach [expr {$x0 - $core_x0}] }
      east  { set reach [expr {$core_x1 - $x1}] }
      south { set reach [expr {$y0 - $core_y0}] }
      north { set reach [expr {$core_y1 - $y1}] }
    }
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$other eq $box} continue
      set across_y [expr {$oy0 < $y1 && $oy1 > $y0}]
      set across_x [expr {$ox0 < $x1 && $ox1 > $x0}]
      switch $side {
        west  { if {$across_y && $ox1 <= $x0} { set reach [expr {min($reach, $x0 - $ox1)}] } }
        east  { if {$across_y && $ox0 >= $x1} { set reach [expr {min($reach, $ox0 - $x1)}] } }
        south { if {$across_x && $oy1 <= $y0} { set reach [expr {min($reach, $y0 - $oy1)}] } }
        north { if {$across_x && $oy0 >= $y1} { set reach [expr {min($reach, $oy0 - $y1)}] } }
      }
    }
    if {$reach <= 1e-6 || $reach >= $channel_limit} continue
    switch $side {
      west  { set region [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
      east  { set region [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
      south { set region [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
      north { set region [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
    dict set regions $region 1
  }
}

# The band above a pair also covers the routing gap between its banks, so
# that no short row is left in the corner between two blockages.
foreach {west_bank east_bank} [list [lindex $boxes 0] [lindex $boxes 1] [lindex $boxes 2] [lindex $boxes 3]] {
  set band_y0 [lindex $west_bank 3]
  if {$core_y1 - $band_y0 < $channel_limit} {
    dict set regions [list [lindex $west_bank 0] $band_y0 [lindex $east_bank 2] $core_y1] 1
  }
}

# The rows are cut at each blocked channel as well, so that the endcaps
# that tapcell puts at row ends stay outside the blockages.
proc cut_rows_at {region} {
  set block [ord::get_db_block]
  lassign [lmap value $region {ord::microns_to_dbu $value}] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} continue
    set site  [$row getSite]
    set width [$row getSpacing]
    set name  [$row getName]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set sites_west [expr {($x0 - $row_x) / $width}]
    set east_x [expr {$row_x + (($x1 - $row_x + $width - 1) / $width) * $width}]
    set sites_east [expr {([$box xMax] - $east_x) / $width}]
    odb::dbRow_destroy $row
    if {$sites_west > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $sites_west $width
    }
    if {$sites_east > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $sites_east $width
    }
  }
}

foreach region [dict keys $regions] {
  create_blockage -region $region
  cut_rows_at $region
}

puts [format "Cell area by region: west %.0f, channel %.0f um2." [dict get $area west] [dict get $area channel]]
puts [format "Banks at x %.3f %.3f %.3f %.3f, channel %.1f um, west region %.1f um." \
  $outer_west_x $inner_west_x $inner_east_x $outer_east_x \
  [expr {$inner_east_x - $inner_west_x - $bank_width}] [expr {$tag_x - $core_x0}]]
puts "Macros: [llength $banks] banks MY and R0, [llength $tags] tag arrays R0, [dict size $regions] channel blockages."
