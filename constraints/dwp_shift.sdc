# ============================================================================
# dwp_shift.sdc        Scan-shift constraints of dwp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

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
# Ports on clk
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set core_inputs  [get_ports -filter "direction == input" {m_axi_* out_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports -filter "direction == output" {m_axi_* out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max 5000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Ports on pclk
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports -filter "direction == input"  {apb_* scan_in[7]}]
set apb_outputs [get_ports -filter "direction == output" {apb_* irq scan_out[7]}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan enable on both clocks
# ----------------------------------------------------------------------------
# scan_en reaches the registers of both chain clocks. It carries the shift
# budget against each, and each register is timed against its own clock
# only, since the tester moves scan_en in step with the clock it shifts.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 5000 $scan_enable
set_input_delay {*}$core_outside -min 0    $scan_enable
set_input_delay {*}$apb_outside  -max 5000 -add_delay $scan_enable
set_input_delay {*}$apb_outside  -min 0    -add_delay $scan_enable
set_false_path -from [get_clocks clk]  -through $scan_enable -to [get_clocks pclk]
set_false_path -from [get_clocks pclk] -through $scan_enable -to [get_clocks clk]

source constraints/dwp_crossings.sdc
