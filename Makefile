# ============================================================================
# Makefile             Build, test and sign-off of the dwp block
# ============================================================================

SIGNOFF  ?= signoff
CONFIG   := signoff/dwp.toml
PYTHON   ?= python3

.PHONY: check model-test bench mutants design early model \
        synth floorplan place groute floorplan-check signoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

check: model-test design bench place floorplan-check early

model-test:
	$(PYTHON) -m pytest -q model

design:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff/design

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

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
	$(PYTHON) scripts/check_floorplan.py

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/results/asap7/dwp/base/3_place.odb

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/dwp

clean:
	rm -rf build/signoff build/flow
