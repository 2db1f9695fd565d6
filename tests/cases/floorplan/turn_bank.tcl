# ============================================================================
# turn_bank.tcl        Placed dwp with one data bank given a quarter turn
# ============================================================================

# Usage: CASE_INPUT=3_place.odb CASE_OUTPUT=turned.odb openroad -exit turn_bank.tcl
# The first bank keeps its lower-left corner and is turned R90, the
# orientation of the earlier floorplan, which the kit cannot build.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  $inst setOrient R90
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus FIRM
  puts "Turned [$inst getName] to R90."
  set turned 1
  break
}
if {!$turned} {
  error "No fakeram_256x128 bank found in $::env(CASE_INPUT)."
}
write_db $::env(CASE_OUTPUT)
