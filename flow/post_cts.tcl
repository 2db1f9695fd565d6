# ============================================================================
# post_cts.tcl         SRAM clocks, then timing repair against the tree
# ============================================================================

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# Each macro clock pin joins the leaf net of its own clock whose buffer is
# nearest to it, so that the macro is clocked with the registers around it.
# Leaves are found by walking the tree's buffers down from the net that the
# pin was on, without passing a clock gate.
proc clock_leaves {net_name} {
  set block [ord::get_db_block]
  set leaves {}
  set frontier [list [$block findNet $net_name]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          incr sinks
        }
      }
      if {$sinks} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set block [ord::get_db_block]
foreach {inst_name net_name} $::dwp_macro_clocks {
  set inst [$block findInst $inst_name]
  set pin  [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best NULL
  set best_distance 0
  foreach leaf [clock_leaves $net_name] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 991 "No register leaf of $net_name found for $inst_name."
  }
  connect_pin [$best getName] $inst_name/clk
  puts [format "%-40s on %-32s %6.1f um from its buffer" $inst_name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Leaf balancing
# ----------------------------------------------------------------------------
# Early leaves of the core clock are delayed towards the late ones, with the
# macros already on their leaves (clock_balance.tcl).
source $::env(DWP_FLOW)/clock_balance.tcl
::dwp_balance_clock clk

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again here. ORFS has
# unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DWP_FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
