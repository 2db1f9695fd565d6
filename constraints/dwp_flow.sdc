# ============================================================================
# dwp_flow.sdc         Constraints that the physical flow builds against
# ============================================================================
#
# The functional constraints, with the scan enable and scan inputs left
# free. Sign-off holds scan_en at 0 in func and times its transitions in
# shift, so neither mode alone would let the flow see the whole design:
# with scan_en free the flow times the functional data pins, the scan data
# pins and the scan_en paths to every scan flop and clock gate together,
# so that all of them get hold repair and the scan_en net is buffered by
# design repair, which skips a net held by case analysis. test_mode stays
# at 0. It only selects the reset bypass and the scan_out gates, which
# sign-off times in shift.

source constraints/dwp_func.sdc

unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in*}]

# scan_en: the shift-mode budget, moved into this mode's periods. In shift
# it has 5 ns of a 10 ns period from the mean arrival, so against clk at
# 943 ps its maximum is 943 - 10000 + 5000 = -4057 ps, which leaves the
# tree the same time to reach every scan flop and clock gate. pclk has the
# shift period here too. The minimum of 0 gives its paths hold repair. Each
# register is timed against its own clock only.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max -4057 $scan_enable
set_input_delay {*}$core_outside -min 0     $scan_enable
set_input_delay {*}$apb_outside  -max 5000  -add_delay $scan_enable
set_input_delay {*}$apb_outside  -min 0     -add_delay $scan_enable
set_false_path -from [get_clocks clk]  -through $scan_enable -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]

# scan_in: the shift-mode budget, counted from the mean arrival at the
# registers of the chain's clock. Only the minimum matters to the flow (hold
# at a chain's first flop); the maximum is a small share of the period, so
# that these inputs never bind setup at the functional clock.
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 100 $scan_core_inputs
set_input_delay {*}$core_outside -min 0   $scan_core_inputs
set_input_delay {*}$apb_outside  -max 100 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside  -min 0   [get_ports {scan_in[7]}]
