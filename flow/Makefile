# ============================================================================
# Makefile             Physical flow of dwp from synthesis to views
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT         := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME    ?= /opt/orfs/flow
WORK_HOME    ?= $(ROOT)/build/flow
DESIGN_JSON  ?= $(ROOT)/design.json
NUM_CORES    ?= 8
FLOW_VARIANT ?= base

# The platform sets its own dont-use list, so the whole list is given here.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# The stock synthesis rule names its two files as separate targets, so the
# stock flow is always made serially: under -j it would synthesize twice.
ORFS = cd $(ROOT) && $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK_HOME) \
         DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) FLOW_VARIANT=$(FLOW_VARIANT) \
         DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_ARGS)

RESULTS = $(WORK_HOME)/results/asap7/dwp/$(FLOW_VARIANT)

# The timing ECO writes a variant of its own beside the routed one.
ECO_VARIANT = $(FLOW_VARIANT)-eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/dwp/$(ECO_VARIANT)
ORFS_ECO    = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(ORFS))

.PHONY: synth floorplan placed place groute cts route final eco eco-run views check clean

synth:
	$(ORFS) synth

# The floorplan hook places the macros, so the stock macro placer, which
# rejects a bank taller than the core, is skipped.
floorplan: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb
	cp $< $@

# Every plain flop becomes its scan twin in the synthesized database, which
# is left alone once it holds no plain flop.
$(RESULTS)/2_1_floorplan.odb: synth
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/scan_swap.tcl RUN_LOG_NAME_STEM=1_4_scan_swap
	$(ORFS) $@

# The placed design is checked in both modes with the committed SDC files,
# once for each new placement. Under make -j the two sessions run side by
# side, and other readers of the placed database can follow placed.
PLACE_CHECKED = $(RESULTS)/3_place.checked

placed: floorplan
	$(ORFS) place

place: placed
	$(MAKE) --no-print-directory $(PLACE_CHECKED)

$(PLACE_CHECKED): $(RESULTS)/3_place.func.checked $(RESULTS)/3_place.shift.checked
	touch $@

$(RESULTS)/3_place.%.checked: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check_$* DWP_MODE=$*
	touch $@

groute: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/groute.tcl RUN_LOG_NAME_STEM=5_0_groute_trial

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# The ECO repairs the routed database in a copy (flow/eco.tcl), and the
# stock final report and GDS steps finish the copy. Timing is read from the
# final stage's SPEF unless sign-off's SPEF of each corner is given. The
# detailed route of a repaired copy (5_4_eco.odb) runs in a second session.
# eco-run works on the routed database that is there, without the steps
# before it.
DWP_ECO_SPEF_SLOW ?= $(RESULTS)/6_final.spef
DWP_ECO_SPEF_FAST ?= $(RESULTS)/6_final.spef
export DWP_ECO_SPEF_SLOW DWP_ECO_SPEF_FAST

eco: final
	$(MAKE) --no-print-directory eco-run

eco-run:
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/5_4_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.odb $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -f $(ECO_RESULTS)/5_4_eco.odb ]; then \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_route DWP_ECO_STEP=route; \
	fi
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds

# Each corner's SPEF and timing view, and each mode's SDC, are written in a
# session of their own. The mode sessions read the slow corner's SPEF.
# The views are those of the ECO copy. They are made from the copy that is
# there, and the ECO runs first only where there is none.
VIEWS ?= $(ROOT)/build/views
VIEWS_RUN = $(ORFS_ECO) run RUN_SCRIPT=$(ROOT)/flow/views.tcl DWP_VIEWS=$(VIEWS)

$(ECO_RESULTS)/6_final.gds:
	$(MAKE) --no-print-directory eco

views: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_SS DWP_VIEW_CORNER=SS
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_TT DWP_VIEW_CORNER=TT
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_FF DWP_VIEW_CORNER=FF
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_func DWP_VIEW_MODE=func
	$(VIEWS_RUN) RUN_LOG_NAME_STEM=7_views_shift DWP_VIEW_MODE=shift
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/dwp.gds
	cp $(ECO_RESULTS)/6_final.v $(VIEWS)/dwp.v

check:
	python3 $(ROOT)/scripts/check_floorplan.py --results $(RESULTS) --config $(ROOT)/flow/config.mk

clean:
	rm -rf $(foreach folder,logs objects reports results,$(WORK_HOME)/$(folder)/asap7/dwp/$(FLOW_VARIANT))
