# ============================================================================
# scan_chains.tcl      Scan chain stitching by location after placement
# ============================================================================

set block [ord::get_db_block]

# Net on a port, created if the port has none
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc is_flop {inst} {
  return [string match {S[DF]F*} [[$inst getMaster] getName]]
}

# Clock port that reaches a flop, through clock gates, buffers and inverters
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 961 "No clock port found for [$flop getName]."
}

# Flops whose data input the net reaches through at most a few gates
proc flops_fed_by {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {$depth > 0 && [[$inst getMaster] getType] ne "BLOCK"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[flops_fed_by [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# A net left with no load is removed with the tie cell or buffer that
# drove it, and so on back to the tie cell
proc drop_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set upstream NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set upstream [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  drop_if_unloaded $upstream
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Out along the upper half of a band and back along the lower half, so that
# a chain starts and ends near the west edge where its pins are
proc out_and_back {segments} {
  set by_height [lsort -integer -index 2 $segments]
  set half [expr {[llength $by_height] / 2}]
  set back [lsort -integer -decreasing -index 1 [lrange $by_height 0 [expr {$half - 1}]]]
  set out  [lsort -integer -index 1 [lrange $by_height $half end]]
  return [concat $out $back]
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------
# A synchronizer's first stage is kept just ahead of its second, since a
# first stage must feed nothing but its second stage.
set domains {clk {} pclk {}}
set paired {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![regexp {(^|\.)stage\\?\[0\\?\]} [$inst getName]]} continue
  set second [flops_fed_by [[$inst findITerm QN] getNet] 3]
  if {[llength $second] != 1} {
    utl::error FLW 962 "Synchronizer stage [$inst getName] feeds [llength $second] flops."
  }
  dict set paired [lindex $second 0] $inst
}

set segments {clk {} pclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[lsearch -exact [dict values $paired] $inst] >= 0} continue
  set root [clock_root $inst]
  if {![dict exists $segments $root]} {
    utl::error FLW 963 "Scan flop [$inst getName] is clocked from $root."
  }
  set members [expr {[dict exists $paired $inst] ? [list [dict get $paired $inst] $inst] : [list $inst]}]
  lassign [centre [lindex $members 0]] x y
  dict lappend segments $root [list $members $x $y]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# Chains 0 to 6 take horizontal bands of the clk flops, of equal flop count,
# and chain 7 takes every pclk flop.
set clk_segments [lsort -integer -decreasing -index 2 [dict get $segments clk]]
set clk_flops 0
foreach segment $clk_segments {
  incr clk_flops [llength [lindex $segment 0]]
}
set chains {}
set band {}
set band_flops 0
set chain 0
foreach segment $clk_segments {
  lappend band $segment
  incr band_flops [llength [lindex $segment 0]]
  if {$chain < 6 && $band_flops >= ($chain + 1) * $clk_flops / 7.0} {
    lappend chains [out_and_back $band]
    set band {}
    incr chain
  }
}
lappend chains [out_and_back $band]
lappend chains [out_and_back [dict get $segments pclk]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# SDFHx1 has only QN, so the data inverts at every flop of a chain. scan_out
# is gated by test_mode so that it is constant in functional operation.
set test_mode [port_net test_mode]
set and_master    [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain clock flops first last, then the flops from scan_in to scan_out"
puts $report "# Each flop drives the next scan input from QN, so data inverts at every flop."

set index 0
foreach order $chains {
  set clock [expr {$index < 7 ? "clk" : "pclk"}]
  # scan_in had no load when global placement buffered the ports, so it gets
  # its input buffer here.
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm A] connect [port_net "scan_in\[$index\]"]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  $in_buffer setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
  $in_buffer setPlacementStatus PLACED
  set flops {}
  foreach segment $order {
    foreach flop [lindex $segment 0] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
      lappend flops [string map {\\ {}} [$flop getName]]
    }
  }

  # The port buffer that global placement put on scan_out is kept, and its
  # input moves from the tie net to the gate. The tie net and its cell are
  # removed once nothing else is tied to them.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$out_port getNet]
  set tied_net $port_net
  set port_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer ne "NULL"} {
    set tied_net [[$port_buffer findITerm A] getNet]
  } else {
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $out_port connect $port_net
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$port_buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $port_buffer setLocation [expr {[$pin_box xMax] + 1000}] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  set gated [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $gated
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $gated
  drop_if_unloaded $tied_net
  set buffer_box [$port_buffer getBBox]
  $gate setLocation [expr {[$buffer_box xMax] + 1000}] [$buffer_box yMin]
  $gate setPlacementStatus PLACED

  puts $report "$index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]"
  foreach name $flops {
    puts $report "  $name"
  }
  incr index
}
close $report
global_connect
puts "Scan chains: [llength $chains] stitched, [dict size $paired] synchronizer pairs kept together."
