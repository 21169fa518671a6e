# Albiorix-AFC build

DESIGN ?= design.json
BUILD = build/afc
.DEFAULT_GOAL := all

JSON_FIELD = scripts/design_field.py $(DESIGN)
RTL := $(shell $(JSON_FIELD) files)
SDC := $(shell $(JSON_FIELD) flow sdc)
MODEL := $(shell $(JSON_FIELD) model)

include flow/config.mk
include tools/tools.mk
include tools/checks.mk

export THREADS
export SDC_FILES = $(SDC)

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
ECO_DIR = $(BUILD)/eco
FINAL_DIR = $(BUILD)/final
FINAL_V = $(FINAL_DIR)/$(DESIGN_NAME).v
FINAL_DEF = $(FINAL_DIR)/$(DESIGN_NAME).def
FINAL_GDS = $(FINAL_DIR)/$(DESIGN_NAME).gds
COMMON = flow/config.mk tools/tools.mk flow/settings.tcl flow/libraries.tcl flow/constraints.tcl
TIMED = flow/config.mk tools/tools.mk flow/settings.tcl flow/corners.tcl flow/constraints.tcl flow/shift.tcl \
    flow/reports.tcl $(SHIFT_SDC)

# Leave scan_en free in the functional constraints from the clock tree on,
# so that the shift paths get hold repair, and time the shift mode beside
# the functional one
SCAN_FREE = 1
export SHIFT_SDC = constraints/shift.sdc

all: place check-floorplan

# Stamp the content of a stage's inputs, so that a stage is redone when what
# it reads changes and not when a date moves
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(TOOL_VERSIONS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage, keep its log, and show the end of it on a failure
define run_stage
	@echo "$(1): $(DESIGN_NAME)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }
endef

# Synthesis
$(SYNTH_DIR)/inputs.sha256: $(DESIGN) $(RTL) $(SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	$(stamp)

$(SYNTH_DIR)/$(DESIGN_NAME).v: $(SYNTH_DIR)/inputs.sha256
	@rm -rf $(@D)/stages
	$(call run_stage,synth,$(SYNTH_RUN) $(DESIGN) $(@D) $(THREADS))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

synth: $(SYNTH_DIR)/$(DESIGN_NAME).v

# Floorplan, pins, power grid and scan flops
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_DIR)/$(DESIGN_NAME).v $(SDC) $(COMMON) flow/floorplan.tcl \
        flow/macros.tcl flow/keepout.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,floorplan,NETLIST=$(SYNTH_DIR)/$(DESIGN_NAME).v STAGE_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl)
	@grep -E "^(floorplan|keepout|scan):" $(@D)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb

# Placement, scan chains and tie cells
$(PLACE_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(DESIGN_NAME).odb $(SDC) $(COMMON) flow/place.tcl \
        flow/scan_stitch.tcl flow/spares.tcl flow/ties.tcl flow/constrained.tcl flow/supplies.tcl FORCE
	$(stamp)

$(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACE_DIR)/$(DESIGN_NAME).def $(PLACE_DIR)/$(DESIGN_NAME).v &: \
        $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) $(PNR_RUN) flow/place.tcl)
	@grep -E "^(scan|spares|ties|place):" $(@D)/place.log

place: $(PLACE_DIR)/$(DESIGN_NAME).def

# Clock trees and timing repair
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(DESIGN_NAME).odb $(SDC) $(TIMED) flow/cts.tcl flow/balanced_tree.tcl \
        flow/reset_trees.tcl flow/clock_trees.tcl flow/core_tree.tcl flow/port_buffers.tcl FORCE
	$(stamp)

$(CTS_DIR)/$(DESIGN_NAME).odb $(CTS_DIR)/$(DESIGN_NAME).def &: $(CTS_DIR)/inputs.sha256
	$(call run_stage,cts,SCAN_FREE=$(SCAN_FREE) PLACE_DB=$(PLACE_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) flow/cts.tcl)
	@grep -E "^(cts|reset_trees|clock_trees|core_tree):" $(@D)/cts.log

