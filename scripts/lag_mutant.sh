#!/usr/bin/env bash
# One-lag rule mutant against the lag bench

set -uo pipefail

fail() {
  echo "lag_mutant: FAIL: $*"
  exit 1
}

usage="usage: lag_mutant.sh [--work FOLDER] [RUN...]"
work=build/checks/lag_mutant
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=$(realpath -m "$2"); shift 2 ;;
    -*) fail "$usage" ;;
    *) break ;;
  esac
done
runs=("$@")
cd "$(dirname "$0")/.." || fail "no project folder"

# Check the inputs
[[ -n ${SIM_BENCH:-} ]] || fail "SIM_BENCH is not set (tools/checks.mk gives the simulator)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
bench=$(python3 -c '
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/afc.toml", "rb"))
lag = [entry for entry in config.get("extra_bench", []) if entry["top"] == "afc_lag_tb"]
for folder in lag[0].get("inc", []):
    print("+incdir+" + folder)
for name in design["files"] + lag[0]["files"]:
    print(name)
print("runs", " ".join(word.split("=", 1)[1] for word in lag[0]["plusargs"]))
') || fail "cannot read the lag bench from design.json and signoff/afc.toml"
sources=$(grep -v '^runs ' <<< "$bench")
[[ ${#runs[@]} -gt 0 ]] || read -r -a runs <<< "$(sed -n 's/^runs //p' <<< "$bench")"
[[ ${#runs[@]} -gt 0 ]] || fail "the lag bench has no runs"
for name in $sources; do
  [[ $name == +incdir+* || -r $name ]] || fail "cannot read $name"
done
correlator=$(grep '/correlator\.sv$' <<< "$sources")
[[ -n $correlator ]] || fail "the design has no correlator.sv"

# Widen the compare to accept a peak two lags from the estimate
mkdir -p "$work/mutant"
python3 - "$correlator" "$work/mutant/correlator.sv" <<'EOF' || fail "cannot mutate $correlator"
import sys
text = open(sys.argv[1]).read()
compare = "est_gap == 9'd1 || est_gap == 9'h1FF;"
if text.count(compare) != 1:
    sys.exit(f"the one-lag compare '{compare}' is not found once")
mutant = "est_gap == 9'd1 || est_gap == 9'h1FF || est_gap == 9'd2 || est_gap == 9'h1FE;"
open(sys.argv[2], "w").write(text.replace(compare, mutant))
EOF
echo "lag_mutant: mutant of $correlator accepts |P - D| <= 2"

# List the sources of the design and of its mutant
printf '%s\n' "-f tb/kit_models.f" $sources > "$work/good.f"
printf '%s\n' "-f tb/kit_models.f" $sources | sed "s#^$correlator\$#$work/mutant/correlator.sv#" > "$work/mutant.f"
grep -q "^$work/mutant/correlator.sv\$" "$work/mutant.f" || fail "the mutant is not in the source list"

# Run the bench on both; returns 0 when a run passes
run_one() {
  local design=$1 run=$2
  local log=$work/$design.$run.log
  $SIM_BENCH afc_lag_tb -f "$work/$design.f" "+test=$run" > "$log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]] && tail -n 1 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "lag_mutant: $design $run: pass"
    return 0
  fi
  echo "lag_mutant: $design $run: fails (status $status, log $log)"
  grep -m 2 'BENCH FAIL' "$log"
  return 1
}

status=0
for run in "${runs[@]}"; do
  run_one good "$run" || status=1
done
[[ $status -eq 0 ]] || fail "the bench does not pass on the design"

caught=0
for run in "${runs[@]}"; do
  run_one mutant "$run" || caught=$(( caught + 1 ))
done
(( caught > 0 )) || fail "the mutant survives all ${#runs[@]} runs"
echo "lag_mutant: PASS (the mutant fails $caught of ${#runs[@]} runs)"
