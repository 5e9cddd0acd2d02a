#!/bin/bash
# Four-state reset check in Icarus
#
# Seen to fail: RTL_DIR=build/checks/reset_x_bad (a copy of rtl/ without the
# reset of records in corr_nav_tx.v) gives X on nav_tx_valid and nav_tx_last
# once the link is up.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/reset_x
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"

fail() {
  echo "FAIL check-reset-x: $1"
  exit 1
}

# Find the tools and sources
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
models="sim/fakeram7_128x64.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v"
for file in $models tests/checks/reset_x_tb.v; do
  [ -f "$file" ] || fail "$file missing"
done
sources=$(ls "$rtl_dir"/*.v 2> /dev/null) || fail "no RTL in $rtl_dir"

# Compile the whole bank
echo "compiling reset_x_tb from $rtl_dir"
rm -f "$out/reset_x_tb.vvp"
iverilog -g2012 -s reset_x_tb -o "$out/reset_x_tb.vvp" $models $sources tests/checks/reset_x_tb.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "compile failed, see $out/compile.log"; }

# Simulate and time the run
echo "simulating"
start=$(date +%s)
timeout 1200 vvp -n "$out/reset_x_tb.vvp" 2>&1 | tee "$out/run.log" | grep -v -E '\$finish called|^(PASS|FAIL) check-reset-x'
status=${PIPESTATUS[0]}
seconds=$(($(date +%s) - start))
echo "Icarus run took $seconds s"
[ "$status" -eq 124 ] && fail "simulation timed out after 1200 s"
[ "$status" -eq 0 ] || fail "simulation exited with $status, see $out/run.log"
verdict=$(grep -E '^(PASS|FAIL) check-reset-x' "$out/run.log" | tail -n 1)
[ -n "$verdict" ] || fail "simulation ended without a verdict, see $out/run.log"
echo "$verdict, Icarus $seconds s"
case "$verdict" in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
