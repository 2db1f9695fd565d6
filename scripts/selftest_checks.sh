#!/usr/bin/env bash
# ============================================================================
# selftest_checks.sh   Each own check must fail on its bad input
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=${CHECK_BUILD:-build/checks}/selftest
rm -rf "$build"
mkdir -p "$build"
failures=0
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# A case passes only if the check fails and names the expected fault
expect_failure() {
  local name=$1
  local pattern=$2
  shift 2
  if "$@" > "$build/$name.log" 2>&1; then
    echo "FAIL $name: the check passed"
    failures=$((failures + 1))
  elif ! grep -q -e "$pattern" "$build/$name.log"; then
    echo "FAIL $name: the check failed, but not on '$pattern' (see $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "ok   $name: $(grep -m 1 -e "$pattern" "$build/$name.log")"
  fi
}

# The same log must also name each further fault
expect_also() {
  local name=$1
  shift
  for pattern in "$@"; do
    if ! grep -q -e "$pattern" "$build/$name.log"; then
      echo "FAIL $name: '$pattern' was not reported"
      failures=$((failures + 1))
    fi
  done
}

# ----------------------------------------------------------------------------
# Reset check: interrupt registers without their reset
# ----------------------------------------------------------------------------
mkdir -p "$build/reset_x"
cp rtl/dwp_apb_regs.sv "$build/reset_x/dwp_apb_regs.sv"
if patch -s "$build/reset_x/dwp_apb_regs.sv" tests/cases/reset_x/irq_without_reset.patch; then
  expect_failure reset_x "irq=X during idle" \
    python3 scripts/check_reset_x.py --build "$build/reset_x" \
    --replace "rtl/dwp_apb_regs.sv=$build/reset_x/dwp_apb_regs.sv"
else
  echo "FAIL reset_x: the patch no longer applies to rtl/dwp_apb_regs.sv"
  failures=$((failures + 1))
fi

# ----------------------------------------------------------------------------
# Cell check: over both limits, no cells, no file
# ----------------------------------------------------------------------------
expect_failure cells_limits "SLVT share .* is over" \
  python3 scripts/check_cells.py tests/cases/cells/dwp_cells_over.v
expect_also cells_limits "hold buffers take .* not under"
expect_failure cells_empty "no standard cells found" \
  python3 scripts/check_cells.py tests/cases/cells/dwp_cells_empty.v
expect_failure cells_missing "cannot read" \
  python3 scripts/check_cells.py "$build/no_such_design.odb"

# ----------------------------------------------------------------------------
# Scan check: one SI pin cut, and one flop moved to the other clock
# ----------------------------------------------------------------------------
small=tests/cases/scan/dwp_scan_small.v
sed 's/\.SI(\\c3\[1\] ));/.SI());/' "$small" > "$build/dwp_scan_cut.v"
expect_failure scan_cut "chain 3 is broken after u_core.c3_reg\[1\]" \
  python3 scripts/check_scan.py "$build/dwp_scan_cut.v" --build "$build/scan_cut"

# The trace passes this one, so only the shift simulation can catch it
sed '/c2_reg\[1\]\$_DFF_P_/s/\.CLK(clknet_0)/.CLK(pclk)/' "$small" > "$build/dwp_scan_clock.v"
expect_failure scan_clock "CHAIN 2 length 2 invert 0 compared 68 mismatches [1-9]" \
  python3 scripts/check_scan.py "$build/dwp_scan_clock.v" --build "$build/scan_clock"

for changed in dwp_scan_cut.v dwp_scan_clock.v; do
  if cmp -s "$small" "$build/$changed"; then
    echo "FAIL $changed: the edit matched nothing"
    failures=$((failures + 1))
  fi
done

