#!/usr/bin/env bash
# Unknown control outputs after reset, on the RTL or a netlist

set -uo pipefail

fail() {
  echo "xcheck: FAIL: $*"
  exit 1
}

target=${1:-}
design=${2:-design.json}
[[ -n $target ]] || fail "usage: xcheck.sh rtl [DESIGN] | NETLIST"
[[ $target == rtl ]] || target=$(realpath -m "$target")
cd "$(dirname "$0")/.." || fail "no project folder"
checks=${CHECKS_DIR:-build/checks}
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"

# List the sources: the RTL from design.json, or the netlist
if [[ $target == rtl ]]; then
  work=$checks/xcheck/rtl
  simulate=${SIM_RTL:-}
  [[ -n $simulate ]] || fail "SIM_RTL is not set (tools/checks.mk gives the simulator)"
  sources=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
for folder in design["inc"]:
    print("+incdir+" + folder)
for name in design["files"]:
    print(name)
' "$design") || fail "cannot read $design"
  for name in $sources; do
    [[ $name == +incdir+* || -r $name ]] || fail "cannot read $name"
  done
else
  work=$checks/xcheck/netlist
  simulate=${SIM_GATES:-}
  [[ -n $simulate ]] || fail "SIM_GATES is not set (tools/checks.mk gives the simulator)"
  [[ -r $target ]] || fail "cannot read netlist $target"
  sources=$target
fi
if [[ $target == rtl ]]; then
  echo "xcheck: sources from $design"
else
  echo "xcheck: sources from $target"
fi

# Simulate from unknown state in four states
mkdir -p "$work"
printf '%s\n' "-f tb/kit_models.f" $sources tb/xcheck_tb.sv > "$work/files.f"
$simulate xcheck_tb -f "$work/files.f" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}

[[ $status -eq 0 ]] || fail "the simulation ended with status $status (log $work/sim.log)"
grep -q '^XCHECK PASS' "$work/sim.log" || fail "the simulation printed no XCHECK PASS (log $work/sim.log)"
echo "xcheck: PASS"
