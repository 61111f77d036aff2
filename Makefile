# ============================================================================
# Makefile : dmt_ec flow, hand-off views and sign-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff

DESIGN_JSON := design.json
CONFIG      := signoff/dmt_ec.toml

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

# build is a link to /var/cache on the team's machines. A fresh clone may
# have the link without its target, or no link at all.
$(shell if [ -L build ]; then mkdir -p "$$(readlink build)"; fi; \
        mkdir -p build/flow/reports build/flow/logs build/stamps build/views)

FLOW_DIR := build/flow
REPORTS  := $(FLOW_DIR)/reports
LOGS     := $(FLOW_DIR)/logs
STAMPS   := build/stamps
VIEWS    := build/views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN_JSON) lists no RTL files)
endif
export RTL_FILES
export SYNTH_NETLIST := $(FLOW_DIR)/synth.v

SETUP     := flow/setup.tcl
FLOW_SDC  := constraints/dmt_ec_flow.sdc constraints/dmt_ec_func.sdc
MODE_SDC  := constraints/dmt_ec_func.sdc constraints/dmt_ec_shift.sdc

# A stage reruns when the content of its inputs changes. The stamp recipe
# always runs and rewrites the stamp only on a new hash, and make compares
# the stage output against the stamp's time.
STAMP = scripts/stamp.sh $@ $(filter-out FORCE,$^)

# A failed stage prints the end of its log
run_openroad = $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

.PHONY: synth floorplan power_grid place cts route finish gds eco

synth:      $(FLOW_DIR)/synth.v
floorplan:  $(FLOW_DIR)/floorplan.odb
power_grid: $(FLOW_DIR)/power_grid.odb
place:      $(FLOW_DIR)/place.odb
cts:        $(FLOW_DIR)/clock_tree.odb
route:      $(FLOW_DIR)/route.odb
finish:     $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
gds:        $(FLOW_DIR)/final.gds
eco:        $(FLOW_DIR)/eco.odb

# The RTL list is hashed with its files, so design.json itself is no input.
$(STAMPS)/synth.sha256: $(RTL_FILES) flow/synth.tcl scripts/store_registers.tcl $(SETUP) FORCE
	@$(STAMP)
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha256
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@cat $(REPORTS)/synth_cells.txt

$(STAMPS)/floorplan.sha256: $(FLOW_DIR)/synth.v flow/floorplan.tcl $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_openroad,flow/floorplan.tcl,floorplan)
	@cat $(REPORTS)/floorplan_size.txt

$(STAMPS)/power_grid.sha256: $(FLOW_DIR)/floorplan.odb flow/power_grid.tcl $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/power_grid.odb: $(STAMPS)/power_grid.sha256
	$(call run_openroad,flow/power_grid.tcl,power_grid)

$(STAMPS)/place.sha256: $(FLOW_DIR)/power_grid.odb flow/place.tcl flow/scan.tcl flow/anchors.tcl $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/place.odb: $(STAMPS)/place.sha256
	$(call run_openroad,flow/place.tcl,place)
	@cat $(REPORTS)/place_summary.txt

$(STAMPS)/clock_tree.sha256: $(FLOW_DIR)/place.odb flow/clock_tree.tcl $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/clock_tree.odb: $(STAMPS)/clock_tree.sha256
	$(call run_openroad,flow/clock_tree.tcl,clock_tree)

$(STAMPS)/route.sha256: $(FLOW_DIR)/clock_tree.odb flow/route.tcl flow/report.tcl $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/route.odb $(FLOW_DIR)/route_slow.spef $(FLOW_DIR)/route_fast.spef &: $(STAMPS)/route.sha256
	$(call run_openroad,flow/route.tcl,route)
	@cat $(REPORTS)/route_figures.txt

# The ECO round repairs the routed database and finish fills and streams
# its result, so the sign-off files always hold the repaired design.
$(STAMPS)/eco.sha256: $(FLOW_DIR)/route.odb $(FLOW_DIR)/route_slow.spef $(FLOW_DIR)/route_fast.spef flow/eco.tcl flow/report.tcl $(SETUP) $(FLOW_SDC) $(MODE_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/eco.odb: $(STAMPS)/eco.sha256
	$(call run_openroad,flow/eco.tcl,eco)
	@cat $(REPORTS)/eco_figures.txt

$(STAMPS)/finish.sha256: $(FLOW_DIR)/eco.odb flow/finish.tcl flow/report.tcl flow/stream_gds.py $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.gds &: $(STAMPS)/finish.sha256
	$(call run_openroad,flow/finish.tcl,finish)
	@grep '^stream_gds' $(LOGS)/stream_gds.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: views views-check views-check-fails

VIEW_CORNERS := slow typical fast
VIEW_MODELS  := $(VIEW_CORNERS) shift_slow shift_fast
VIEW_SDC     := $(MODE_SDC) constraints/dmt_ec_integration.sdc
VIEW_SPEFS   := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dmt_ec_$(corner).spef)
VIEW_CHECKS  := build/checks/views

