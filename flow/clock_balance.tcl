# ============================================================================
# clock_balance.tcl    Leaf balancing of the core clock tree
# ============================================================================
#
# The tree builder gives each of the ~145 clock gates its own subtree and
# balances them against the register tree only coarsely: after the tree,
# the mean arrival of one leaf net's registers ranged over 130 ps at SS
# (run rtl6), while the registers of one leaf lie within a few ps of each
# other. The late leaves sit behind the deepest gate branches and cannot
# be made earlier; the early ones are made later here. Each leaf net whose
# registers arrive more than DWP_BALANCE_TOLERANCE ps ahead of the target
# gets one buffer between its driver and its registers, and the arrivals are
# measured again, for up to DWP_BALANCE_ROUNDS rounds. The target is the
# DWP_BALANCE_PERCENTILE percentile of the leaves' mean arrivals, so that a
# few late leaves do not lift the whole tree.
#
# Arrivals are the slow corner's, from placement parasitics with the clock
# wire model of pre_cts.tcl. Buffers and nets get different prefixes, since
# insert_buffer numbers both alike and a netlist cannot hold a cell and a
# net of one name. The procedures are global, since ORFS sources
# hooks inside a procedure.

proc ::dwp_env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Leaf nets of a clock: net name -> list of {pin arrival} of its registers.
proc ::dwp_clock_leaves {clock} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    dict lappend leaves [get_full_name $net] [list [get_full_name $pin] $arrival]
  }
  return $leaves
}

proc ::dwp_leaf_means {leaves} {
  set means [dict create]
  dict for {net sinks} $leaves {
    set sum 0.0
    foreach sink $sinks {
      set sum [expr {$sum + [lindex $sink 1]}]
    }
    dict set means $net [expr {$sum / [llength $sinks]}]
  }
  return $means
}

proc ::dwp_spread {leaves} {
  set values {}
  dict for {net sinks} $leaves {
    foreach sink $sinks {
      lappend values [lindex $sink 1]
    }
  }
  set values [lsort -real $values]
  set count [llength $values]
  return [list $count [lindex $values 0] [lindex $values end] \
    [lindex $values [expr {$count / 100}]] [lindex $values [expr {$count * 99 / 100}]]]
}

proc ::dwp_balance_clock {clock} {
  set cell       [::dwp_env_or DWP_BALANCE_CELL BUFx4_ASAP7_75t_L]
  set percentile [::dwp_env_or DWP_BALANCE_PERCENTILE 95]
  set tolerance  [::dwp_env_or DWP_BALANCE_TOLERANCE 15]
  set rounds     [::dwp_env_or DWP_BALANCE_ROUNDS 5]
  set master     [lindex [get_lib_cells */$cell] 0]
  if {$master eq ""} {
    utl::error FLW 992 "Leaf balancing buffer $cell not found."
  }

  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves [::dwp_clock_leaves $clock]
  if {[dict size $leaves] == 0} {
    utl::error FLW 993 "No leaf net of clock $clock found."
  }
  lassign [::dwp_spread $leaves] count early late p1 p99
  puts [format "Leaf balance %s before: %d registers on %d leaves, arrival %.1f to %.1f ps (p1 %.1f, p99 %.1f)" \
    $clock $count [dict size $leaves] $early $late $p1 $p99]

  set means  [::dwp_leaf_means $leaves]
  set sorted [lsort -real [dict values $means]]
  set target [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $percentile / 100.0))}]]
  puts [format "Leaf balance %s target: %.1f ps (percentile %s of leaf means), tolerance %s ps" \
    $clock $target $percentile $tolerance]

  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set inserted 0
    dict for {net sinks} $leaves {
      set mean [dict get $means $net]
      if {$target - $mean <= $tolerance} continue
      set pins [get_pins [lmap sink $sinks {lindex $sink 0}]]
      insert_buffer -buffer_cell $master -net [get_nets $net] -load_pins $pins \
        -buffer_name clkbal_buf_$clock -net_name clkbal_net_$clock
      incr inserted
    }
    incr added $inserted
    puts "Leaf balance $clock round $round: $inserted buffers"
    if {$inserted == 0} break
    estimate_parasitics -placement
    set leaves [::dwp_clock_leaves $clock]
    set means  [::dwp_leaf_means $leaves]
  }
  lassign [::dwp_spread $leaves] count early late p1 p99
  puts [format "Leaf balance %s after: %d buffers added, arrival %.1f to %.1f ps (p1 %.1f, p99 %.1f)" \
    $clock $added $early $late $p1 $p99]
}
