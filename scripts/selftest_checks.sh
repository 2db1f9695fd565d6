#!/usr/bin/env bash
# ============================================================================
# selftest_checks.sh   Each own check must fail on its bad input
# ============================================================================

set -u
cd "$(dirname "$0")/.."

build=build/checks/selftest
rm -rf "$build"
mkdir -p "$build"
failures=0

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
grep -q "hold buffers take .* not under" "$build/cells_limits.log" \
  || { echo "FAIL cells_limits: the hold-buffer limit was not reported"; failures=$((failures + 1)); }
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

echo "$([ $failures -eq 0 ] && echo PASS || echo FAIL): check self-tests, $failures failures"
[ $failures -eq 0 ]
