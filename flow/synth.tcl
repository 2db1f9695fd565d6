# ============================================================================
# synth.tcl            Yosys synthesis of dwp for ASAP7
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$::env(SYNTH_ARGS)
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
opt -purge

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Each flop takes the name of the net it drives, so that the SDC, the scan
# stitch and the equivalence check can name registers as the RTL does.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Flops and logic
# ----------------------------------------------------------------------------
# Flops map to the base Vt only. DFFHQx4 is on the dont-use list, so every
# plain flop becomes a DFFHQN that the floorplan swaps for its scan twin.
dfflibmap -liberty $::env(DWP_DFF_LIB) {*}$lib_dont_use_args
opt

setundef -zero

# Logic maps to the base Vt, and timing repair moves critical cells to SLVT
# later, which keeps the SLVT share under its cap.
set base_lib_args {}
foreach lib $::env(DWP_SYNTH_LIBS) {
  lappend base_lib_args -liberty $lib
}
abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$base_lib_args \
  {*}$lib_dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr \
  -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
