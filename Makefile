# ============================================================================
# Makefile             Build, test and sign-off of the dwp block
# ============================================================================

SIGNOFF      ?= signoff
CONFIG       := signoff/dwp.toml
PYTHON       ?= python3
FLOW_VARIANT ?= base
RESULTS      := build/flow/results/asap7/dwp/$(FLOW_VARIANT)

export FLOW_VARIANT

.PHONY: check model-test bench mutants coverage design early model \
        synth floorplan place groute cts route final eco views floorplan-check \
        own-checks selftest signoff signoff-eco clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: model-test bench coverage mutants place floorplan-check early

model-test:
	$(PYTHON) -m pytest -q model

design:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff/design

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

synth floorplan place groute cts route final eco views:
	$(MAKE) -C flow $@

floorplan-check: place
	$(MAKE) -C flow check

early: place
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Own checks of targets that signoff does not measure
# ----------------------------------------------------------------------------

FINAL       := $(RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/dwp

# Every check runs, and the target fails if any of them failed. The scan and
# clock checks read the final netlist and parasitics that signoff writes.
own-checks:
	@status=0; \
	$(PYTHON) scripts/check_reset_x.py || status=1; \
	$(PYTHON) scripts/check_cells.py $(FINAL) || status=1; \
	$(PYTHON) scripts/check_layout.py $(FINAL) --synth $(RESULTS)/1_synth.odb || status=1; \
	$(PYTHON) scripts/check_clock_tree.py $(FINAL) \
	  --spef slow=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  --spef fast=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	$(PYTHON) scripts/check_scan.py $(SIGNOFF_OUT)/layout/final.v || status=1; \
	[ $$status -eq 0 ] && echo "PASS: own checks" || echo "FAIL: own checks"; \
	exit $$status

selftest:
	scripts/selftest_checks.sh

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# signoff exits 0 on SIGNOFF OPEN, where every failure is on signoff/pending.
# The self-tests follow the flow, since the floorplan case turns a bank of
# the placed design.
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory selftest || status=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -C flow check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The same on the timing ECO's copy of the routed database. The ECO reads
# sign-off's SPEF of each corner where a sign-off run has written them.
SIGNOFF_SPEF = $(wildcard $(SIGNOFF_OUT)/parasitics/SS.spef)
ECO_SPEF     = $(if $(SIGNOFF_SPEF),DWP_ECO_SPEF_SLOW=$(abspath $(SIGNOFF_OUT))/parasitics/SS.spef \
                 DWP_ECO_SPEF_FAST=$(abspath $(SIGNOFF_OUT))/parasitics/FF.spef)

signoff-eco:
	$(MAKE) -C flow eco $(ECO_SPEF)
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT)-eco --out $(SIGNOFF_OUT)-eco || status=1; \
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(FLOW_VARIANT)-eco SIGNOFF_OUT=$(SIGNOFF_OUT)-eco || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/checks
