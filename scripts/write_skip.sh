#!/usr/bin/env bash
# Coefficient write skip check over the bench's runs

set -uo pipefail

fail() {
  echo "write_skip: FAIL: $*"
  exit 1
}

usage="usage: write_skip.sh [--rtl FOLDER] [--work FOLDER] RUN..."
rtl_dir=rtl
work=build/checks/write_skip
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl_dir=$(realpath -m "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    -*) fail "$usage" ;;
    *) break ;;
  esac
done
runs=("$@")
[[ ${#runs[@]} -gt 0 ]] || fail "$usage"
cd "$(dirname "$0")/.." || fail "no project folder"

# Check the inputs
[[ -n ${SIM_BENCH:-} ]] || fail "SIM_BENCH is not set (tools/checks.mk gives the simulator)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sources=$(python3 -c '
import json, sys
design = json.load(open("design.json"))
for folder in design["bench"]["inc"]:
    print("+incdir+" + folder)
for name in design["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
for name in design["bench"]["files"]:
    print(name)
' "$rtl_dir") || fail "cannot read design.json"
for name in $sources; do
  [[ $name == +incdir+* || -r $name ]] || fail "cannot read $name"
done
echo "write_skip: RTL from $rtl_dir"

# List the sources, with the checker bound into every lane's update
mkdir -p "$work"
printf '%s\n' "-f tb/kit_models.f" $sources tb/write_skip_check.sv > "$work/files.f"

# Expect one checker for each lane of each band
lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$rtl_dir/afc_top.sv")
[[ -n $lanes ]] || fail "no LANES parameter in $rtl_dir/afc_top.sv"
lanes=$(( 2 * lanes ))

# Run each case and read the checker's lines
status=0
total_skips=0
for run in "${runs[@]}"; do
  log=$work/$run.log
  echo "write_skip: run $run"
  $SIM_BENCH afc_tb -f "$work/files.f" "+test=$run" > "$log" 2>&1
  sim_status=$?
  grep '^write_skip:' "$log"
  summaries=$(grep -c '^write_skip: .* writes [0-9]* skipped [0-9]* failed [0-9]*$' "$log")
  failed=$(grep -c 'write_skip: FAIL' "$log")
  skips=$(awk '/^write_skip: .* skipped/ { for (i = 1; i < NF; i++) if ($i == "skipped") sum += $(i + 1) } END { print sum + 0 }' "$log")
  grep -m 5 'write_skip: FAIL' "$log"
  if [[ $sim_status -ne 0 ]]; then
    echo "write_skip: run $run ended with status $sim_status (log $log)"
    status=1
  elif ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    echo "write_skip: run $run did not pass the bench (log $log)"
    status=1
  elif [[ $failed -ne 0 || $summaries -ne $lanes ]]; then
    echo "write_skip: run $run has $failed failed checks and $summaries of $lanes checker summaries (log $log)"
    status=1
  fi
  total_skips=$(( total_skips + skips ))
done

[[ $status -eq 0 ]] || fail "see the runs above"
(( total_skips > 0 )) || fail "no write was skipped in any run, so nothing was checked"
echo "write_skip: PASS ($total_skips skipped writes checked)"
