# ============================================================================
# dwp.toml             Sign-off configuration of the dwp block
# ============================================================================

include = "signoff/dwp.limits.toml"
design  = "design.json"
patience = 4

[vars]
variant = "base"                    # the flow's FLOW_VARIANT, given by make

[files]
synth = "build/flow/results/asap7/dwp/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/dwp/$variant/6_final.odb"
gds   = "build/flow/results/asap7/dwp/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dwp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dwp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros and simulation models
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Supply feed
# ----------------------------------------------------------------------------

# Points 50 um apart, the parent grid's pitch, each on the nearest M9 strap
# of its net. scripts/ir_sources.py prints these lines from a database that
# holds the grid, and they are pasted here, so they must be printed again
# whenever the M9 straps move.
[power]
sources.VDD = [
    ["M9", 23.06, 21.305], ["M9", 23.06, 71.305],
    ["M9", 71.66, 21.305], ["M9", 71.66, 71.305],
    ["M9", 120.26, 21.305], ["M9", 120.26, 71.305],
    ["M9", 174.26, 21.305], ["M9", 174.26, 71.305],
    ["M9", 222.86, 21.305], ["M9", 222.86, 71.305],
    ["M9", 271.46, 21.305], ["M9", 271.46, 71.305],
    ["M9", 325.46, 21.305], ["M9", 325.46, 71.305],
    ["M9", 374.06, 21.305], ["M9", 374.06, 71.305],
    ["M9", 422.66, 21.305], ["M9", 422.66, 71.305],
]
sources.VSS = [
    ["M9", 20.36, 21.305], ["M9", 20.36, 71.305],
    ["M9", 74.36, 21.305], ["M9", 74.36, 71.305],
    ["M9", 122.96, 21.305], ["M9", 122.96, 71.305],
    ["M9", 171.56, 21.305], ["M9", 171.56, 71.305],
    ["M9", 220.16, 21.305], ["M9", 220.16, 71.305],
    ["M9", 274.16, 21.305], ["M9", 274.16, 71.305],
    ["M9", 322.76, 21.305], ["M9", 322.76, 71.305],
    ["M9", 371.36, 21.305], ["M9", 371.36, 71.305],
    ["M9", 425.36, 21.305], ["M9", 425.36, 71.305],
]

# The parent's grid up to the feed points adds its own drop, so the block
# keeps about 0.5% of the supply for it.
[[goal]]
figure = "ir_drop_pct"
max    = 2.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "reset"
from     = ["rst_n"]
modes    = ["func", "shift"]
reason   = "core reset, asserted asynchronously at u_core_reset_sync and, together with presetn, at u_power_reset_sync, both released on clk"

[[crossing]]
scheme   = "reset"
from     = ["presetn"]
modes    = ["func", "shift"]
reason   = "APB reset, asserted asynchronously at u_apb_reset_sync, released on pclk, and with rst_n at u_power_reset_sync on clk"

# ----------------------------------------------------------------------------
# pclk to clk
# ----------------------------------------------------------------------------
# In shift the tester drives both clock ports in step as one clock, so the
# crossings below exist in func only.

[[crossing]]
scheme   = "synchroniser"
from     = ["start_request_reg", "abort_request_reg", "u_apb_reset_sync.retime[1]_reg"]
to       = ["u_job_ctrl.u_start_sync.stage[0]_reg", "u_job_ctrl.u_abort_sync.stage[0]_reg", "u_job_ctrl.u_apb_reset_sync.stage[0]_reg"]
modes    = ["func"]
reason   = "start and abort requests held until acknowledged, and the APB reset state, each through a two-stage synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["src_base*_reg", "src_width*_reg", "src_height*_reg", "src_stride*_reg", "tiles_x*_reg", "tiles_y*_reg", "homography*_reg", "border*_reg", "arcache*_reg", "arprot*_reg", "arqos*_reg", "arid_high*_reg", "epoch_reg"]
to       = ["cfg_*_reg"]
gated_by = ["u_job_ctrl.request_sync_reg"]
modes    = ["func"]
reason   = "job registers, held by the APB side while the request is up, copied through a clock gate that the start synchronizer enables"

# ----------------------------------------------------------------------------
# clk to pclk
# ----------------------------------------------------------------------------

[[crossing]]
scheme   = "synchroniser"
from     = ["start_ack_reg", "done_toggle_reg", "aborted_reg", "axi_error_reg", "core_reset_state_reg"]
to       = ["u_apb_regs.u_ack_sync.stage[0]_reg", "u_apb_regs.u_done_sync.stage[0]_reg", "u_apb_regs.u_aborted_sync.stage[0]_reg", "u_apb_regs.u_axi_error_sync.stage[0]_reg", "u_apb_regs.u_core_reset_sync.stage[0]_reg"]
modes    = ["func"]
reason   = "acknowledge, done toggle, abort and error flags and the core reset state, each through a two-stage synchronizer"

[[crossing]]
scheme   = "qualified"
from     = ["refused_count*_reg", "u_apb_regs.window_count*_reg"]
to       = ["u_apb_regs.refused_q*_reg", "u_apb_regs.window_q*_reg"]
gated_by = ["u_apb_regs.done_sync_reg"]
modes    = ["func"]
reason   = "tile counts, held by the core from before the done toggle until the next start, across a core reset too, copied once the synchronized toggle has ended the job"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what     = "unread_input"
names    = ["m_axi_rresp[0]"]
reason   = "EXOKAY is taken as OKAY, so only rresp[1] separates SLVERR and DECERR from a good beat"

[[allow]]
what     = "unread_input"
names    = ["m_axi_rid[1]", "m_axi_rid[2]", "m_axi_rid[3]"]
reason   = "only the read epoch in rid[0] is compared, and rid[3:1] return the AXI_ATTR.ID bits of the block's own bursts"

[[allow]]
what     = "unread_input"
names    = ["apb_paddr[0]", "apb_paddr[1]"]
reason   = "registers are word aligned and the low two address bits are ignored"

[[allow]]
what     = "unread_input"
names    = ["apb_pprot"]
reason   = "every register accepts any protection type, so the protection input is ignored"

[[allow]]
what     = "constant_output"
names    = ["m_axi_arsize", "m_axi_arburst", "m_axi_arlock"]
reason   = "every burst uses full 16-byte beats, INCR bursts and normal access"

[[allow]]
what     = "constant_output"
names    = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]"]
reason   = "every burst starts on a 64-byte block boundary"

[[allow]]
what     = "constant_output"
names    = ["m_axi_arlen[0]", "m_axi_arlen[1]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason   = "a burst is one to eight whole blocks of four beats, so arlen is 3, 7 up to 31"