cts: $(CTS_DIR)/$(DESIGN_NAME).odb

# Global and detailed routing, antenna repair
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/$(DESIGN_NAME).odb $(SDC) $(TIMED) flow/parasitics.tcl flow/route.tcl FORCE
	$(stamp)

$(ROUTE_DIR)/$(DESIGN_NAME).odb $(ROUTE_DIR)/$(DESIGN_NAME).def &: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,route,SCAN_FREE=$(SCAN_FREE) CTS_DB=$(CTS_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) flow/route.tcl)
	@grep -E "^(global_route|route):" $(@D)/route.log

route: $(ROUTE_DIR)/$(DESIGN_NAME).odb

# Repair of the last violations on the routed design
$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(DESIGN_NAME).odb $(SDC) $(TIMED) flow/parasitics.tcl flow/eco.tcl FORCE
	$(stamp)

$(ECO_DIR)/$(DESIGN_NAME).odb $(ECO_DIR)/$(DESIGN_NAME).def &: $(ECO_DIR)/inputs.sha256
	$(call run_stage,eco,SCAN_FREE=$(SCAN_FREE) ROUTE_DB=$(ROUTE_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) flow/eco.tcl)
	@grep -E "^eco" $(@D)/eco.log

eco: $(ECO_DIR)/$(DESIGN_NAME).odb

# Fill, final netlist, layout and parasitics of each corner
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(DESIGN_NAME).odb $(SDC) $(TIMED) flow/parasitics.tcl flow/final.tcl FORCE
	$(stamp)

$(FINAL_DIR)/$(DESIGN_NAME).odb $(FINAL_DEF) $(FINAL_V) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef &: \
        $(FINAL_DIR)/inputs.sha256
	$(call run_stage,final,SCAN_FREE=$(SCAN_FREE) ECO_DB=$(ECO_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) \
	    $(PNR_RUN) flow/final.tcl)
	@grep -E "^final" $(@D)/final.log

final: $(FINAL_DEF)

# GDS of the final layout, merged with the kit's cell and SRAM layouts
KLAYOUT = klayout

$(FINAL_DIR)/gds.sha256: $(FINAL_DEF) flow/gds.py flow/config.mk FORCE
	$(stamp)

# Merge the layout of a DEF into the target
define merge_gds
	@echo "gds: $(DESIGN_NAME)"
	@$(KLAYOUT) -zz -r flow/gds.py -rd layout_def=$(1) -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	    -rd layer_map=$(LAYER_MAP) -rd "cell_gds=$(SC_GDS) $(MACRO_GDS)" -rd output=$@ \
	    > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep "^gds:" $(@D)/gds.log
endef

$(FINAL_GDS): $(FINAL_DIR)/gds.sha256
	$(call merge_gds,$(FINAL_DEF))

gds: $(FINAL_GDS)

# List of the spare cells and revision ties of a final layout, for a
# metal-only revision, with the cells that a revision used and those left in
# each cluster
%/spares.csv %/spares_left.csv: %/$(DESIGN_NAME).def scripts/spare_list.py flow/settings.tcl
	scripts/spare_list.py $< -o $*/spares.csv --left $*/spares_left.csv > $*/spares.log; \
	    status=$$?; cat $*/spares.log; exit $$status

spares: $(FINAL_DIR)/spares.csv

# Sign-off, then the project's own checks of the final layout. Every check
# runs, and the target fails if any of them does. The sign-off run stands on
# a line of its own, so that make -n only prints it.
PROJECT_CHECKS = check-utilization check-scan check-xcheck check-clocks check-stop-restart check-extra-runs \
    check-capture check-handoff

