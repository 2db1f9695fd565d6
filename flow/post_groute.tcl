# ============================================================================
# post_groute.tcl      Figures of the globally routed design
# ============================================================================

# Layer use and overflow come from the router's own report, timing from
# global-route parasitics with the tree propagated.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
