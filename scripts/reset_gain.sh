#!/usr/bin/env bash
# Core reset gain runs with each band's settings synchronizer one band edge late

set -uo pipefail

fail() {
  echo "reset_gain: FAIL: $*"
  exit 1
}

usage="usage: reset_gain.sh [--work FOLDER] [--netlist NETLIST]"
work=build/checks/reset_gain
netlist=
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --netlist) netlist=$(realpath -m "$2"); shift 2 ;;
    *) fail "$usage" ;;
  esac
done
cd "$(dirname "$0")/.." || fail "no project folder"

# Check the inputs
[[ -n ${SIM_BENCH:-} ]] || fail "SIM_BENCH is not set (tools/checks.mk gives the simulator)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -z $netlist || -r $netlist ]] || fail "cannot read $netlist"
bench=$(python3 -c '
import json, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/afc.toml", "rb"))
entry = [e for e in config.get("extra_bench", []) if e["top"] == "afc_core_reset_gain_tb"]
for folder in entry[0].get("inc", []):
    print("+incdir+" + folder)
print("rtl", " ".join(design["files"]))
print("bench", " ".join(entry[0]["files"]))
') || fail "cannot read the core reset gain bench from design.json and signoff/afc.toml"
incdirs=$(grep '^+incdir+' <<< "$bench")
read -r -a rtl <<< "$(sed -n 's/^rtl //p' <<< "$bench")"
read -r -a tb <<< "$(sed -n 's/^bench //p' <<< "$bench")"
tb+=(tb/set_sync_late.sv)
for name in "${rtl[@]}" "${tb[@]}"; do
  [[ -r $name ]] || fail "cannot read $name"
done
supervisor=$(printf '%s\n' "${rtl[@]}" | grep '/band_supervisor\.sv$')
[[ -n $supervisor ]] || fail "the design has no band_supervisor.sv"

# Release 1.6's supervisor, which lets the mute go on the edge of the first
# transfer after a core reset
mkdir -p "$work/unmended"
python3 - "$supervisor" "$work/unmended/band_supervisor.sv" <<'EOF' || fail "cannot undo the mute hold in $supervisor"
import sys
text = open(sys.argv[1]).read()
held = "mute_req  <= mute_in || reset_hold;"
if text.count(held) != 1:
    sys.exit(f"the held mute request '{held}' is not found once")
open(sys.argv[2], "w").write(text.replace(held, "mute_req  <= mute_in;"))
EOF

# Source lists: unmended RTL, RTL and netlist, each with the late synchronizer
defines="+define+SET_SYNC_LATE"
{ echo "-f tb/kit_models.f"; echo "$incdirs"; echo "$defines"
  printf '%s\n' "${rtl[@]}" | sed "s#^$supervisor\$#$work/unmended/band_supervisor.sv#"
  printf '%s\n' "${tb[@]}"; } > "$work/unmended.f"
grep -q "^$work/unmended/band_supervisor.sv\$" "$work/unmended.f" || fail "the unmended supervisor is not in the list"
{ echo "-f tb/kit_models.f"; echo "$incdirs"; echo "$defines"
  printf '%s\n' "${rtl[@]}" "${tb[@]}"; } > "$work/rtl.f"
if [[ -n $netlist ]]; then
  { echo "-f tb/kit_models.f"; echo "$incdirs"; echo "$defines +define+AFC_NETLIST"
    echo "$netlist"; printf '%s\n' "${tb[@]}"; } > "$work/netlist.f"
fi

# Run one design; returns 0 when the run passes with every late change seen
run_one() {
  local design=$1
  local log=$work/$design.log
  $SIM_BENCH afc_core_reset_gain_tb -f "$work/$design.f" +test=core_reset_gain +gain_min_max=1 \
      > "$log" 2>&1
  local status=$?
  local late
  late=$(sed -n 's/^LATE band \([01]\): \([0-9]*\) settings changes taken one band edge late.*/\1 \2/p' "$log")
  if [[ $(wc -l <<< "$late") -ne 2 ]] || awk '$2 == 0 { bad = 1 } END { exit !bad }' <<< "$late"; then
    echo "reset_gain: $design: no late changes reported for both bands (log $log)"
    return 2
  fi
  grep -E '^(LATE|SUMMARY) band' "$log" | sed "s/^/reset_gain: $design: /"
  if [[ $status -eq 0 ]] && tail -n 1 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "reset_gain: $design: pass"
    return 0
  fi
  echo "reset_gain: $design: fails (status $status, log $log)"
  grep -m 2 'BENCH FAIL' "$log"
  return 1
}

# The unmended supervisor must fail on the code from before the reset
run_one unmended
result=$?
[[ $result -eq 2 ]] && fail "the unmended run did not delay the synchronizers"
[[ $result -eq 0 ]] && fail "the run passes release 1.6's supervisor, so it cannot show the race"
grep -q 'BENCH FAIL.*unmuted at the held code' "$work/unmended.log" || fail "the unmended run fails, but not on the held code"

status=0
run_one rtl || status=1
if [[ -n $netlist ]]; then
  run_one netlist || status=1
fi
[[ $status -eq 0 ]] || fail "a run with the late synchronizer fails"
echo "reset_gain: PASS"
