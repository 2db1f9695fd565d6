# ============================================================================
# dwp_func.sdc         Functional-mode constraints of dwp
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 943   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift and the clock-gate test enables are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are not bypassed in functional operation.
set_case_analysis 0 [get_ports test_mode]
# scan_in is held low outside test. scan_en deselects the scan data pins it
# reaches, but their timing checks would otherwise stay live.
set_case_analysis 0 [get_ports scan_in*]

source constraints/dwp_common.sdc
set_load 5 [get_ports m_axi_*]
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# AXI4 read master on clk
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk]

set axi_inputs  [get_ports -filter "direction == input"  m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay  {*}$core_outside -max 380 $axi_inputs
set_input_delay  {*}$core_outside -min 0   $axi_inputs
set_output_delay {*}$core_outside -max 380 $axi_outputs
set_output_delay {*}$core_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Tile stream on clk
# ----------------------------------------------------------------------------
set stream_inputs  [get_ports -filter "direction == input"  out_*]
set stream_outputs [get_ports -filter "direction == output" out_*]
set_input_delay  {*}$core_outside -max 470 $stream_inputs
set_input_delay  {*}$core_outside -min 0   $stream_inputs
set_output_delay {*}$core_outside -max 470 $stream_outputs
set_output_delay {*}$core_outside -min 0   $stream_outputs

# ----------------------------------------------------------------------------
# APB and interrupt on pclk
# ----------------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

set apb_inputs  [get_ports -filter "direction == input"  apb_*]
set apb_outputs [get_ports -filter "direction == output" {apb_* irq}]
set_input_delay  {*}$apb_outside -max 5000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# scan_out is held low by test_mode here. It keeps the shift budget against
# the clock of its chain (chains 0 to 6 on clk, chain 7 on pclk).
set_output_delay -clock clk  -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk  -min 0    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock pclk -max 5000 [get_ports {scan_out[7]}]
set_output_delay -clock pclk -min 0    [get_ports {scan_out[7]}]

source constraints/dwp_crossings.sdc