VIEW_FILES := $(addprefix $(VIEWS)/dmt_ec, .gds .lef .v) $(VIEW_SPEFS) \
              $(foreach model,$(VIEW_MODELS),$(VIEWS)/dmt_ec_$(model).lib $(VIEWS)/dmt_ec_$(model)_insertion.tcl) \
              $(addprefix $(VIEWS)/,$(notdir $(VIEW_SDC)))

views: $(VIEW_FILES)

VIEW_ENV = VIEW_ODB=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS)

$(VIEWS)/dmt_ec.lef $(VIEW_SPEFS) &: $(FLOW_DIR)/final.odb flow/views.tcl flow/report.tcl
	$(VIEW_ENV) $(call run_openroad,flow/views.tcl,views)

# One corner and mode a session, and up to three sessions a model
$(VIEWS)/dmt_ec_%.lib $(VIEWS)/dmt_ec_%_insertion.tcl: $(FLOW_DIR)/final.odb $(VIEW_SPEFS) flow/views.tcl $(MODE_SDC)
	VIEW_MODEL=$* VIEW_STEP=measure $(VIEW_ENV) $(call run_openroad,flow/views.tcl,views_$*_measure)
	$(if $(filter shift_%,$*),,VIEW_MODEL=$* VIEW_STEP=clocks $(VIEW_ENV) $(call run_openroad,flow/views.tcl,views_$*_clocks))
	VIEW_MODEL=$* VIEW_STEP=ports $(VIEW_ENV) $(call run_openroad,flow/views.tcl,views_$*)

$(VIEWS)/dmt_ec.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/dmt_ec.v: $(FLOW_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The models against flat timing at both sign-off corners and in both modes,
# and the abstract against the floorplan
views-check: $(VIEW_FILES)
	VIEWS_ODB=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_NETLIST=$(VIEWS)/dmt_ec.v VIEWS_WORK=$(VIEW_CHECKS) \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl
	openroad -python -no_init -exit scripts/check_lef.py $(VIEWS)/dmt_ec.lef $(FLOW_DIR)/final.odb

# Each check must reject a copy of its view with a fault in it: the slow
# model without one setup arc of a west port, and the abstract with one
# fault per rule.
VIEW_BAD_ARC := tone_valid

views-check-fails: $(VIEW_FILES)
	mkdir -p $(VIEW_CHECKS)/bad
	python3 tests/cases/views/drop_arc.py $(VIEWS)/dmt_ec_slow.lib $(VIEW_CHECKS)/bad/dmt_ec_slow.lib \
	    $(VIEW_BAD_ARC) setup_rising
	! VIEWS_ODB=$(FLOW_DIR)/final.odb VIEWS_DIR=$(VIEWS) VIEWS_NETLIST=$(VIEWS)/dmt_ec.v \
	    VIEWS_WORK=$(VIEW_CHECKS)/bad VIEWS_CORNERS=slow VIEWS_MODES=func \
	    VIEWS_LIB_SLOW=$(VIEW_CHECKS)/bad/dmt_ec_slow.lib \
	    openroad -no_init -no_splash -exit scripts/check_views.tcl > $(VIEW_CHECKS)/bad/check_views.log
	@grep -q "$(VIEW_BAD_ARC) has a setup check flat but none in the model" $(VIEW_CHECKS)/bad/check_views.log \
	    || { echo "check_views missed the removed arc"; exit 1; }
	@echo "check_views rejects the model without the $(VIEW_BAD_ARC) setup arc"
	python3 tests/cases/views/bad_lef.py $(VIEWS)/dmt_ec.lef $(VIEW_CHECKS)/bad/dmt_ec.lef
	! openroad -python -no_init -exit scripts/check_lef.py $(VIEW_CHECKS)/bad/dmt_ec.lef \
	    $(FLOW_DIR)/final.odb > $(VIEW_CHECKS)/bad/check_lef.log
	@for rule in ports pin-side obstruction supply chip-layer; do \
	    grep -q "FAIL $$rule" $(VIEW_CHECKS)/bad/check_lef.log \
	        || { echo "check_lef missed the broken $$rule"; exit 1; }; \
	done
	@echo "check_lef rejects the bad abstract"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: flow-checks check-floorplan check-floorplan-fails early ci-flow

PLACED := $(FLOW_DIR)/place.odb

flow-checks: $(PLACED)
	CHECK_DB=$(PLACED) $(call run_openroad,scripts/flow_checks.tcl,flow_checks)
	@tail -12 $(LOGS)/flow_checks.log

check-floorplan: $(PLACED)
	openroad -python -no_init -exit scripts/check_floorplan.py $(PLACED)

# The bad case breaks one rule of each kind in a copy of the placed design,
# and the check must report every one of them.
check-floorplan-fails: $(PLACED)
	CHECK_DB=$(PLACED) $(call run_openroad,tests/cases/floorplan_bad.tcl,floorplan_bad)
	! openroad -python -no_init -exit scripts/check_floorplan.py \
	    $(FLOW_DIR)/floorplan_bad.odb > $(LOGS)/check_floorplan_bad.log
	@for rule in utilization keep-out pin-side orientation routing-layer power-layer scan-chains; do \
	    grep -q "FAIL $$rule" $(LOGS)/check_floorplan_bad.log \
	        || { echo "check_floorplan missed the broken $$rule"; exit 1; }; \
	done
	@echo "check_floorplan rejects the bad case"

early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) --early $(PLACED)

