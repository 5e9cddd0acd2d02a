#!/bin/bash
# Update latency check
#
# Seen to fail: LATENCY_LIMIT=25 fails on the measured figure, and
# RTL_DIR=build/checks/latency_bad (a copy of rtl/ with the update queue's push
# tied to 1'b0 in corr_update_engine.v) fails with no update written.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/latency
rtl_dir=${RTL_DIR:-rtl}
limit=${LATENCY_LIMIT:-48}
mkdir -p "$out"

fail() {
  echo "FAIL check-latency: $1"
  exit 1
}

# Allow a tighter limit only
[[ $limit =~ ^[0-9]+$ ]] && [ "$limit" -le 48 ] || fail "LATENCY_LIMIT '$limit' is not a cycle count of at most 48"

# Find the tools and sources
command -v verilator > /dev/null || fail "verilator not found"
models="sim/fakeram7_128x64.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v"
for file in $models tests/latency/latency_tb.sv; do
  [ -f "$file" ] || fail "$file missing"
done
sources=$(ls "$rtl_dir"/*.v 2> /dev/null) || fail "no RTL in $rtl_dir"

# Build the testbench
echo "building latency_tb from $rtl_dir"
rm -rf "$out/obj"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb \
  -Mdir "$out/obj" -o latency_tb $models $sources tests/latency/latency_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# Run it and keep its verdict
echo "simulating"
timeout 600 "$out/obj/latency_tb" +verilator+quiet +limit="$limit" 2>&1 | tee "$out/run.log" | grep -v '^- .*\$finish$'
status=${PIPESTATUS[0]}
verdict=$(grep -E '^(PASS|FAIL) check-latency' "$out/run.log" | tail -n 1)
[ "$status" -eq 124 ] && fail "simulation timed out after 600 s"
[ -n "$verdict" ] || fail "simulation ended without a verdict (exit $status), see $out/run.log"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/run.log"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