# Layout, chains, design file, sign-off configuration and work folder of
# those checks
CHECK_DIR = $(FINAL_DIR)
CHECK_V = $(CHECK_DIR)/$(DESIGN_NAME).v
CHECK_DEF = $(CHECK_DIR)/$(DESIGN_NAME).def
CHECK_CHAINS = $(PLACE_DIR)/scan_chains.txt
CHECK_DESIGN = $(DESIGN)
CHECK_CONFIG = signoff/afc.toml
CHECK_WORK = build/checks

# Release 1.4 first, then the metal-only revision of release 1.5 on its
# layout. The target fails if either sign-off or any project check fails.
signoff: signoff-base
	$(MAKE) --no-print-directory signoff-rev; echo $$? > $(BUILD)/signoff_rev.status
	@exit $$(( $$(cat $(BUILD)/signoff_base.status) | $$(cat $(BUILD)/signoff_rev.status) ))

signoff-base: $(FINAL_GDS) $(FINAL_V) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef
	signoff run signoff/afc.toml; echo $$? > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS); echo $$? > $(BUILD)/checks.status
	@echo $$(( $$(cat $(BUILD)/signoff.status) | $$(cat $(BUILD)/checks.status) )) > $(BUILD)/signoff_base.status

check-utilization: $(CHECK_DEF)
	scripts/utilization.py --start $(FLOORPLAN_DIR)/$(DESIGN_NAME).def --final $(CHECK_DEF) \
	    --limits signoff/afc.limits.toml

check-scan: $(CHECK_V) $(CHECK_CHAINS)
	CHECKS_DIR=$(CHECK_WORK) scripts/scan_shift.sh $(CHECK_V) $(CHECK_CHAINS)

# Scan capture with one register clock gate's enable tied to 0, against the
# good netlist from the same random states
check-capture: $(CHECK_V)
	scripts/capture_stuck_enable $(CHECK_V) $(CHECK_CHAINS)

check-xcheck: $(CHECK_V)
	CHECKS_DIR=$(CHECK_WORK) scripts/xcheck.sh rtl $(CHECK_DESIGN)
	CHECKS_DIR=$(CHECK_WORK) scripts/xcheck.sh $(CHECK_V)

check-clocks: $(CHECK_DEF) $(CHECK_DIR)/slow.spef $(CHECK_DIR)/fast.spef
	@status=0; \
	for corner in slow fast; do \
	    LAYOUT=$(CHECK_DEF) SDC=constraints/func.sdc SPEF=$(CHECK_DIR)/$$corner.spef CORNER=$$corner \
	        REPORT=$(CHECK_DIR)/clock_tree_$$corner.rpt $(TIMER) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Table of register clock gates for the specification
gating: $(SYNTH_DIR)/$(DESIGN_NAME).v scripts/gating_table.py
	scripts/gating_table.py $< > doc/gating.inc

check-stop-restart: $(CHECK_V)
	scripts/stop_restart_netlist $(CHECK_V) --design $(CHECK_DESIGN) --work $(CHECK_WORK)/stop_restart

# Runs of the extra benches on the final netlist, which the sign-off runs on
# the RTL only
check-extra-runs: $(CHECK_V)
	scripts/extra_runs_netlist $(CHECK_CONFIG) $(CHECK_V) --work $(CHECK_WORK)/extra_runs

# Prove this checkout's RTL (release 1.4) against release 1.3, commit
# 2b9e895 with its own RTL patch, and the revision of eco/rtl.patch
# (release 1.5) against this checkout. Each step's registers are paired with
# those of the step before it, and the points that differ must be exactly
# those of scripts/release_differences.txt. No netlist is proved here, since
# the equivalence target proves the placed netlist against the RTL. Release
# 1.2 is proved against release 1.1 by this target in a checkout of 2b9e895.
RELEASE_BASE = 2b9e895
RELEASE_REVISION = eco/rtl.patch
RELEASE_DIR = $(BUILD)/release

