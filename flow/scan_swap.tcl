# ============================================================================
# scan_swap.tcl        Replace every plain flop by its scan twin
# ============================================================================

# scan_replace crashes on this kit, so the swap is made in the database. The
# masters differ in pin count, which dbInst swapMaster refuses, so each flop
# is rebuilt under its own name with its nets. This runs on the synthesized
# database without the SDC, because a deleted flop would also leave the
# exceptions that name it, and OpenSTA then bounds every path from the clock.
read_db $::env(RESULTS_DIR)/1_synth.odb
set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach flop [$block getInsts] {
  if {![string match DFFHQN* [[$flop getMaster] getName]]} {
    continue
  }
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set remaining [llength [lsearch -all -inline -glob \
  [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*Q*]]
puts "Scan swap: $swapped flops to SDFHx1, $remaining flops without scan."
if {$swapped} {
  write_db $::env(RESULTS_DIR)/1_synth.odb
}

