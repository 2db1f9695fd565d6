# ============================================================================
# Makefile             Build, test and sign-off of the dwp block
# ============================================================================

SIGNOFF  ?= signoff
CONFIG   := signoff/dwp.toml
PYTHON   ?= python3

.PHONY: check model-test bench mutants coverage design early model \
        synth floorplan place groute floorplan-check own-checks \
        selftest signoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: model-test bench mutants place floorplan-check early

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

synth floorplan place groute:
	$(MAKE) -C flow $@

floorplan-check: place
	$(MAKE) -C flow check

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/dwp/base/3_place.odb

# ----------------------------------------------------------------------------
# Own checks of targets that signoff does not measure
# ----------------------------------------------------------------------------

PLACED := build/flow/results/asap7/dwp/base/3_place.odb

own-checks: place
	$(PYTHON) scripts/check_reset_x.py
	$(PYTHON) scripts/check_cells.py $(PLACED)
	$(PYTHON) scripts/check_scan.py $(PLACED)

selftest:
	scripts/selftest_checks.sh

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/dwp

clean:
	rm -rf build/signoff build/flow