check-release-equivalence: $(RTL) $(RELEASE_REVISION) scripts/release_differences.txt
	scripts/release_steps.sh $(RELEASE_BASE) $(RELEASE_REVISION) $(RELEASE_DIR)/steps
	$(RELEASE_PROOF) $(RELEASE_DIR)/steps $(RELEASE_DIR)/proof $(THREADS) $(EQUIV_BUDGET_S)
	scripts/release_compare.py $(RELEASE_DIR)/proof/points scripts/release_differences.txt

# Check in every run of the bench that each coefficient write left out would
# have stored the word already held
WRITE_SKIP_RUNS = $(patsubst +test=%,%,$(BENCH_RUNS))

check-write-skip: $(RTL) $(BENCH_FILES) tb/write_skip_check.sv
	scripts/write_skip.sh $(WRITE_SKIP_RUNS)

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN_NAME).def
	scripts/check_floorplan $(PLACE_DIR)/$(DESIGN_NAME).def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# Layout picture for the documents
doc/layout.png: $(FINAL_DEF) scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl \
	    > $(FINAL_DIR)/picture.log 2>&1

picture: doc/layout.png

# Hand-off views: layout, abstract, timing views and parasitics of both
# corners, netlist, constraints of both modes, the clock and reset tree
# reports, the stop-restart report of the final netlist and the spare list.
# The timing views are written one corner a session, from the written
# constraints.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_RUN = FINAL_DB=$(CHECK_DIR)/$(DESIGN_NAME).odb FINAL_DIR=$(CHECK_DIR) STAGE_DIR=$(HANDOFF_DIR) $(PNR_RUN) \
    flow/handoff.tcl

