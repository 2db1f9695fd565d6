# ============================================================================
# post_final.tcl       Timing at each corner with its own parasitics
# ============================================================================

# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_worst_slack -max -digits 1 -corner $corner
  report_worst_slack -min -digits 1 -corner $corner
  report_tns -digits 1
}
