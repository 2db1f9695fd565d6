# ============================================================================
# dwp_flow.sdc         Constraints that the physical flow builds against
# ============================================================================
#
# The functional constraints, with the scan enable and scan inputs left
# free. Sign-off holds scan_en constant in both modes (0 in func, 1 in
# shift), so neither mode alone would let the flow see the whole design:
# with scan_en free the flow times the functional data pins and the scan
# data pins of every scan flop together, so that shift paths get hold
# repair, and the scan_en net itself is buffered by design repair, which
# skips a net held by case analysis. test_mode stays at 0: it only selects
# the reset bypass and the scan_out gates, which sign-off times in shift.

source constraints/dwp_func.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in*}]

# scan_en is constant in each sign-off mode, so a transition on it is never
# timed there. Its paths are left out here too; design repair still buffers
# the net for slew, capacitance and fanout.
set_false_path -from [get_ports scan_en]

# scan_in: the shift-mode budget, counted from the mean arrival at the
# registers of the chain's clock. Only the minimum matters to the flow (hold
# at a chain's first flop); the maximum is a small share of the period, so
# that these inputs never bind setup at the functional clock.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 100 $scan_core_inputs
set_input_delay {*}$core_outside -min 0   $scan_core_inputs
set_input_delay {*}$apb_outside  -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside  -min 0   [get_ports {scan_in[7]}]
