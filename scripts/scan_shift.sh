#!/usr/bin/env bash
# Scan shift through every chain

set -uo pipefail

fail() {
  echo "scan_shift: FAIL: $*"
  exit 1
}

netlist=$(realpath -m "${1:-build/afc/final/afc_top.v}")
chain_file=$(realpath -m "${2:-build/afc/place/scan_chains.txt}")
cd "$(dirname "$0")/.." || fail "no project folder"
work=${CHECKS_DIR:-build/checks}/scan_shift

# Check the inputs
[[ -n ${SIM_GATES:-} ]] || fail "SIM_GATES is not set (tools/checks.mk gives the simulator)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -r $netlist ]] || fail "cannot read netlist $netlist"
[[ -r $chain_file ]] || fail "cannot read chain file $chain_file"

# Count the flops of each chain; the flow lists one flop a line as CHAIN GROUP INSTANCE
declare -A length=([0]=0 [1]=0 [2]=0 [3]=0 [4]=0 [5]=0 [6]=0 [7]=0)
while read -r chain group instance _; do
  [[ -z $chain || $chain == \#* ]] && continue
  [[ $chain =~ ^[0-7]$ && -n $instance ]] || fail "bad line in $chain_file: $chain $group $instance"
  length[$chain]=$(( ${length[$chain]} + 1 ))
done < "$chain_file"
plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
  (( ${length[$chain]} > 0 )) || fail "chain $chain is missing from $chain_file"
  plusargs+=("+chain$chain=${length[$chain]}")
done
echo "scan_shift: netlist $netlist"
echo "scan_shift: chain lengths ${plusargs[*]}"

# Simulate the netlist in shift mode
mkdir -p "$work"
printf '%s\n' "-f tb/kit_models.f" "$netlist" tb/scan_shift_tb.sv > "$work/files.f"
$SIM_GATES scan_shift_tb -f "$work/files.f" "${plusargs[@]}" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}

[[ $status -eq 0 ]] || fail "the simulation ended with status $status (log $work/sim.log)"
grep -q '^SCAN PASS' "$work/sim.log" || fail "the simulation printed no SCAN PASS (log $work/sim.log)"
echo "scan_shift: PASS"
