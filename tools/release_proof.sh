#!/usr/bin/env bash
# Equivalence of release source trees, step by step

set -uo pipefail

fail() {
  echo "release_proof: FAIL: $*"
  exit 1
}

steps=$(realpath -m "${1:-}")
out=$(realpath -m "${2:-}")
threads=${3:-4}
budget=${4:-1800}
[[ $# -ge 2 ]] || fail "usage: release_proof.sh STEPS OUT [THREADS] [BUDGET_S]"
tools=$(cd "$(dirname "$0")" && pwd -P)
[[ -d $steps/00_base ]] || fail "no step 00_base in $steps"
for name in SLOW_LIB MACRO_SLOW_LIBS TECH_LEF SC_LEF MACRO_LEFS; do
  [[ -n ${!name:-} ]] || fail "$name is not set (flow/config.mk exports it)"
done
libraries=$(printf "'%s', " $SLOW_LIB $MACRO_SLOW_LIBS)
libraries="[${libraries%, }]"

# The checker refuses linked paths and inputs in its own folder, so each job
# runs in the real folder with its inputs one below.
rm -rf "$out" && mkdir -p "$out"
out=$(cd "$out" && pwd -P)
names=$(cd "$steps" && ls -d [0-9][0-9]_* | sort)
[[ $(echo "$names" | wc -l) -ge 2 ]] || fail "fewer than two steps in $steps"

# Synthesize every step, writing its netlist and the design as read in words
for step in $names; do
  mkdir -p "$out/synth/$step"
  (cd "$steps/$step" && gatesyn "$tools/synth_words.tcl" design.json "$out/synth/$step" "$threads") \
    > "$out/synth/$step/synth.log" 2>&1 || { tail -20 "$out/synth/$step/synth.log"; fail "synthesis of $step"; }
  [[ -r $out/synth/$step/words.v ]] || fail "synthesis of $step wrote no words file"
  echo "release_proof: synthesized $step ($(grep -E '^registers' "$out/synth/$step/results.txt"))"
done

# Write a job that pairs the registers of two steps, and run it
run_job() {
  local job=$1
  local folder=$out/jobs/$job
  {
    echo "input_paths: ['in/reference.v', 'in/candidate.v']"
    echo "registers: paired"
    echo "search: points"
    echo "coarse_cells: words"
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
    run_job "$step"
    python3 "$tools/eqcheck_points.py" "$out/jobs/$step/report.json" "$out/points/$step.txt" \
      || fail "the points of $step cannot be read"
    comm -13 <(registers "$previous") <(registers "$step") | sed 's/^/added /' >> "$out/points/$step.txt"
    comm -23 <(registers "$previous") <(registers "$step") | sed 's/^/dropped /' >> "$out/points/$step.txt"
  fi
  previous=$step
done

echo "release_proof: every step paired with the step before it"
