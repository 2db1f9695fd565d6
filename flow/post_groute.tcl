# ============================================================================
# post_groute.tcl      Repair against global-route parasitics, then figures
# ============================================================================
#
# The stock repair at this stage is switched off (SKIP_INCREMENTAL_REPAIR),
# because its hold pass has no bound: in run rtl5 it started at -105.5 ps
# over 1,974 endpoints and had not ended after 45 minutes. The same repairs
# run here with bounds, so that the stage always ends; what they leave is
# reported and mended by the routed-database ECO stage.
#
# Hook scripts are sourced inside a procedure: shared names carry '::'.

proc ::dwp_grt_figures {label} {
  estimate_parasitics -global_routing
  puts "Global route figures $label:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

proc ::dwp_grt_legalize {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
}

set ::dwp_hold_buffer_percent [expr {[info exists ::env(DWP_GRT_HOLD_BUFFER_PERCENT)] ? $::env(DWP_GRT_HOLD_BUFFER_PERCENT) : 3}]
set ::dwp_repair_passes       [expr {[info exists ::env(DWP_GRT_REPAIR_PASSES)] ? $::env(DWP_GRT_REPAIR_PASSES) : 5}]

::dwp_grt_figures "before repair"

# Slew, capacitance and fanout with the routed wire lengths.
repair_design -verbose
::dwp_grt_legalize

# Setup first, then hold, each with a bound on its passes and the hold pass
# on the buffers it may add (a share of the instances).
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) \
  -max_passes $::dwp_repair_passes -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent $::dwp_hold_buffer_percent -max_passes $::dwp_repair_passes -verbose
::dwp_grt_legalize

::dwp_grt_figures "after repair"
