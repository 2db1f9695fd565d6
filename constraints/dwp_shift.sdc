# ============================================================================
# dwp_shift.sdc        Scan-shift constraints of dwp
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# The tester drives clk and pclk in step during scan, so both ports carry one
# clock here. Paths between the two sides are then ordinary paths, and
# scan_en is timed against the registers of both chains alike.
create_clock -name clk -period 10000 [get_ports {clk pclk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# test_mode holds both internal resets inactive and enables scan_out.
# scan_en stays free, so that the shift paths, the capture paths and the
# clock gates' test enables are all timed against its transitions.
set_case_analysis 1 [get_ports test_mode]

source constraints/dwp_common.sdc
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival clk]

set inputs  [get_ports -filter "direction == input" {m_axi_* out_* apb_* scan_en scan_in*}]
set outputs [get_ports -filter "direction == output" {m_axi_* out_* apb_* irq scan_out*}]
set_input_delay  {*}$outside -max 5000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0    $outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
set_input_delay -clock clk 0 [get_ports {rst_n presetn}]

# rst_n and presetn assert asynchronously at their reset synchronizers, so
# their paths are bounded by one core period, as in the functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset synchronizers release on their own clock, so removal is not timed.
set_false_path -hold -from [get_ports {rst_n presetn}]
