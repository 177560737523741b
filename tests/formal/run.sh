#!/usr/bin/env bash
# Runs one proof or cover run of tests/formal and prints FORMAL PASS or FORMAL FAIL.
# Usage: tests/formal/run.sh PROOF [PATCH]   (a patch is applied to the copy of tests/formal)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
proof=${1:?usage: tests/formal/run.sh PROOF [PATCH]}
patch_file=${2:-}
work=${FORMAL_DIR:-$root/build/formal}/$proof

fail() {
  echo "FORMAL FAIL $proof: $*"
  exit 1
}

for tool in sby yosys yices-smt2 python3; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -f "$root/tests/formal/$proof.sby" ] || fail "no tests/formal/$proof.sby"

# sources, the mutated copy and the proof files side by side
rm -rf "$work"
mkdir -p "$work/src" || fail "cannot create $work"
cp "$root"/tests/formal/* "$work/src/" || fail "cannot copy tests/formal"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
  (cd "$work/src" && patch -p3 --batch --quiet < "$patch_file") || fail "$patch_file does not apply"
fi
cp "$root"/rtl/*.sv "$work/src/" || fail "cannot copy the RTL"
python3 "$work/src/mutants.py" "$proof" "$root" "$work/src" || fail "no mutated copy"

# proof
(cd "$work/src" && timeout 1800 sby -f -d "$work/sby" "$proof.sby" > "$work/sby.log" 2>&1)
grep -E 'summary|DONE' "$work/sby.log"
grep -q 'DONE (PASS' "$work/sby.log" || fail "see $work/sby.log"
echo "FORMAL PASS $proof"