handoff: $(CHECK_DIR)/$(DESIGN_NAME).gds $(CHECK_V) $(CHECK_DIR)/slow.spef $(CHECK_DIR)/fast.spef check-clocks \
        check-stop-restart $(CHECK_DIR)/spares.csv $(HANDOFF_MASKS)
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for view in constraints slow fast; do \
	    echo "handoff: $$view"; \
	    VIEW=$$view $(HANDOFF_RUN) > $(HANDOFF_DIR)/handoff_$$view.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/handoff_$$view.log; exit 1; }; \
	    grep "^handoff:" $(HANDOFF_DIR)/handoff_$$view.log; \
	done
	@for corner in slow fast; do \
	    cp $(CHECK_DIR)/$$corner.spef $(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef; \
	    cp $(CHECK_DIR)/clock_tree_$$corner.rpt $(HANDOFF_DIR)/clock_tree_$$corner.rpt; \
	done
	@cp $(CHECK_DIR)/$(DESIGN_NAME).gds $(CHECK_V) $(HANDOFF_DIR)/
	@cp $(CHECK_WORK)/stop_restart/report.txt $(HANDOFF_DIR)/stop_restart.rpt
	@cp $(CHECK_DIR)/spares.csv $(CHECK_DIR)/spares_left.csv $(HANDOFF_DIR)/
	@if [ -n "$(HANDOFF_MASKS)" ]; then cp $(HANDOFF_MASKS) $(HANDOFF_DIR)/masks.txt; fi
	@rm $(HANDOFF_DIR)/func_view.sdc
	@ls $(HANDOFF_DIR)

# Read the abstract and timing views back as the chip does, time the ports
# against their budgets from them, and compare with the flat timing of the
# final layout
check-handoff: handoff
	scripts/check_handoff.py --views $(HANDOFF_DIR) --limits signoff/afc.limits.toml --final $(CHECK_DIR) \
	    --report $(HANDOFF_DIR)/check_handoff.rpt

# Carrier table of the specification, from the model
carrier-table: model/margin_table.py model/afc_model.py scripts/carrier_table.py
	OMP_NUM_THREADS=1 python3 model/margin_table.py --carrier 20 --k 1 --averaging 5 6 7 \
	    --trials 200 > model/carrier_table.txt
	scripts/carrier_table.py model/carrier_table.txt > doc/carrier_table.inc

# Reference model self-test and the bench vectors
model:
	python3 $(dir $(MODEL))selftest.py
	python3 $(dir $(MODEL))gen_cases.py

# Checks of every landing
ci: place check-floorplan equivalence
	python3 $(dir $(MODEL))selftest.py
	python3 $(dir $(MODEL))gen_cases.py --check
	signoff run signoff/afc.toml --early $(PLACE_DIR)/$(DESIGN_NAME).def --out $(BUILD)/ci/early
	signoff run signoff/afc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function
	$(MAKE) --no-print-directory rev-model
	signoff run signoff/afc_rev.toml --only lock,design,bench --out $(BUILD)/ci/revision

# Release 1.5, a metal-only revision of release 1.4's routed layout. The
# patches in eco/ apply to copies of the RTL, the model and the bench.
REV_DESIGN = eco/design.json
REV_BUILD = build/rev
REV_RTL := $(shell scripts/design_field.py $(REV_DESIGN) files)
REV_PATCHES = $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

$(REV_BUILD)/sources.sha256: $(RTL) $(REV_PATCHES) $(wildcard model/*.py) $(wildcard tb/*) FORCE
	$(stamp)

$(REV_RTL) &: $(REV_BUILD)/sources.sha256
	@echo "rev-sources: $(REV_PATCHES)"
	@rm -rf $(REV_BUILD)/rtl $(REV_BUILD)/model $(REV_BUILD)/tb
	@cp -r rtl model tb $(REV_BUILD)/
	@for part in rtl model tb; do \
	    if [ -f eco/$$part.patch ]; then \
	        patch -p1 -d $(REV_BUILD) --forward --no-backup-if-mismatch --quiet < eco/$$part.patch || exit 1; \
	    fi; \
	done
	@ls $(REV_RTL) > /dev/null

rev-sources: $(REV_RTL)

# Synthesis of the revised RTL, against which the revised layout is proved
REV_SYNTH_DIR = $(REV_BUILD)/synth

$(REV_SYNTH_DIR)/inputs.sha256: $(REV_DESIGN) $(REV_RTL) $(SDC) tools/synth.tcl flow/config.mk tools/tools.mk FORCE
	$(stamp)

$(REV_SYNTH_DIR)/$(DESIGN_NAME).v: $(REV_SYNTH_DIR)/inputs.sha256
	@rm -rf $(@D)/stages
	$(call run_stage,synth,$(SYNTH_RUN) $(REV_DESIGN) $(@D) $(THREADS))
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/results.txt

rev-synth: $(REV_SYNTH_DIR)/$(DESIGN_NAME).v

# Plan of the revision's spare cells on release 1.4's final layout
REV_PLAN_DIR = $(REV_BUILD)/plan
REV_GATES = eco/lag_rule.gates
REV_EXCLUDED = eco/excluded_spares.txt

$(REV_PLAN_DIR)/inputs.sha256: $(REV_GATES) $(REV_EXCLUDED) $(FINAL_DEF) $(FINAL_DIR)/spares.csv scripts/rev_plan.py \
        signoff/afc_rev.toml FORCE
	$(stamp)

$(REV_PLAN_DIR)/edits.tcl $(REV_PLAN_DIR)/nets.txt $(REV_PLAN_DIR)/plan.txt &: $(REV_PLAN_DIR)/inputs.sha256
	scripts/rev_plan.py $(REV_GATES) --layout $(FINAL_DEF) --spares $(FINAL_DIR)/spares.csv --lef $(SC_LEF) \
	    --exclude $(REV_EXCLUDED) --edits $(@D)/edits.tcl --nets $(@D)/nets.txt --report $(@D)/plan.txt
	@count=$$(grep -vc "^#" $(@D)/nets.txt); \
	goal=$$(grep -A1 'figure = "nets_rerouted"' signoff/afc_rev.toml | sed -n 's/^max = //p'); \
	if [ "$$count" != "$$goal" ]; then \
	    echo "rev_plan: the plan joins or cuts $$count nets, and signoff/afc_rev.toml allows $$goal"; exit 1; fi

rev-plan: $(REV_PLAN_DIR)/edits.tcl

# The edits on release 1.4's final layout. The changed nets are routed on
# Metal1 to Metal4 with every other net held, and their routes are spliced
# into the patched layout, so that every other wire stays as it was.
REV_ROUTE_DIR = $(REV_BUILD)/route

$(REV_ROUTE_DIR)/inputs.sha256: $(FINAL_DEF) $(REV_PLAN_DIR)/edits.tcl $(REV_PLAN_DIR)/nets.txt $(COMMON) \
        flow/metal_eco.tcl scripts/def_splice.py FORCE
	$(stamp)

$(REV_ROUTE_DIR)/$(DESIGN_NAME).def: $(REV_ROUTE_DIR)/inputs.sha256
	$(call run_stage,metal_eco,BASE_DEF=$(FINAL_DEF) EDITS=$(REV_PLAN_DIR)/edits.tcl \
	    CHANGED_NETS=$(REV_PLAN_DIR)/nets.txt STAGE_DIR=$(@D) $(PNR_RUN) flow/metal_eco.tcl)
	@grep -E "^metal_eco" $(@D)/metal_eco.log
	@if grep -q "violation type" $(@D)/route_drc.rpt; then \
	    echo "metal_eco: router violations left, see $(@D)/route_drc.rpt"; exit 1; fi
	scripts/def_splice.py $(@D)/patched.def $(@D)/routed.def --nets $(REV_PLAN_DIR)/nets.txt -o $@

rev-route: $(REV_ROUTE_DIR)/$(DESIGN_NAME).def

# Final netlist, checks and parasitics of each corner of the revision
REV_FINAL_DIR = $(REV_BUILD)/final
REV_DEF = $(REV_FINAL_DIR)/$(DESIGN_NAME).def
REV_V = $(REV_FINAL_DIR)/$(DESIGN_NAME).v
REV_GDS = $(REV_FINAL_DIR)/$(DESIGN_NAME).gds

$(REV_FINAL_DIR)/inputs.sha256: $(REV_ROUTE_DIR)/$(DESIGN_NAME).def $(SDC) $(TIMED) flow/parasitics.tcl \
        flow/rev_final.tcl FORCE
	$(stamp)

$(REV_FINAL_DIR)/$(DESIGN_NAME).odb $(REV_DEF) $(REV_V) $(REV_FINAL_DIR)/slow.spef $(REV_FINAL_DIR)/fast.spef &: \
        $(REV_FINAL_DIR)/inputs.sha256
	$(call run_stage,rev_final,SCAN_FREE=$(SCAN_FREE) REV_DEF=$(REV_ROUTE_DIR)/$(DESIGN_NAME).def STAGE_DIR=$(@D) \
	    $(PNR_RUN) flow/rev_final.tcl)
	@grep -E "^rev_final" $(@D)/rev_final.log

rev-final: $(REV_DEF)

$(REV_FINAL_DIR)/gds.sha256: $(REV_DEF) flow/gds.py flow/config.mk FORCE
	$(stamp)

$(REV_GDS): $(REV_FINAL_DIR)/gds.sha256
	$(call merge_gds,$(REV_DEF))

rev-gds: $(REV_GDS)

# Masks of the revision that differ from release 1.4's, from both GDS files,
# read by a Python that has the klayout module
PYTHON_EXE ?= python3

$(REV_FINAL_DIR)/masks.txt $(REV_FINAL_DIR)/changes.png &: $(FINAL_GDS) $(REV_GDS) scripts/mask_changes.py
	$(PYTHON_EXE) scripts/mask_changes.py $(FINAL_GDS) $(REV_GDS) --map $(LAYER_MAP) -o $(@D)/masks.txt \
	    --picture $(@D)/changes.png > $(@D)/masks.log 2>&1 || { tail -5 $(@D)/masks.log; exit 1; }
	@grep "changed:" $(@D)/masks.txt

rev-masks: $(REV_FINAL_DIR)/masks.txt

# Picture of the revision's added and removed wiring for the documents
doc/revision.png: $(REV_FINAL_DIR)/changes.png
	cp $< $@

rev-picture: doc/revision.png

# Sign-off of the revision, then the project's checks on its layout. The scan
# chains are release 1.4's, since the revision moves no flop.
REV_CHECKS = CHECK_DIR=$(REV_FINAL_DIR) CHECK_DESIGN=$(REV_DESIGN) CHECK_CONFIG=signoff/afc_rev.toml \
    CHECK_WORK=$(REV_BUILD)/checks HANDOFF_DIR=$(REV_BUILD)/handoff HANDOFF_MASKS=$(REV_FINAL_DIR)/masks.txt

signoff-rev: $(REV_GDS) $(REV_V) $(REV_FINAL_DIR)/slow.spef $(REV_FINAL_DIR)/fast.spef $(REV_SYNTH_DIR)/$(DESIGN_NAME).v
	signoff run signoff/afc_rev.toml; echo $$? > $(REV_BUILD)/signoff.status
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS) check-lag-mutant $(REV_CHECKS); echo $$? > $(REV_BUILD)/checks.status
	@exit $$(( $$(cat $(REV_BUILD)/signoff.status) | $$(cat $(REV_BUILD)/checks.status) ))

# A mutant of the one-lag compare, which accepts a peak two lags from the
# estimate, must fail a run of the lag bench
check-lag-mutant: rev-sources
	scripts/lag_mutant.sh --work $(REV_BUILD)/checks/lag_mutant

# Spare list and hand-off views of the revision
rev-spares: $(REV_FINAL_DIR)/spares.csv

rev-handoff check-rev-handoff: $(REV_GDS) $(REV_V) $(REV_FINAL_DIR)/masks.txt
	$(MAKE) --no-print-directory $(if $(filter check-%,$@),check-handoff,handoff) $(REV_CHECKS)

# Revised model: self-test, and the bench vectors, which must not change
rev-model: rev-sources
	OMP_NUM_THREADS=1 python3 $(REV_BUILD)/model/selftest.py
	OMP_NUM_THREADS=1 python3 $(REV_BUILD)/model/gen_cases.py --check --out tests/cases

# Tracking of the A1 carrier under release 1.4's model and the revised one
LAG_RULE_PROCESSES ?= 4

lag-rule-table: rev-sources scripts/lag_rule_table.py
	OMP_NUM_THREADS=1 python3 $(REV_BUILD)/model/margin_table.py --carrier 20 --k 1 --guards 2 \
	    --averaging 5 6 7 --trials 200 --removals 2000 --processes $(LAG_RULE_PROCESSES) \
	    --lag-rule 1.4=model/afc_model.py 1.5=$(REV_BUILD)/model/afc_model.py > eco/lag_rule_table.txt.new
	mv eco/lag_rule_table.txt.new eco/lag_rule_table.txt
	scripts/lag_rule_table.py eco/lag_rule_table.txt > doc/lag_rule_table.inc

FORCE:

.DELETE_ON_ERROR:
.PHONY: gating all synth floorplan place cts route eco final gds spares signoff $(PROJECT_CHECKS) check-capture check-floorplan picture model ci handoff check-handoff \
    check-release-equivalence check-write-skip FORCE
.PHONY: carrier-table rev-sources rev-synth rev-plan rev-route rev-final rev-gds rev-masks signoff-base signoff-rev rev-spares \
    rev-handoff check-rev-handoff rev-model lag-rule-table check-lag-mutant rev-picture
