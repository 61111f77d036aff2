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

.PHONY: bench model-test vectors vectors-check check-scripts xcheck rev2-ci ci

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

# Revision 2 in CI: the patched RTL and bench, their four-state check, and
# the design and bench checks of its own configuration
rev2-ci: rev2-src
	scripts/xcheck.sh --design $(REV2_ANCHOR) --out build/checks/rev2/xcheck_rtl
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench -j 8

ci: model-test vectors-check check-scripts xcheck bench rev2-ci ci-flow early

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
# Layout revision 2: functional ECO on the release 1.2 database
# ----------------------------------------------------------------------------

.PHONY: rev2-src rev2-synth rev2 rev2-views rev2-views-check rev2-bench

# The patches apply to copies, so that the frozen design keeps its own
# sources and rebuilds exactly.
REV2_DIR      := build/rev2
REV2_SRC      := $(REV2_DIR)/src
REV2_PATCHES  := eco/rev2_rtl.patch eco/rev2_bench.patch
REV2_CONFIG   := signoff/dmt_ec_rev2.toml
REV2_RTL      := $(addprefix $(REV2_SRC)/,$(RTL_FILES))
REV2_VIEWS    := $(REV2_DIR)/views
REV2_ANCHOR   := $(REV2_SRC)/design.json

rev2-src: $(REV2_ANCHOR)

$(REV2_ANCHOR): $(RTL_FILES) tb/tb_dmt_ec.sv $(DESIGN_JSON) $(REV2_PATCHES) eco/design_json.py
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp --parents $(RTL_FILES) tb/tb_dmt_ec.sv $(REV2_SRC)/
	cd $(REV2_SRC) && for patch in $(REV2_PATCHES); do patch -s -p1 < $(CURDIR)/$$patch; done
	python3 eco/design_json.py $(DESIGN_JSON) $(REV2_SRC) > $@

rev2-bench: $(REV2_ANCHOR)
	$(SIGNOFF) run $(REV2_CONFIG) --only lock,design,bench,coverage,mutants -j 8

$(REV2_DIR)/synth.v: $(REV2_ANCHOR) flow/synth.tcl scripts/store_registers.tcl $(SETUP)
	@mkdir -p $(REV2_DIR)/logs
	RTL_FILES="$(REV2_RTL)" SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth.tcl > $(REV2_DIR)/logs/synth.log 2>&1 \
	    || { tail -40 $(REV2_DIR)/logs/synth.log; exit 1; }
	@cat $(REV2_DIR)/reports/synth_cells.txt

rev2-synth: $(REV2_DIR)/synth.v

# Cones of the changed registers, against the release 1.2 netlist. The
# read data registers of ID and STATUS bits 0 and 1 change their next
# state, and the new registers are found by name.
REV2_CHANGED := 's_axi_rdata[0]' 's_axi_rdata[1]'

$(REV2_DIR)/cone.tcl: $(REV2_DIR)/synth.v $(FLOW_DIR)/final.v eco/cone.py
	$(YOSYS) -q -p "read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib; \
	    read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib; \
	    read_verilog $(REV2_DIR)/synth.v; hierarchy -top dmt_ec; write_json $(REV2_DIR)/synth.json"
	python3 eco/cone.py --json $(REV2_DIR)/synth.json --layout-netlist $(FLOW_DIR)/final.v \
	    --changed $(REV2_CHANGED) --output $@

# The stage is named rev2, apart from the flow's timing ECO stage eco
$(STAMPS)/rev2.sha256: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_slow.spef $(FLOW_DIR)/final_fast.spef \
        $(REV2_DIR)/cone.tcl eco/rev2.tcl flow/report.tcl flow/stream_gds.py $(SETUP) $(FLOW_SDC) FORCE
	@$(STAMP)
$(REV2_DIR)/final.odb $(REV2_DIR)/final.def $(REV2_DIR)/final.v $(REV2_DIR)/final.gds &: $(STAMPS)/rev2.sha256
	@mkdir -p $(REV2_DIR)/logs
	$(OPENROAD) eco/rev2.tcl > $(REV2_DIR)/logs/rev2.log 2>&1 || { tail -40 $(REV2_DIR)/logs/rev2.log; exit 1; }
	@cat $(REV2_DIR)/reports/rev2_figures.txt

rev2: $(REV2_DIR)/final.odb

# Hand-off views of revision 2, by the flow's own view script
REV2_VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(REV2_VIEWS)/dmt_ec_$(corner).spef)
REV2_VIEW_FILES := $(addprefix $(REV2_VIEWS)/dmt_ec, .gds .lef .v) $(REV2_VIEW_SPEFS) \
                   $(foreach model,$(VIEW_MODELS),$(REV2_VIEWS)/dmt_ec_$(model).lib $(REV2_VIEWS)/dmt_ec_$(model)_insertion.tcl) \
                   $(addprefix $(REV2_VIEWS)/,$(notdir $(VIEW_SDC)))
REV2_VIEW_ENV = VIEW_ODB=$(REV2_DIR)/final.odb VIEWS_DIR=$(REV2_VIEWS)
REV2_LOGS := $(REV2_DIR)/logs

