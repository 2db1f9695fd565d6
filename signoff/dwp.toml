# ============================================================================
# dwp.toml             Sign-off configuration of the dwp block
# ============================================================================

include = "signoff/dwp.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dwp/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dwp/base/6_final.odb"
gds   = "build/flow/results/asap7/dwp/base/6_final.gds"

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
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"
