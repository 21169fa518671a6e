# Tools of the flow

SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

# Threads of synthesis, layout and equivalence
THREADS = 8

# Synthesis script, layout scripts and the reference for equivalence
SYNTH_RUN = $(SYNTH) tools/synth.tcl
PNR_RUN = $(PNR) -exit

# Options of the layout repair. The placer's repair leaves nets under case
# analysis unbuffered, so scan_en gets its buffer tree only with -case_ports.
export REPAIR_OPTIONS = -case_ports

REFERENCE_RUN = $(SYNTH) ref --ignore-assertions --threads $(THREADS)
EQUIV_BUDGET_S = 1800
comma := ,

# Versions that a stage's results depend on
TOOL_VERSIONS = $(SYNTH) --version; $(PNR) -version; $(EQUIV) --version

# Simulation models of the kit's cells and macros
SIM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v) \
    $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Run the testbench once for each set of plusargs in the design file, then
# each of the sign-off's extra benches once for each of its own. A run
# passes when its last line is BENCH PASS and no line says BENCH FAIL.
BENCH_TOP := $(shell $(JSON_FIELD) bench top)
BENCH_FILES := $(shell $(JSON_FIELD) bench files)
BENCH_INC := $(shell $(JSON_FIELD) bench inc)
BENCH_RUNS := $(shell $(JSON_FIELD) bench plusargs)

EXTRA_FIELD = python3 -c 'import sys, tomllib; \
    value = tomllib.load(open("signoff/afc.toml", "rb"))["extra_bench"][int(sys.argv[1])].get(sys.argv[2], ""); \
    print(" ".join(entry.replace(" ", ",") for entry in value) if isinstance(value, list) else value)'
EXTRA_COUNT := $(shell python3 -c 'import tomllib; print(len(tomllib.load(open("signoff/afc.toml", "rb"))["extra_bench"]))')
EXTRA_INDEXES := $(shell seq 0 $$(( $(EXTRA_COUNT) - 1 )))
EXTRA_ALL_FILES := $(sort $(foreach i,$(EXTRA_INDEXES),$(shell $(EXTRA_FIELD) $(i) files)))

# Arguments: top, include folders, files, runs
define run_bench
	@for run in $(4); do \
	    echo "bench: $(1) $$run"; \
	    $(SIM) sim --top $(1) $(foreach d,$(2),-I $(d) -y $(d)) --threads $(THREADS) \
	        -nospecify +define+FUNCTIONAL $(foreach m,$(SIM_MODELS),-v $(m)) $(RTL) $(3) \
	        $$(echo $$run | tr , ' ') \
	        > $(BUILD)/bench/$(1).$$run.log 2>&1 || { tail -20 $(BUILD)/bench/$(1).$$run.log; exit 1; }; \
	    tail -1 $(BUILD)/bench/$(1).$$run.log; \
	    if grep -q "BENCH FAIL" $(BUILD)/bench/$(1).$$run.log || \
	        ! tail -1 $(BUILD)/bench/$(1).$$run.log | grep -q "^BENCH PASS"; \
	    then exit 1; fi; \
	done
endef

# Arguments: index of an extra bench in signoff/afc.toml
extra_bench = $(call run_bench,$(shell $(EXTRA_FIELD) $(1) top),$(shell $(EXTRA_FIELD) $(1) inc),$(shell $(EXTRA_FIELD) $(1) files),$(shell $(EXTRA_FIELD) $(1) plusargs))

define newline


endef

bench: $(RTL) $(BENCH_FILES) $(EXTRA_ALL_FILES)
	@mkdir -p $(BUILD)/bench
	$(call run_bench,$(BENCH_TOP),$(BENCH_INC),$(BENCH_FILES),$(BENCH_RUNS))
	$(foreach i,$(EXTRA_INDEXES),$(call extra_bench,$(i))$(newline))

# Prove the placed netlist equal to the RTL, with scan_en held at 0 and the
# scan outputs taken off both. The checker refuses linked paths and inputs in
# its own folder, so it runs in the real folder with the inputs below it.
EQUIV_DIR = $(BUILD)/equivalence

equivalence: $(BUILD)/place/$(DESIGN_NAME).v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equivalence: reference of the RTL and placed netlist without scan outputs"
	@$(REFERENCE_RUN) --top $(DESIGN_NAME) --lib $(SLOW_LIB) $(foreach l,$(MACRO_SLOW_LIBS),--lib $(l)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v $(RTL) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@scripts/drop_outputs.py $< $(DESIGN_NAME) scan_out > $(EQUIV_DIR)/in/placed.v
	@cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/reference.v.boxes']" \
	    "  - ['in/placed.v', 'in/reference.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN_NAME)'" \
	    "verilog_design2_top: '$(DESIGN_NAME)'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(foreach l,$(SLOW_LIB) $(MACRO_SLOW_LIBS),'$(l)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['clk_core', 'clk_band0', 'clk_band1']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: 'report.json'" \
	    > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: proving $< against the RTL"
	@cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQUIV) --config job.yaml > equivalence.log 2>&1; \
	    status=$$?; tail -5 equivalence.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"

# Cells by unit at LANES = 2 and 1, for the table in the specification.
# Each lane count is synthesized flat, as the build does, and again with
# every instance kept, so that each cell carries the path of its unit.
UNITS_DIR = $(BUILD)/units
UNIT_TABLE = doc/unit_cells.inc

units: $(DESIGN) $(RTL) tools/synth.tcl tools/synth_units.tcl scripts/unit_cells.py
	@for lanes in 2 1; do \
	    for kept in 0 1; do \
	        dir=$(UNITS_DIR)/lanes$$lanes-kept$$kept; \
	        rm -rf $$dir && mkdir -p $$dir; \
	        echo "units: LANES = $$lanes, hierarchy kept $$kept"; \
	        $(SYNTH) tools/synth_units.tcl $(DESIGN) $$dir $(THREADS) $$lanes $$kept > $$dir/synth.log 2>&1 \
	            || { tail -20 $$dir/synth.log; exit 1; }; \
	        grep -E "^(cells|registers)" $$dir/results.txt; \
	    done; \
	done
	@scripts/unit_cells.py --design $(DESIGN) --cells $(SLOW_LIB) --macros $(MACRO_SLOW_LIBS) \
	    --units $(UNITS_DIR)/lanes2-kept1/units.v --flat $(UNITS_DIR)/lanes2-kept0/units.v \
	    --units-one $(UNITS_DIR)/lanes1-kept1/units.v --flat-one $(UNITS_DIR)/lanes1-kept0/units.v \
	    --output $(UNIT_TABLE)

.PHONY: bench equivalence units