rev2-views: $(REV2_VIEW_FILES)

$(REV2_VIEWS)/dmt_ec.lef $(REV2_VIEW_SPEFS) &: $(REV2_DIR)/final.odb flow/views.tcl flow/report.tcl
	@mkdir -p $(REV2_VIEWS) $(REV2_LOGS)
	$(REV2_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(REV2_LOGS)/views.log 2>&1 || { tail -40 $(REV2_LOGS)/views.log; exit 1; }

$(REV2_VIEWS)/dmt_ec_%.lib $(REV2_VIEWS)/dmt_ec_%_insertion.tcl: $(REV2_DIR)/final.odb $(REV2_VIEW_SPEFS) flow/views.tcl $(MODE_SDC)
	VIEW_MODEL=$* VIEW_STEP=measure $(REV2_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(REV2_LOGS)/views_$*_measure.log 2>&1 \
	    || { tail -40 $(REV2_LOGS)/views_$*_measure.log; exit 1; }
	$(if $(filter shift_%,$*),,VIEW_MODEL=$* VIEW_STEP=clocks $(REV2_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(REV2_LOGS)/views_$*_clocks.log 2>&1 \
	    || { tail -40 $(REV2_LOGS)/views_$*_clocks.log; exit 1; })
	VIEW_MODEL=$* VIEW_STEP=ports $(REV2_VIEW_ENV) $(OPENROAD) flow/views.tcl > $(REV2_LOGS)/views_$*.log 2>&1 \
	    || { tail -40 $(REV2_LOGS)/views_$*.log; exit 1; }

$(REV2_VIEWS)/dmt_ec.gds: $(REV2_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(REV2_VIEWS)/dmt_ec.v: $(REV2_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(REV2_VIEWS)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

rev2-views-check: $(REV2_VIEW_FILES)
	VIEWS_ODB=$(REV2_DIR)/final.odb VIEWS_DIR=$(REV2_VIEWS) VIEWS_NETLIST=$(REV2_VIEWS)/dmt_ec.v \
	    VIEWS_WORK=build/checks/rev2/views openroad -no_init -no_splash -exit scripts/check_views.tcl
	openroad -python -no_init -exit scripts/check_lef.py $(REV2_VIEWS)/dmt_ec.lef $(REV2_DIR)/final.odb

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff clean

# Every check runs on both designs, release 1.2 and revision 2, and the
# target fails when any of them fails. The two sign-off runs go side by
# side. A run that renews runs/signoff.csv passes SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
REV2_CHECKS := build/checks/rev2

signoff: views rev2-views
	@status=0; \
	$(SIGNOFF) run $(REV2_CONFIG) -j 8 $(SIGNOFF_FLAGS) > $(REV2_LOGS)/signoff.log 2>&1 & rev2_job=$$!; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	wait $$rev2_job || status=1; \
	cat $(REV2_LOGS)/signoff.log; \
	if [[ "$(SIGNOFF_FLAGS)" == *--record* ]]; then \
	    for name in dmt_ec dmt_ec_rev2; do \
	        grep -q "^$$name," runs/signoff.csv || { echo "make signoff: runs/signoff.csv has no rows of $$name"; status=1; }; \
	    done; \
	fi; \
	scripts/xcheck.sh $(FLOW_DIR)/final.v || status=1; \
	scripts/scan_shift.sh $(FLOW_DIR)/final.v || status=1; \
	CLOCK_ODB=$(FLOW_DIR)/final.odb \
	CLOCK_SPEF_SLOW=$(VIEWS)/dmt_ec_slow.spef CLOCK_SPEF_FAST=$(VIEWS)/dmt_ec_fast.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	FLOORPLAN_ODB=$(FLOW_DIR)/final.odb \
	    openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl || status=1; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(FLOW_DIR)/final.odb --routed || status=1; \
	echo "make signoff: own checks of revision 2"; \
	scripts/xcheck.sh --design $(REV2_ANCHOR) --out $(REV2_CHECKS)/xcheck $(REV2_DIR)/final.v || status=1; \
	scripts/scan_shift.sh --report none --out $(REV2_CHECKS)/scan_shift $(REV2_DIR)/final.v || status=1; \
	CLOCK_ODB=$(REV2_DIR)/final.odb CLOCK_WORK=$(REV2_CHECKS)/clock_report \
	CLOCK_SPEF_SLOW=$(REV2_VIEWS)/dmt_ec_slow.spef CLOCK_SPEF_FAST=$(REV2_VIEWS)/dmt_ec_fast.spef \
	    openroad -no_init -no_splash -exit scripts/clock_report.tcl || status=1; \
	FLOORPLAN_ODB=$(REV2_DIR)/final.odb FLOORPLAN_REPORT=$(REV2_CHECKS)/floorplan_figures.txt \
	    openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl || status=1; \
	openroad -python -no_init -exit scripts/check_floorplan.py $(REV2_DIR)/final.odb --routed || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: a check failed"; fi; \
	exit $$status

clean:
	rm -rf $(FLOW_DIR) $(STAMPS) $(VIEWS) $(REV2_DIR)
