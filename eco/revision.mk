# Release 1.5's metal-only revision of release 1.4
#
# These rules, with the patches, gate list and spare exclusions in eco/,
# flow/metal_eco.tcl, flow/rev_final.tcl and scripts/rev_plan.py,
# def_splice.py and mask_changes.py, build release 1.5 on release 1.4's
# routed layout. They run from the Makefile of commit 686b9ac, whose rtl/ is
# release 1.4's and which reads eco/afc_rev.toml as signoff/afc_rev.toml.
# Later commits carry release 1.5's RTL in rtl/ and lay it out anew, so the
# build includes none of this. The proof of the release steps at the end ran
# there too (make check-release-equivalence).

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
