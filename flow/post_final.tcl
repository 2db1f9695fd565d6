# ============================================================================
# post_final.tcl       Timing at each corner with its own parasitics
# ============================================================================

# The stock report reads the SPEF once for every corner, which leaves the
# fast corner's hold a few ps off. Each corner reads it again here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# report_worst_slack takes no corner here, so the worst path of each check
# is reported at its own corner.
report_checks -path_delay max -corner slow -group_path_count 1 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 1 -format end -digits 1
report_tns -digits 1
