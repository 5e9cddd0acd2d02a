#!/bin/bash
# Code NCO single-cycle check
#
# Seen to fail: RTL_DIR=build/checks/code_nco_bad (a copy of rtl/corr_lane*.v in
# which corr_lane_code.v registers chip_end <= phase_next[32] in every cycle, so
# the window moves one issued cycle late) stops on the window assertion.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/checks/code_nco
rtl_dir=${RTL_DIR:-rtl}
seeds=${SEEDS:-"1 2 3"}
visits=${VISITS:-300}
mkdir -p "$out"

fail() {
  echo "FAIL check-code-nco: $1"
  exit 1
}

# Find the tools and sources
command -v verilator > /dev/null || fail "verilator not found"
command -v python3 > /dev/null || fail "python3 not found"
for file in tests/unit/lane/lane_tb.sv tests/unit/lane/gen_vectors.py tests/checks/corr_lane_nco_check.sv; do
  [ -f "$file" ] || fail "$file missing"
done
sources=$(ls "$rtl_dir"/corr_lane*.v 2> /dev/null) || fail "no lane RTL in $rtl_dir"

# Build the lane unit testbench with the bound checker
echo "building lane_tb with the code NCO checker from $rtl_dir"
rm -rf "$out/obj"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module lane_tb \
  -Mdir "$out/obj" -o lane_tb $sources tests/unit/lane/lane_tb.sv tests/checks/corr_lane_nco_check.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; fail "build failed, see $out/build.log"; }

# Run each seed
issued_total=0
carries_total=0
for seed in $seeds; do
  vectors=$out/vectors_$seed
  log=$out/run_$seed.log
  echo "seed $seed: writing vectors"
  python3 tests/unit/lane/gen_vectors.py --seed "$seed" --visits "$visits" --out "$vectors" \
    || fail "seed $seed: vector generation failed"
  echo "seed $seed: simulating"
  timeout 300 "$out/obj/lane_tb" +vectors="$vectors" +seed="$seed" > "$log" 2>&1
  status=$?
  [ "$status" -eq 124 ] && fail "seed $seed: simulation timed out after 300 s"
  if grep -q 'code NCO:' "$log"; then
    grep -m 3 'code NCO:' "$log"
    fail "seed $seed: assertion failed, see $log"
  fi
  [ "$status" -eq 0 ] || fail "seed $seed: simulation exited with $status, see $log"
  grep -q '^LANE TEST PASS' "$log" || fail "seed $seed: the lane bench did not pass, see $log"
  summary=$(grep '^code NCO check' "$log")
  [[ $summary =~ :\ ([0-9]+)\ issued\ cycles,\ ([0-9]+)\ carries$ ]] \
    || fail "seed $seed: no checker summary, see $log"
  issued=${BASH_REMATCH[1]}
  carries=${BASH_REMATCH[2]}
  echo "seed $seed: $issued issued cycles checked, $carries with a carry"
  [ "$issued" -gt 0 ] && [ "$carries" -gt 0 ] || fail "seed $seed: the checker saw no issued cycle or no carry"
  issued_total=$((issued_total + issued))
  carries_total=$((carries_total + carries))
done

[ "$issued_total" -gt 0 ] || fail "no seed was run"
echo "PASS check-code-nco: $issued_total issued cycles advanced in one cycle, $carries_total window shifts on carry"
