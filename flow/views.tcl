# ============================================================================
# views.tcl            Hand-off views of dwp at one corner
# ============================================================================

# One corner's libraries are loaded in each session, since a session with
# several gives the fast view the slow corner's clock-to-output.
set corner $::env(DWP_VIEW_CORNER)
set views  $::env(DWP_VIEWS)
file mkdir $views

read_db $::env(RESULTS_DIR)/6_final.odb
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# The views are written without input drivers, because the timing model
# would count the clock port's driving cell into every arc. The parent's
# own drivers apply at integration.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(DWP_FUNC_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# ASAP7 has one set of extraction rules, so every corner's SPEF is extracted
# with it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/dwp_$corner.spef
file delete $::env(DESIGN_NAME).totCap
read_spef $views/dwp_$corner.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dwp_$corner $views/dwp_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/dwp.lef
  write_sdc -no_timestamp $views/dwp.sdc
}
