# ============================================================================
# pre_cts.tcl          Clock wire model and SRAM clock pins before CTS
# ============================================================================

# The platform models clock wires at 51 ohm/um, while the tree is routed on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock net here
# and hung on the register tree after it is built (post_cts.tcl).
set ::dwp_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 990 "Macro [$inst getName] has no connected clock pin."
  }
  set net_name [[$pin getNet] getName]
  lappend ::dwp_macro_clocks [$inst getName] $net_name
  disconnect_pin $net_name [$inst getName]/clk
}
puts "Clock pins of [expr {[llength $::dwp_macro_clocks] / 2}] macros taken off the clock net."