ci-flow: flow-checks check-floorplan check-floorplan-fails


# ----------------------------------------------------------------------------
# Function and own checks
# ----------------------------------------------------------------------------

.PHONY: bench model-test vectors vectors-check check-scripts xcheck own-checks ci

# Lock, design, bench, coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

model-test:
	python3 model/test_model.py
	python3 model/halfband_response.py

vectors:
	python3 model/make_vectors.py

vectors-check:
	python3 model/make_vectors.py --check

check-scripts:
	bash tests/check_scripts.sh

xcheck:
	scripts/xcheck.sh
	scripts/xcheck.sh --bench count_wrap

# The own checks' bad cases and the four-state checks side by side: each
# side holds one two-minute Icarus run of the counter wrap bench
own-checks:
	$(MAKE) -j 2 --output-sync=target check-scripts xcheck

ci: model-test vectors-check own-checks bench ci-flow early

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

.PHONY: power-breakdown

# Workload power by group and unit at the typical corner. The defaults take
# the routed design with the typical SPEF and activity of the sign-off run.
# An empty BREAKDOWN_SPEF estimates placement parasitics instead, as for a
# clock tree database with the activity of its own netlist.
SIGNOFF_OUT        := build/signoff/dmt_ec
BREAKDOWN_ODB      ?= $(FLOW_DIR)/final.odb
BREAKDOWN_SPEF     ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
BREAKDOWN_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
BREAKDOWN_REPORT   ?= $(REPORTS)/power_breakdown.txt

BREAKDOWN_ENV = BREAKDOWN_ODB=$(BREAKDOWN_ODB) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) \
                BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) BREAKDOWN_REPORT=$(BREAKDOWN_REPORT)

power-breakdown:
	$(BREAKDOWN_ENV) $(call run_openroad,scripts/power_breakdown.tcl,power_breakdown)
	@cat $(BREAKDOWN_REPORT)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff reset-timing store-inputs store-inputs-fails clean

# RTL and final netlist side by side from reset, every macro input and
# port compared, and the same on a netlist with one mask bit swapped
store-inputs: $(FLOW_DIR)/final.v
	scripts/store_inputs.sh $(FLOW_DIR)/final.v

store-inputs-fails: $(FLOW_DIR)/final.v
	scripts/store_inputs.sh --bad --out build/checks/store_inputs_bad $(FLOW_DIR)/final.v

# Reset assertion through clear and set pins, at both corners
reset-timing: $(FLOW_DIR)/final.odb
	RESET_TIMING_ODB=$(FLOW_DIR)/final.odb \
	    openroad -no_init -no_splash -exit scripts/reset_timing.tcl

# The sign-off run and the project's own checks on the final design; the
# target fails when any of them fails. A run that renews runs/signoff.csv
# passes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=

signoff: views
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	if [[ "$(SIGNOFF_FLAGS)" == *--record* ]]; then \
	    grep -q "^dmt_ec," runs/signoff.csv || { echo "make signoff: runs/signoff.csv has no rows of dmt_ec"; status=1; }; \
	fi; \
	scripts/xcheck.sh $(FLOW_DIR)/final.v || status=1; \
	scripts/scan_shift.sh $(FLOW_DIR)/final.v || status=1; \
	scripts/store_inputs.sh $(FLOW_DIR)/final.v || status=1; \
	CLOCK_ODB=$(FLOW_DIR)/final.odb \
	CLOCK_SPEF_SLOW=$(VIEWS)/dmt_ec_slow.spef CLOCK_SPEF_FAST=$(VIEWS)/dmt_ec_fast.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	RESET_TIMING_ODB=$(FLOW_DIR)/final.odb \
	RESET_TIMING_SPEF_SLOW=$(VIEWS)/dmt_ec_slow.spef RESET_TIMING_SPEF_FAST=$(VIEWS)/dmt_ec_fast.spef \
	    openroad -no_init -no_splash -exit scripts/reset_timing.tcl || status=1; \
	FLOORPLAN_ODB=$(FLOW_DIR)/final.odb \
	    openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl || status=1; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_DIR)/final.odb --routed || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR) $(STAMPS) $(VIEWS)
