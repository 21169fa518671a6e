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

export THREADS
export SDC_FILES = $(SDC)

SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
COMMON = flow/config.mk tools/tools.mk flow/settings.tcl flow/libraries.tcl flow/constraints.tcl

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
        flow/scan_stitch.tcl flow/ties.tcl flow/constrained.tcl flow/supplies.tcl FORCE
	$(stamp)

$(PLACE_DIR)/$(DESIGN_NAME).odb $(PLACE_DIR)/$(DESIGN_NAME).def $(PLACE_DIR)/$(DESIGN_NAME).v &: \
        $(PLACE_DIR)/inputs.sha256
	$(call run_stage,place,FLOORPLAN_DB=$(FLOORPLAN_DIR)/$(DESIGN_NAME).odb STAGE_DIR=$(@D) $(PNR_RUN) flow/place.tcl)
	@grep -E "^(scan|ties|place):" $(@D)/place.log

place: $(PLACE_DIR)/$(DESIGN_NAME).def

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/$(DESIGN_NAME).def
	scripts/check_floorplan $(PLACE_DIR)/$(DESIGN_NAME).def $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# Layout picture for the documents
doc/layout.png: $(PLACE_DIR)/$(DESIGN_NAME).def scripts/layout_picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init scripts/layout_picture.tcl \
	    > $(PLACE_DIR)/picture.log 2>&1

picture: doc/layout.png

# Reference model self-test and the bench vectors
model:
	python3 $(dir $(MODEL))selftest.py
	python3 $(dir $(MODEL))gen_cases.py

# Checks of every landing
ci: place check-floorplan equivalence
	signoff run signoff/afc.toml --early $(PLACE_DIR)/$(DESIGN_NAME).def
	signoff run signoff/afc.toml --only lock,design,bench

FORCE:

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-floorplan picture model ci FORCE
