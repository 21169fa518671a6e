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
    check-capture check-handoff check-lag-mutant check-zero-peak-mutant check-reset-reach check-reset-gain

# Layout, chains, design file, sign-off configuration and work folder of
# those checks
CHECK_DIR = $(FINAL_DIR)
CHECK_V = $(CHECK_DIR)/$(DESIGN_NAME).v
CHECK_DEF = $(CHECK_DIR)/$(DESIGN_NAME).def
CHECK_CHAINS = $(PLACE_DIR)/scan_chains.txt
CHECK_DESIGN = $(DESIGN)
CHECK_CONFIG = signoff/afc.toml
CHECK_WORK = build/checks

# Sign-off of the final layout, then the project's own checks. The target
# fails if the sign-off or any project check fails.
signoff: $(FINAL_GDS) $(FINAL_V) $(FINAL_DIR)/slow.spef $(FINAL_DIR)/fast.spef
	signoff run signoff/afc.toml; echo $$? > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory -k $(PROJECT_CHECKS); echo $$? > $(BUILD)/checks.status
	@exit $$(( $$(cat $(BUILD)/signoff.status) | $$(cat $(BUILD)/checks.status) ))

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

# Asynchronous reset assertions that reach registers of another clock,
# registers that the same assertion leaves running, or a memory's write port.
# The check reads the final netlist with its slow parasitics, or another
# netlist given as RESET_REACH_V, and first runs its own two cases.
RESET_REACH_V = $(CHECK_V)
RESET_REACH_SPEF = $(if $(filter $(CHECK_V),$(RESET_REACH_V)),$(CHECK_DIR)/slow.spef)

check-reset-reach: $(RESET_REACH_V) $(RESET_REACH_SPEF) scripts/reset_reach_rules.txt
	tests/reset_reach/run $(CHECK_WORK)/reset_reach_test
	scripts/reset_reach $(RESET_REACH_V) $(if $(RESET_REACH_SPEF),--spef $(RESET_REACH_SPEF)) \
	    --design $(CHECK_DESIGN) --work $(CHECK_WORK)/reset_reach --report $(CHECK_WORK)/reset_reach.rpt

check-clocks: $(CHECK_DEF) $(CHECK_DIR)/slow.spef $(CHECK_DIR)/fast.spef
	@status=0; \
	for corner in slow fast; do \
	    LAYOUT=$(CHECK_DEF) SDC=constraints/func.sdc SPEF=$(CHECK_DIR)/$$corner.spef CORNER=$$corner \
	        REPORT=$(CHECK_DIR)/clock_tree_$$corner.rpt $(TIMER) scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# One-line faults of the RTL that benches must catch, in
# scripts/bench_mutants.toml: a mutant of the one-lag compare, which accepts
# a peak two lags from the estimate, must fail a run of the lag bench, and
# mutants that take a window with a zero peak as valid, in search and
# tracking or in tracking alone, must fail run zero_peak of the zero peak bench
MUTANT_RUN = scripts/bench_mutant.sh --table scripts/bench_mutants.toml

check-lag-mutant: scripts/bench_mutants.toml $(RTL)
	$(MUTANT_RUN) --work $(CHECK_WORK)/lag_mutant lag_two

check-zero-peak-mutant: scripts/bench_mutants.toml $(RTL)
	$(MUTANT_RUN) --work $(CHECK_WORK)/zero_peak_mutant zero_peak zero_peak_tracking

# Table of register clock gates for the specification
gating: $(SYNTH_DIR)/$(DESIGN_NAME).v scripts/gating_table.py
	scripts/gating_table.py $< > doc/gating.inc

# Core resets with each band's settings synchronizer one band edge late, on
# release 1.6's supervisor (which must fail), the RTL and a netlist
RESET_GAIN_V = $(CHECK_V)

check-reset-gain: $(RESET_GAIN_V) $(RTL) tb/core_reset_gain_tb.sv tb/set_sync_late.sv
	scripts/reset_gain.sh --work $(CHECK_WORK)/reset_gain $(if $(RESET_GAIN_V),--netlist $(RESET_GAIN_V))

check-stop-restart: $(CHECK_V)
	scripts/stop_restart_netlist $(CHECK_V) --design $(CHECK_DESIGN) --work $(CHECK_WORK)/stop_restart

# Runs of the extra benches on the final netlist, which the sign-off runs on
# the RTL only
check-extra-runs: $(CHECK_V)
	scripts/extra_runs_netlist $(CHECK_CONFIG) $(CHECK_V) --work $(CHECK_WORK)/extra_runs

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
	$(MAKE) --no-print-directory check-reset-reach RESET_REACH_V=$(SYNTH_DIR)/$(DESIGN_NAME).v CHECK_WORK=$(BUILD)/ci/checks
	$(MAKE) --no-print-directory check-reset-gain RESET_GAIN_V=$(SYNTH_DIR)/$(DESIGN_NAME).v CHECK_WORK=$(BUILD)/ci/checks
	$(MAKE) --no-print-directory check-zero-peak-mutant CHECK_WORK=$(BUILD)/ci/checks
	python3 $(dir $(MODEL))selftest.py
	python3 $(dir $(MODEL))gen_cases.py --check
	signoff run signoff/afc.toml --early $(PLACE_DIR)/$(DESIGN_NAME).def --out $(BUILD)/ci/early
	signoff run signoff/afc.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

FORCE:

.DELETE_ON_ERROR:
.PHONY: gating all synth floorplan place cts route eco final gds spares signoff $(PROJECT_CHECKS) check-capture check-floorplan picture model ci handoff check-handoff \
    check-write-skip check-reset-reach check-reset-gain FORCE
.PHONY: carrier-table check-lag-mutant check-zero-peak-mutant
