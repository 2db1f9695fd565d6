# ============================================================================
# config.mk            ORFS settings for dwp
# ============================================================================

export DESIGN_NAME     = dwp
export DESIGN_NICKNAME = dwp
export PLATFORM        = asap7

DWP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
DWP_ROOT := $(abspath $(DWP_FLOW)/..)
export DWP_FLOW DWP_ROOT

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
DESIGN_JSON ?= $(DWP_ROOT)/design.json
export DESIGN_JSON

DWP_SOURCES := $(shell cd $(DWP_ROOT) && python3 $(DWP_FLOW)/design_files.py $(DESIGN_JSON))
ifneq ($(firstword $(DWP_SOURCES)),ok)
  $(error $(DESIGN_JSON) can't be used: $(DWP_SOURCES))
endif
export VERILOG_FILES = $(wordlist 2,$(words $(DWP_SOURCES)),$(DWP_SOURCES))

# The flow builds against dwp_flow.sdc: the functional constraints with the
# scan enable left free, so that shift and scan_en paths get hold repair and
# scan_en is buffered. Sign-off reads the two mode files.
export SDC_FILE      = $(DWP_ROOT)/constraints/dwp_flow.sdc
export DWP_FLOW_SDC  = $(DWP_ROOT)/constraints/dwp_flow.sdc
export DWP_FUNC_SDC  = $(DWP_ROOT)/constraints/dwp_func.sdc
export DWP_SHIFT_SDC = $(DWP_ROOT)/constraints/dwp_shift.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ----------------------------------------------------------------------------
# Corners and Vt
# ----------------------------------------------------------------------------
export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SCRIPT           = $(DWP_FLOW)/synth.tcl
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =
export ABC_CLOCK_PERIOD_IN_PS = 943
export DWP_DFF_LIB            = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export DWP_SYNTH_LIBS         = $(foreach lib,$(WC_NLDM_LIB_FILES),$(if $(findstring _LVT_,$(lib)),$(lib)))

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core of 327 rows by 8172 sites (88.29 x 441.288 um): the synthesized
# cells with scan flops and the macros (18,700 um2) at 48% utilization.
export CORE_AREA = 2.16 2.16 443.448 90.45
export DIE_AREA  = 0 0 445.608 92.61

export POST_FLOORPLAN_TCL = $(DWP_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 1
export MACRO_ROWS_HALO_Y  = 1
export PDN_TCL            = $(DWP_FLOW)/pdn.tcl
export POST_PDN_TCL       = $(DWP_FLOW)/post_pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# Repair after synthesis works on the worst 5% of failing endpoints, since
# a full pass over more than 100,000 cells takes most of an hour.
export TNS_END_PERCENT = 5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The stock reports take minutes a stage at this size, and the placement
# check reports what is needed.
export SKIP_REPORT_METRICS    = 1
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DWP_FLOW)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL  = $(DWP_FLOW)/post_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The leaves and the clock gate level of clk are built by the hook before
# the tree builder (pre_cts.tcl). The tree builder then drives only the
# gates and buffers of that level, all as plain sinks, in clusters of 4.
export PRE_CTS_TCL            = $(DWP_FLOW)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 4
export CTS_CLUSTER_DIAMETER   = 20
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DWP_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules and the platform names no
# diode cell, so the stock antenna repair has nothing to act on. It ran for
# over 25 minutes at global route in runs upright1 and upright2.
export SKIP_ANTENNA_REPAIR    = 1
# The stock repair after global route has no bound on its hold pass; the
# hook runs the same repairs with bounds (post_groute.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL   = $(DWP_FLOW)/pre_groute.tcl
export POST_GLOBAL_ROUTE_TCL  = $(DWP_FLOW)/post_groute.tcl

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The fakeram macros have no layout, only their abstracts.
export GDS_ALLOW_EMPTY        = fakeram.*
export PRE_FINAL_REPORT_TCL   = $(DWP_FLOW)/pre_final.tcl
export POST_FINAL_REPORT_TCL  = $(DWP_FLOW)/post_final.tcl
