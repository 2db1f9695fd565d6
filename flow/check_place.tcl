# ============================================================================
# check_place.tcl      Constraint, macro and supply checks after placement
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed [expr {[info exists ::env(DWP_PLACED)] ? $::env(DWP_PLACED) : "3_place.odb"}]
read_db $::env(RESULTS_DIR)/$placed
source $::env(PLATFORM_DIR)/setRC.tcl

set mode [expr {[info exists ::env(DWP_MODE)] ? $::env(DWP_MODE) : "func"}]
set sdc  [expr {$mode eq "shift" ? $::env(DWP_SHIFT_SDC) : $::env(DWP_FUNC_SDC)}]
set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every object that the SDC names must exist, and check_setup must be clean.
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    lappend failures "sdc: $line"
  }
}

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
foreach line [split $setup_log "\n"] {
  if {[regexp {^Warning: (.*)} $line -> problem]} {
    lappend failures "check_setup: $problem"
  }
}

# Each path between the two clocks must be a crossing with a maximum delay.
# In shift both ports carry one clock, so there is no such path.
set clock_pairs [expr {[llength [get_clocks -quiet pclk]] ? {clk pclk pclk clk} : {}}]
foreach {launch capture} $clock_pairs {
  set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
              -path_delay max -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_path_delay]} {
      lappend failures "crossing without a bound: [get_full_name [[$end path] pin]]"
    }
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# The grid is the same in both modes and takes about a minute and a half a
# net, so only the func session checks it.
if {$mode eq "func"} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid $net: $message"
    }
  }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min -corner fast -group_path_count 10 -format end

# Failing setup paths by the units at their two ends
proc unit_of {pin} {
  set name [get_full_name $pin]
  return [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : "top"}]
}
set classes {}
set ends [find_timing_paths -path_delay max -corner slow -group_path_count 50000 \
            -endpoint_path_count 1 -slack_max 0]
foreach end $ends {
  set path  [$end path]
  set start [[$path start_path] pin]
  set class "[unit_of $start] -> [unit_of [$path pin]]"
  set slack [sta::time_sta_ui [$end slack]]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack [get_full_name $start] [get_full_name [$path pin]]]
  }
  dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}
puts "Failing setup endpoints at slow by class: [llength $ends]"
puts [format "%-40s %8s %9s  %s" class endpoints "worst ps" "worst path"]
foreach {class figures} [lsort -stride 2 -index {1 1} -real $classes] {
  lassign $figures count slack start end
  puts [format "%-40s %8d %9.1f  %s -> %s" $class $count $slack $start $end]
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "SLVT share: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 970 "[llength $failures] placement checks failed in mode $mode."
}
puts "Placement checks passed in mode $mode."
