#!/usr/bin/env bash
# Source trees of an older release, this checkout and its revision

set -uo pipefail

fail() {
  echo "release_steps: FAIL: $*"
  exit 1
}

base=${1:-}
revision=${2:-}
out=${3:-}
[[ -n $base && -n $revision && -n $out ]] || fail "usage: release_steps.sh COMMIT PATCH FOLDER"
revision=$(realpath -m "$revision")
out=$(realpath -m "$out")
cd "$(dirname "$0")/.." || fail "no project folder"
[[ -r $revision ]] || fail "no revision patch $revision"

# Take the old release from the history, which a tarball does not carry
git rev-parse --git-dir > /dev/null 2>&1 \
  || fail "this checkout has no git history, so release $base cannot be read"
git cat-file -e "$base^{commit}" 2> /dev/null \
  || fail "commit $base is not in this checkout's history (a shallow clone lacks it)"

# Unpack its sources and apply its own RTL patch, if it had one, as step 00
rm -rf "$out" && mkdir -p "$out/00_base"
git archive "$base" rtl constraints design.json | tar -x -C "$out/00_base" \
  || fail "cannot unpack the sources of $base"
if git cat-file -e "$base:eco/rtl.patch" 2> /dev/null; then
  git show "$base:eco/rtl.patch" | patch -d "$out/00_base" -p1 --batch --forward --no-backup-if-mismatch -s \
    || fail "the RTL patch of $base does not apply to its own RTL"
  echo "release_steps: 00_base from $base with its eco/rtl.patch"
else
  echo "release_steps: 00_base from $base"
fi

# Copy this checkout's sources as step 01
mkdir -p "$out/01_checkout"
cp -r rtl constraints design.json "$out/01_checkout/" || fail "cannot copy the sources of this checkout"
echo "release_steps: 01_checkout from this checkout"

# Apply the revision's patch to a copy of step 01 as step 02
cp -r "$out/01_checkout" "$out/02_revision"
patch -d "$out/02_revision" -p1 --batch --forward --no-backup-if-mismatch -s < "$revision" \
  || fail "$revision does not apply to this checkout"
echo "release_steps: 02_revision from $revision"

# Check that every step holds each source file that its design file names
for step in 00_base 01_checkout 02_revision; do
  for name in $(python3 scripts/design_field.py "$out/$step/design.json" files); do
    [[ -r $out/$step/$name ]] || fail "$name is missing from step $step"
  done
done
echo "release_steps: 3 steps in $out"
