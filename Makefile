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
        synth floorplan placed place groute cts route final eco views floorplan-check \
        own-checks selftest signoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# CI runs make -j4 check. The flow through placement and the early run form
# the longest chain, so they start first, and the simulation checks run
# beside them at a lower priority.
SIMULATION_NICE ?= nice -n 10

check: physical-checks model-test bench coverage mutants

# The flow makes the stock steps serially (flow/Makefile). Once the design
# is placed, the two mode checks of placement, the floorplan check and the
# early run read it side by side.
.PHONY: physical-checks
physical-checks:
	$(MAKE) placed
	$(MAKE) place floorplan-check early PLACED=

PLACED ?= placed

# In a CI run the bench goes ahead of coverage and mutants, so that the CPU
# time of its runs, which its 40 s budget counts, is not measured beside the
# other simulation checks.
ifneq ($(filter check,$(MAKECMDGOALS)),)
coverage mutants: | bench
endif

model-test:
	$(PYTHON) -m pytest -q model

design:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff/design

bench:
	$(SIMULATION_NICE) $(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIMULATION_NICE) $(SIGNOFF) run $(CONFIG) --only mutants --out build/signoff/mutants

coverage:
	$(SIMULATION_NICE) $(SIGNOFF) run $(CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

synth floorplan placed place groute cts route final eco views:
	$(MAKE) -C flow $@

floorplan-check: $(PLACED)
	$(MAKE) -C flow check

early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT) --early $(RESULTS)/3_place.odb

# ----------------------------------------------------------------------------
# Own checks of targets that signoff does not measure
# ----------------------------------------------------------------------------

# The timing ECO's copy of the routed database is the one that is signed
# off, checked and handed off.
ECO_RESULTS := $(RESULTS)-eco
FINAL       := $(ECO_RESULTS)/6_final.odb
SIGNOFF_OUT := build/signoff/dwp
FLOW_HOME   ?= /opt/orfs/flow
MACRO_LEFS  := $(foreach macro,fakeram_256x128 fakeram7_64x28,--lef $(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# Every check runs, and the target fails if any of them failed. The scan and
# clock checks read the final netlist and parasitics that signoff writes.
own-checks:
	@status=0; \
	$(PYTHON) scripts/check_reset_x.py || status=1; \
	$(PYTHON) scripts/check_cells.py $(FINAL) || status=1; \
	$(PYTHON) scripts/check_layout.py $(FINAL) --synth $(ECO_RESULTS)/1_synth.odb || status=1; \
	$(PYTHON) scripts/check_clock_tree.py $(FINAL) \
	  --spef slow=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  --spef fast=$(SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	$(PYTHON) scripts/check_scan.py $(SIGNOFF_OUT)/layout/final.v || status=1; \
	$(PYTHON) scripts/check_gds_rules.py $(ECO_RESULTS)/6_final.gds $(MACRO_LEFS) || status=1; \
	[ $$status -eq 0 ] && echo "PASS: own checks" || echo "FAIL: own checks"; \
	exit $$status

selftest:
	scripts/selftest_checks.sh

# ----------------------------------------------------------------------------
# Hand-off views, read as the parent reads them
# ----------------------------------------------------------------------------

VIEWS_DIR     ?= build/views
VIEWS_BAD_LEF := tests/cases/views/dwp_pin_moved.lef
VIEWS_BUILD   := build/checks/views

# The views are checked against sign-off's reading of the constraints, and
# the check must then fail on an abstract with clk moved and the die cut.
.PHONY: views-check
views-check:
	@mkdir -p $(VIEWS_BUILD); \
	status=0; \
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --signoff $(SIGNOFF_OUT) \
	  --build $(VIEWS_BUILD) || status=1; \
	$(PYTHON) scripts/check_views.py --views $(VIEWS_DIR) --only lef --lef $(VIEWS_BAD_LEF) \
	  --build $(VIEWS_BUILD)/bad_lef > $(VIEWS_BUILD)/bad_lef.log 2>&1; \
	if [ $$? -eq 0 ]; then \
	  echo "FAIL views self-test: the check passed $(VIEWS_BAD_LEF)"; status=1; \
	elif grep -q "not the frozen die" $(VIEWS_BUILD)/bad_lef.log && \
	     grep -q "pin clk is on the north edge, not west" $(VIEWS_BUILD)/bad_lef.log; then \
	  echo "ok   views self-test: $(VIEWS_BAD_LEF) fails on the die size and the clk pin"; \
	else \
	  echo "FAIL views self-test: $(VIEWS_BAD_LEF) failed on something else, see $(VIEWS_BUILD)/bad_lef.log"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Full sign-off, outside CI
# ----------------------------------------------------------------------------

# signoff exits 0 on SIGNOFF OPEN, where every failure is on signoff/pending.
# The flow ends with the timing ECO (flow/eco.tcl), which reads the final
# stage's SPEF. The self-tests follow the flow, since the floorplan case
# turns a bank of the placed design.
signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory selftest || status=1; \
	$(SIGNOFF) run $(CONFIG) -D variant=$(FLOW_VARIANT)-eco --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -C flow check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

clean:
	rm -rf build/signoff build/flow build/checks