# ----------------------------------------------------------------------------
# Layout check: a database with each layout fault, and no database
# ----------------------------------------------------------------------------
layout_case=$build/layout_faults.odb
if CASE_OUTPUT=$layout_case openroad -no_splash -exit tests/cases/layout/make_layout_case.tcl \
     > "$build/layout_case.log" 2>&1 && [ -f "$layout_case" ]; then
  expect_failure layout_faults "macro u_tag_turned is R90" \
    python3 scripts/check_layout.py "$layout_case" --synth "$layout_case"
  expect_also layout_faults \
    "starting utilization .* is not 48" \
    "ports off their edge: m_axi_arvalid on south, not north" \
    "signal nets have wires or vias above M7 (first scan_enable)" \
    "signal nets have M1 wires away from their own pins (first u_core.enable)" \
    "supply VDD has no wire on M8 or M9" \
    "supply port VSS has pins on M5"
else
  echo "FAIL layout_faults: the case could not be built (see $build/layout_case.log)"
  failures=$((failures + 1))
fi
expect_failure layout_missing "cannot read" \
  python3 scripts/check_layout.py "$build/no_such_design.odb"

# ----------------------------------------------------------------------------
# Whole-die GDS check: a V7 array out of its M8 strap and an M2 line end
# 20 nm from a wider shape, and no GDS
# ----------------------------------------------------------------------------
if python3 tests/cases/gds_rules/make_gds_case.py "$build/gds_faults.gds" > "$build/gds_case.log" 2>&1; then
  expect_failure gds_faults "FAIL V7.AUX.1: 7 V7 cut parts outside M8, first at (3.108, 6.205)" \
    python3 scripts/check_gds_rules.py "$build/gds_faults.gds" --die 20,10
  expect_also gds_faults "FAIL M2 short-edge gap: 1 gaps under the kit's spacing: 20.0 nm at (10.510, 5.000)"
else
  echo "FAIL gds_faults: the case could not be built (see $build/gds_case.log)"
  failures=$((failures + 1))
fi
expect_failure gds_missing "cannot read" \
  python3 scripts/check_gds_rules.py "$build/no_such_layout.gds" --die 20,10

# ----------------------------------------------------------------------------
# Clock tree check: no tree, and one register behind a delay line
# ----------------------------------------------------------------------------
for stage in place delayed; do
  if ! CASE_STAGE=$stage CASE_OUTPUT=$build/clock_$stage.odb \
       openroad -no_splash -exit tests/cases/clock_tree/make_clock_case.tcl \
       > "$build/clock_case_$stage.log" 2>&1 || [ ! -f "$build/clock_$stage.odb" ]; then
    echo "FAIL clock_$stage: the case could not be built (see $build/clock_case_$stage.log)"
    failures=$((failures + 1))
  fi
done
expect_failure clock_no_tree "clk sinks hang on the clock port's own net" \
  python3 scripts/check_clock_tree.py "$build/clock_place.odb" --build "$build/clock_no_tree"
expect_failure clock_delayed "slow: clk skew .* is over 47.2 ps" \
  python3 scripts/check_clock_tree.py "$build/clock_delayed.odb" --build "$build/clock_delayed"
expect_also clock_delayed \
  "slow: clk insertion delay .* at axi_valid_reg/CLK is over 377.2 ps" \
  "AXI4 port sink axi_valid_reg/CLK lies +[0-9.]* ps from the mean clk arrival"

# ----------------------------------------------------------------------------
# Floorplan check: the placed design with one bank given a quarter turn
# ----------------------------------------------------------------------------
results=${PLACED_RESULTS:-build/flow/results/asap7/dwp/${FLOW_VARIANT:-base}}
turned=$(pwd)/$build/turned_bank.odb
if CASE_INPUT=$results/3_place.odb CASE_OUTPUT=$turned \
     openroad -no_splash -exit tests/cases/floorplan/turn_bank.tcl \
     > "$build/floorplan_case.log" 2>&1 && [ -f "$turned" ]; then
  expect_failure floorplan_turned "is R90, a quarter turn" \
    python3 scripts/check_floorplan.py --results "$results" --config flow/config.mk --placed "$turned"
else
  echo "FAIL floorplan_turned: the case could not be built from $results/3_place.odb (see $build/floorplan_case.log)"
  failures=$((failures + 1))
fi

echo "$([ $failures -eq 0 ] && echo PASS || echo FAIL): check self-tests, $failures failures"
[ $failures -eq 0 ]
