#!/usr/bin/env bash
# Equivalence of this checkout's RTL with an older release, step by step

set -uo pipefail

fail() {
  echo "release_proof: FAIL: $*"
  exit 1
}

steps=$(realpath -m "${1:-}")
netlist=$(realpath -m "${2:-}")
out=$(realpath -m "${3:-}")
threads=${4:-4}
budget=${5:-1800}
[[ $# -ge 3 ]] || fail "usage: release_proof.sh STEPS NETLIST OUT [THREADS] [BUDGET_S]"
tools=$(cd "$(dirname "$0")" && pwd -P)
[[ -d $steps/00_base ]] || fail "no step 00_base in $steps"
[[ -r $netlist && -d $(dirname "$netlist")/stages ]] || fail "no netlist with stages at $netlist"
for name in SLOW_LIB MACRO_SLOW_LIBS TECH_LEF SC_LEF MACRO_LEFS; do
  [[ -n ${!name:-} ]] || fail "$name is not set (flow/config.mk exports it)"
done
libraries=$(printf "'%s', " $SLOW_LIB $MACRO_SLOW_LIBS)
libraries="[${libraries%, }]"
lib_options=$(printf -- '--lib %s ' $SLOW_LIB $MACRO_SLOW_LIBS)

# The checker refuses linked paths and inputs in its own folder, so each job
# runs in the real folder with its inputs one below.
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd -P)
names=$(cd "$steps" && ls -d [0-9][0-9]_* | sort)
last=$(echo "$names" | tail -1)

# Synthesize every step, writing its netlist and the design as read in words
for step in $names; do
  mkdir -p "$out/synth/$step"
  (cd "$steps/$step" && gatesyn "$tools/synth_words.tcl" design.json "$out/synth/$step" "$threads") \
    > "$out/synth/$step/synth.log" 2>&1 || { tail -20 "$out/synth/$step/synth.log"; fail "synthesis of $step"; }
  [[ -r $out/synth/$step/words.v ]] || fail "synthesis of $step wrote no words file"
  echo "release_proof: synthesized $step ($(grep -E '^registers' "$out/synth/$step/results.txt"))"
done

# Write the reference of a step's RTL, for the jobs with free registers
reference() {
  local step=$1 target=$2
  (cd "$steps/$step" && gatesyn ref --ignore-assertions --threads "$threads" --top afc_top $lib_options \
    -o "$target" $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')) \
    > "$target.log" 2>&1 || { tail -20 "$target.log"; fail "reference of $step"; }
}

# Write a job and run it; the second word tells how registers are compared
run_job() {
  local job=$1 kind=$2
  local folder=$out/jobs/$job
  {
    if [[ $kind == paired ]]; then
      echo "input_paths: ['in/reference.v', 'in/candidate.v']"
      echo "registers: paired"
      echo "search: points"
      echo "coarse_cells: words"
    else
      echo "input_paths:"
      echo "  - ['in/reference.v', 'in/reference.v.boxes']"
      echo "  - ['in/candidate.v', 'in/reference.v.boxes']"
      echo "mode: replace"
      echo "race: hold"
      echo "coarse_cells: true"
      echo "clock_gates: as_enables"
    fi
    [[ -d $folder/in/stages ]] && echo "hints: ['in/stages']"
    echo "verilog_design1_top: 'afc_top'"
    echo "verilog_design2_top: 'afc_top'"
    echo "liberty_files: $libraries"
    echo "golden_x: free"
    echo "clock: ['clk_core', 'clk_band0', 'clk_band1']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
    echo "max_reported_differences: 1000"
    echo "report_json: 'report.json'"
  } > "$folder/job.yaml"
  (cd "$folder" && eqcheck --config job.yaml > equivalence.log 2>&1)
  local status=$?
  grep -E 'Verdict:' "$folder/equivalence.log" | sed 's/^.*Verdict: /release_proof: '"$job"': /' | cut -c1-240
  return $status
}

# List the register bits of a step's source, kept by synthesis or not
registers() {
  awk -F '\t' '!/^#/ { print $1 }' "$out/synth/$1/registers.tsv" | sort -u
}

# Pair the registers of each step with those of the step before it, and
# list the points where they differ and the registers that it adds or drops
mkdir -p "$out/points"
previous=
for step in $names; do
  if [[ -n $previous ]]; then
    mkdir -p "$out/jobs/$step/in"
    cp "$out/synth/$previous/words.v" "$out/jobs/$step/in/reference.v"
    cp "$out/synth/$step/afc_top.v" "$out/jobs/$step/in/candidate.v"
    run_job "$step" paired
    python3 "$tools/eqcheck_points.py" "$out/jobs/$step/report.json" "$out/points/$step.txt" \
      || fail "the points of $step cannot be read"
    comm -13 <(registers "$previous") <(registers "$step") | sed 's/^/added /' >> "$out/points/$step.txt"
    comm -23 <(registers "$previous") <(registers "$step") | sed 's/^/dropped /' >> "$out/points/$step.txt"
  fi
  previous=$step
done

# Prove this checkout's netlist equal to the last step
mkdir -p "$out/jobs/release/in"
reference "$last" "$out/jobs/release/in/reference.v"
cp "$netlist" "$out/jobs/release/in/candidate.v"
cp -r "$(dirname "$netlist")/stages" "$out/jobs/release/in/stages"
run_job release free || fail "the netlist of this checkout differs from step $last"
echo "release_proof: every step read, and the netlist proved equal to $last"
