# ============================================================================
# floorplan.tcl        Macros and pins after floorplan setup
# ============================================================================

source $::env(DWP_FLOW)/macros.tcl
source $::env(DWP_FLOW)/pins.tcl
