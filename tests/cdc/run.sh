#!/usr/bin/env bash
# Unit testbenches of the status and configuration crossings under Verilator.
# Usage: tests/cdc/run.sh [--status FILE] [--config FILE] [--only status|config] [--work DIR] [-- PLUSARGS]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/cdc_bench
status_rtl=$root/rtl/lfa_status_cdc.sv
config_rtl=$root/rtl/lfa_cfg_cdc.sv
only=""
plusargs=()

fail() {
  echo "CDC BENCH FAIL: $*"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --status) status_rtl=${2:?}; shift 2 ;;
    --config) config_rtl=${2:?}; shift 2 ;;
    --only) only=${2:?}; shift 2 ;;
    --work) work=${2:?}; shift 2 ;;
    --) shift; plusargs=("$@"); break ;;
    *) fail "unknown argument $1" ;;
  esac
done

for tool in verilator make c++ timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$status_rtl" "$config_rtl"; do
  [ -f "$file" ] || fail "no $file"
done
mkdir -p "$work" || fail "cannot create $work"
verilator --version

# one bench: build, run and read its verdict
status=0
run_bench() {
  local name=$1 top=$2 verdict_pass=$3
  shift 3
  local dir=$work/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "$name: $*"
  if ! timeout 600 verilator --binary --timing -j 1 -Wno-fatal --top-module "$top" -Mdir "$dir/obj" -o bench "$@" \
      > "$dir/build.log" 2>&1; then
    grep -E '%Error' "$dir/build.log" | head -n 20
    echo "CDC BENCH FAIL $name: verilator did not build the bench (see $dir/build.log)"
    status=1
    return
  fi
  local start=$SECONDS
  # A failing bench ends with $fatal, which Verilator turns into an abort. The shell's own report of the
  # abort is dropped, and the exit code and the verdict line are judged instead.
  local code
  { timeout 900 "$dir/obj/bench" "${plusargs[@]}" > "$dir/sim.log" 2>&1; code=$?; } 2> /dev/null
  grep -v -E '^(%Error: .*Verilog \$stop|Aborting\.\.\.)$' "$dir/sim.log"
  echo "$name: simulation took $((SECONDS - start)) s, exit code $code"
  if [ $code -ne 0 ] || ! grep -q -x "$verdict_pass" "$dir/sim.log"; then
    echo "CDC BENCH FAIL $name"
    status=1
  fi
}

case $only in
  ""|status|config) ;;
  *) fail "--only takes status or config" ;;
esac
if [ "$only" != config ]; then
  run_bench status lfa_status_cdc_tb "STATUS CDC PASS" \
    "$root/rtl/lfa_pkg.sv" "$root/rtl/lfa_sync.sv" "$status_rtl" "$root/tb/lfa_status_cdc_tb.sv"
fi
if [ "$only" != status ]; then
  run_bench config lfa_cfg_cdc_tb "CONFIG CDC PASS" \
    "$root/rtl/lfa_sync.sv" "$config_rtl" "$root/tb/lfa_cfg_cdc_tb.sv"
fi

[ $status -eq 0 ] || exit 1
echo "CDC BENCH PASS"
