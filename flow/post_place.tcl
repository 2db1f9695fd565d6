# ============================================================================
# post_place.tcl       Supply connection of cells added in placement
# ============================================================================

# Port buffers, repair buffers and scan gates are created after the power
# grid, and ORFS connects their supplies only in its final report.
global_connect
