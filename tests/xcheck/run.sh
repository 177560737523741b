#!/usr/bin/env bash
# Four-state reset check of the top level under Icarus.
# Usage: tests/xcheck/run.sh [RTL_PATCH]   (a patch is applied to a copy of rtl/ in the work folder)
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
patch_file=${1:-}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
mkdir -p "$work" || fail "cannot create $work"

# sources in the design file's order
rtl_root=$root
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
  rtl_root=$work/patched
  rm -rf "$rtl_root"
  mkdir -p "$rtl_root"
  cp -r "$root/rtl" "$rtl_root/" || fail "cannot copy rtl/"
  (cd "$rtl_root" && patch -p1 --batch --quiet < "$patch_file") || fail "$patch_file does not apply"
fi
files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/designs/oxpecker_lfa.json") || fail "cannot read designs/oxpecker_lfa.json"
sources=()
for file in $files; do
  sources+=("$rtl_root/$file")
done
sources+=("$rtl_root/rtl/models/fakeram7_64x256.sv" "$root/tests/xcheck/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/xcheck/oxpecker_lfa_xcheck_tb.sv")

# compile
# Icarus 12 cannot evaluate the constant functions in lfa_xxhash, so version 13 or later is needed.
iverilog -V 2>&1 | head -n 1
# Icarus reports each always_comb that reads a constant part select as sensitive to the whole vector.
# That only costs speed, so those lines are not printed.
timeout 900 iverilog -g2012 -o "$work/xcheck.vvp" -s oxpecker_lfa_xcheck_tb "${sources[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$work/compile.log"
[ $status -eq 0 ] || fail "iverilog exited with $status (see $work/compile.log)"

# simulate
# Both resets from time zero, then pclk 200 ns late, so that the core runs before the APB side is reset.
failed=0
for start in 0 200; do
  log=$work/sim_pclk_$start.log
  echo "xcheck: pclk starts $start ns late"
  timeout 1800 vvp -n "$work/xcheck.vvp" +pclk_start_ns=$start > "$log" 2>&1
  status=$?
  cat "$log"
  [ $status -eq 0 ] || fail "vvp exited with $status (pclk $start ns late)"
  verdict=$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -n 1)
  [ -n "$verdict" ] || fail "the testbench printed no verdict (pclk $start ns late)"
  [ "$verdict" = "XCHECK PASS" ] || failed=1
done
exit $failed
