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

# Fixed placement of a macro with the lower-left corner of its turned outline
# at a point in um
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

# ----------------------------------------------------------------------------
# Data banks
# ----------------------------------------------------------------------------
# A bank is taller than the planned core, so each is turned R90, which puts
# its M4 pins on the south edge, facing the patch register file. The four
# form a 2x2 group flush with the middle of the north edge. The upper row's
# pins are reached on M5 over the lower row, so the upper row is shifted by
# half a pin pitch to keep its M5 tracks clear of the lower row's pins.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 950 "Expected 4 fakeram_256x128 banks, found [llength $banks]."
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [ord::dbu_to_microns [$bank_master getHeight]]
set bank_height [ord::dbu_to_microns [$bank_master getWidth]]
set macro_gap   1.08

lassign [pin_centre $bank_master rd_out\[0\]] pin_x pin_y
lassign [pin_centre $bank_master rd_out\[1\]] next_x next_y
set pin_from_west [expr {$bank_width - $pin_y}]
set half_pitch    [expr {($next_y - $pin_y) / 2}]

set centre_x [expr {($core_x0 + $core_x1) / 2}]
set lower_y  [expr {$core_y1 - 2 * $bank_height - $macro_gap}]
set upper_y  [expr {$core_y1 - $bank_height}]
set west_x   [expr {$centre_x - $bank_width - $macro_gap / 2}]
set west_x   [expr {[on_track M5 x [expr {$west_x + $pin_from_west}] up] - $pin_from_west}]
set east_x   [expr {$west_x + $bank_width + $macro_gap}]
set east_x   [expr {[on_track M5 x [expr {$east_x + $pin_from_west}] up] - $pin_from_west}]

set bank_sites [list \
  [list $west_x $lower_y] \
  [list $east_x $lower_y] \
  [list [expr {$west_x + $half_pitch}] $upper_y] \
  [list [expr {$east_x + $half_pitch}] $upper_y]]
foreach bank $banks site $bank_sites {
  place_fixed $bank $site R90
}

# ----------------------------------------------------------------------------
# Tag arrays
# ----------------------------------------------------------------------------
# The tag arrays stand in one column west of the bank group, flush with the
# north edge, unturned so that their M4 pins face west toward the lookup.
set tags [macros_of fakeram7_64x28]
if {[llength $tags] != 4} {
  utl::error FLW 951 "Expected 4 fakeram7_64x28 tag arrays, found [llength $tags]."
}
set tag_master [[lindex $tags 0] getMaster]
set tag_width  [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]
lassign [pin_centre $tag_master rd_out\[0\]] tag_pin_x tag_pin_y

set tag_x [expr {$west_x - 2 * $macro_gap - $tag_width}]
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
    if {$reach <= 0 || $reach >= $channel_limit} continue
    switch $side {
      west  { set region [list [expr {$x0 - $reach}] $y0 $x0 $y1] }
      east  { set region [list $x1 $y0 [expr {$x1 + $reach}] $y1] }
      south { set region [list $x0 [expr {$y0 - $reach}] $x1 $y0] }
      north { set region [list $x0 $y1 $x1 [expr {$y1 + $reach}]] }
    }
    dict set regions $region 1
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
puts "Macros: [llength $banks] banks R90, [llength $tags] tag arrays R0, [dict size $regions] channel blockages."
