# ============================================================================
# post_cts.tcl         Timing repair against the built clock tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree is built, so the SDC is read again here. ORFS has
# unset SDC_FILE by this stage.
set ::clock_tree_built 1
read_sdc $::env(DWP_FUNC_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
