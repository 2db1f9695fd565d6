# ============================================================================
# dwp_crossings.sdc    Resets and clock-domain crossings of dwp
# ============================================================================

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------
set_input_delay -clock clk  0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n and presetn assert asynchronously at their reset synchronizers, and
# presetn also reaches the power-on synchronizer on clk through an OR with
# rst_n, so their paths are bounded by one core period. The retiming flops
# behind each synchronizer and the reset trees they drive are timed as
# ordinary paths.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The reset synchronizers release on their own clock, so removal is not timed.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# pclk to clk
# ----------------------------------------------------------------------------
set core_first_stages [get_cells {
    u_job_ctrl.u_start_sync.stage[0]*
    u_job_ctrl.u_abort_sync.stage[0]*
    u_job_ctrl.u_apb_reset_sync.stage[0]*
}]
set core_job_copy [get_cells {cfg_*_reg}]

# The start and abort requests and the APB reset state enter the core
# through synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $core_first_stages
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks pclk] -to $core_first_stages

# The job registers are copied on the synchronized start request, while the
# APB side holds them and refuses writes, so the copy only has to land
# within a core period.
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to $core_job_copy
# The job registers are stable while they are copied.
set_false_path -hold -from [get_clocks pclk] -to $core_job_copy

# ----------------------------------------------------------------------------
# clk to pclk
# ----------------------------------------------------------------------------
set apb_first_stages [get_cells {
    u_apb_regs.u_ack_sync.stage[0]*
    u_apb_regs.u_done_sync.stage[0]*
    u_apb_regs.u_aborted_sync.stage[0]*
    u_apb_regs.u_axi_error_sync.stage[0]*
    u_apb_regs.u_core_reset_sync.stage[0]*
}]
set apb_count_copy [get_cells {u_apb_regs.refused_q*_reg u_apb_regs.window_q*_reg}]

# The acknowledge, the end of a job, the abort and error flags and the core
# reset state return through synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $apb_first_stages
# A synchronizer's first stage has no hold relation to the other clock.
set_false_path -hold -from [get_clocks clk] -to $apb_first_stages

# The core holds the tile counts of the last job from before the done
# toggle until the next start, and a core reset leaves them alone. The APB
# side copies them once it has seen the synchronized end of the job.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $apb_count_copy
# The counts are stable while they are copied.
set_false_path -hold -from [get_clocks clk] -to $apb_count_copy
