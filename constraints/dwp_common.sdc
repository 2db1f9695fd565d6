# ============================================================================
# dwp_common.sdc       Margins, drivers, loads and derates of dwp
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set clock_ports [get_ports {clk pclk}]
set data_inputs [get_ports -filter "direction == input" {m_axi_* out_* apb_* rst_n presetn scan_en test_mode scan_in*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs

# Supply ports are left out, because a load on one stops OpenSTA once its
# timing graph is built.
set signal_ports [concat [get_ports -filter "direction == input"] [get_ports -filter "direction == output"]]
set_load 10 $signal_ports

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]
