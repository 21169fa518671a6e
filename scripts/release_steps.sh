#!/usr/bin/env bash
# Source trees from release 1.1 to release 1.2, one step a folder

set -uo pipefail

fail() {
  echo "release_steps: FAIL: $*"
  exit 1
}

base=${1:-}
out=${2:-}
[[ -n $base && -n $out ]] || fail "usage: release_steps.sh COMMIT FOLDER"
out=$(realpath -m "$out")
cd "$(dirname "$0")/.." || fail "no project folder"

# Take the old release from the history, which a tarball does not carry
git rev-parse --git-dir > /dev/null 2>&1 \
  || fail "this checkout has no git history, so release $base cannot be read"
git cat-file -e "$base^{commit}" 2> /dev/null \
  || fail "commit $base is not in this checkout's history (a shallow clone lacks it)"

# Unpack its RTL, constraints and design file as step 00
rm -rf "$out" && mkdir -p "$out/00_base"
git archive "$base" rtl constraints design.json | tar -x -C "$out/00_base" \
  || fail "cannot unpack the sources of $base"
echo "release_steps: 00_base from $base"

# Apply each step's patch to a copy of the step before it
previous=00_base
for patch in scripts/release_steps/[0-9][0-9]_*.patch; do
  step=$(basename "$patch" .patch)
  cp -r "$out/$previous" "$out/$step"
  patch -d "$out/$step" -p1 --batch --forward --no-backup-if-mismatch -s < "$patch" \
    || fail "$patch does not apply to $previous"
  echo "release_steps: $step ($(head -1 "$patch"))"
  previous=$step
done

# Check that the last step names every source file of this checkout
for name in $(python3 scripts/design_field.py design.json files); do
  [[ -r $out/$previous/$name ]] || fail "$name of this checkout is missing from step $previous"
done
echo "release_steps: $previous is the last step"
