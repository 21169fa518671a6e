#!/usr/bin/env bash
# Mutants of scripts/bench_mutants.toml against their benches

set -uo pipefail

fail() {
  echo "bench_mutant: FAIL: $*"
  exit 1
}

usage="usage: bench_mutant.sh [--work FOLDER] [--table FILE] MUTANT..."
work=build/checks/bench_mutant
table=scripts/bench_mutants.toml
while [[ $# -gt 0 ]]; do
  case $1 in
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --table) table=$2; shift 2 ;;
    -*) fail "$usage" ;;
    *) break ;;
  esac
done
mutants=("$@")
[[ ${#mutants[@]} -gt 0 ]] || fail "$usage"
cd "$(dirname "$0")/.." || fail "no project folder"

# Check the inputs
[[ -n ${SIM_BENCH:-} ]] || fail "SIM_BENCH is not set (tools/checks.mk gives the simulator)"
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
[[ -r $table ]] || fail "cannot read $table"
mkdir -p "$work" || fail "cannot make $work"

# Write each mutant's source, its bench's source lists and its runs
for mutant in "${mutants[@]}"; do
  python3 - "$table" "$mutant" "$work/$mutant" <<'PY' || fail "cannot build mutant $mutant"
import json, os, sys, tomllib
table, name, folder = sys.argv[1:]
entries = [m for m in tomllib.load(open(table, "rb")).get("mutant", []) if m.get("name") == name]
if len(entries) != 1:
    sys.exit(f"{table} holds {len(entries)} mutants named {name}")
m = entries[0]
for key in ("what", "bench", "file", "old", "new"):
    if not m.get(key):
        sys.exit(f"mutant {name} has no {key}")
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/afc.toml", "rb"))
benches = [b for b in config.get("extra_bench", []) if b["top"] == m["bench"]]
if len(benches) != 1:
    sys.exit(f"signoff/afc.toml holds {len(benches)} extra benches named {m['bench']}")
bench = benches[0]
known = [word.split("=", 1)[1] for word in bench["plusargs"]]
runs = m.get("runs", known)
if not runs or any(run not in known for run in runs):
    sys.exit(f"mutant {name}: runs {runs} are not runs of {m['bench']} ({known})")
if m["file"] not in design["files"]:
    sys.exit(f"mutant {name}: {m['file']} is not a file of the design")
text = open(m["file"]).read()
if text.count(m["old"]) != 1:
    sys.exit(f"mutant {name}: the text '{m['old']}' stands {text.count(m['old'])} times in {m['file']}")
os.makedirs(folder, exist_ok=True)
source = os.path.join(folder, os.path.basename(m["file"]))
open(source, "w").write(text.replace(m["old"], m["new"]))
head = ["-f tb/kit_models.f"] + ["+incdir+" + f for f in bench.get("inc", [])]
files = design["files"] + bench["files"]
with open(os.path.join(folder, "good.f"), "w") as out:
    out.write("\n".join(head + files) + "\n")
with open(os.path.join(folder, "mutant.f"), "w") as out:
    out.write("\n".join(head + [source if f == m["file"] else f for f in files]) + "\n")
with open(os.path.join(folder, "setup"), "w") as out:
    out.write(f"bench={m['bench']}\nruns=({' '.join(runs)})\nwhat='{m['what']}'\n")
PY
done

# Run a bench; returns 0 when the run passes
run_one() {
  local mutant=$1 design=$2 run=$3 bench=$4
  local log=$work/$mutant/$design.$run.log
  $SIM_BENCH "$bench" -f "$work/$mutant/$design.f" "+test=$run" > "$log" 2>&1
  local status=$?
  if [[ $status -eq 0 ]] && tail -n 1 "$log" | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "bench_mutant: $mutant: $design $run: pass"
    return 0
  fi
  echo "bench_mutant: $mutant: $design $run: fails (status $status, log $log)"
  grep -m 2 'BENCH FAIL' "$log"
  return 1
}

# The design passes every run, and each mutant fails at least one
status=0
declare -A good_done
for mutant in "${mutants[@]}"; do
  # shellcheck source=/dev/null
  source "$work/$mutant/setup"
  echo "bench_mutant: $mutant: $what"
  for run in "${runs[@]}"; do
    if [[ -z ${good_done[$bench.$run]:-} ]]; then
      run_one "$mutant" good "$run" "$bench" || { status=1; echo "bench_mutant: the design fails $bench run $run"; }
      good_done[$bench.$run]=1
    fi
  done
  caught=0
  for run in "${runs[@]}"; do
    run_one "$mutant" mutant "$run" "$bench" || caught=$(( caught + 1 ))
  done
  if (( caught > 0 )); then
    echo "bench_mutant: $mutant: caught (fails $caught of ${#runs[@]} runs)"
  else
    echo "bench_mutant: $mutant: survives all ${#runs[@]} runs"
    status=1
  fi
done
[[ $status -eq 0 ]] || fail "see the lines above"
echo "bench_mutant: PASS (${#mutants[@]} mutants caught)"
