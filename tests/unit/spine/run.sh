#!/bin/sh
# Spine unit tests

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/spine
out=$root/build/unit/spine
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
status=0

cd "$root" || exit 1
mkdir -p "$out" || exit 1

spine_rtl="
  rtl/corr_sync2.v
  rtl/corr_reset_ctrl.v
  rtl/corr_smp_packer.v
  rtl/corr_smp_capture.v
  rtl/corr_smp_crossing.v
  rtl/corr_spine_west.v
  rtl/corr_spine_dump_input.v
  rtl/corr_dump_merge.v
  rtl/corr_spine_column.v
  rtl/corr_nav_link.v
  rtl/corr_nav_rx.v
  rtl/corr_cfg_parser.v
  rtl/corr_write_arbiter.v
  rtl/corr_nav_tx.v
  rtl/corr_spine_east.v
  rtl/spadefish_corr.v"
standins="$here/spine_tb_pkg.sv $here/corr_cluster_standin.sv $here/corr_update_engine_standin.sv"

if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "FAIL"
  exit 1
fi

# Lint the spine with Verilator's default warnings
echo "lint: spine RTL"
if ! verilator --lint-only --top-module spadefish_corr $spine_rtl $standins >"$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "lint: failed"
  status=1
elif grep -q "%Warning" "$out/lint.log"; then
  cat "$out/lint.log"
  echo "lint: warnings"
  status=1
else
  echo "lint: clean"
fi

# Build the testbench with the stand-ins for corr_cluster and
# corr_update_engine from this folder. Loop unrolling is off to keep the
# bench's C++ small.
echo "build: spine_tb"
if ! verilator --binary --timing -j 4 --unroll-count 1 --timescale 1ps/1ps \
    -Wno-INITIALDLY -Wno-ZERODLY --top-module spine_tb -Mdir "$out/obj" -o spine_sim \
    $here/spine_tb_pkg.sv $spine_rtl $here/corr_cluster_standin.sv \
    $here/corr_update_engine_standin.sv $here/spine_tb.sv >"$out/build.log" 2>&1; then
  tail -40 "$out/build.log"
  echo "build: failed"
  echo "FAIL"
  exit 1
fi

# Run each seed
for seed in $seeds; do
  log=$out/seed$seed.log
  timeout 300 "$out/obj/spine_sim" +seed=$seed >"$log" 2>&1
  if [ "$seed" = "${seeds%% *}" ]; then
    grep -E "^(spine|test |  )" "$log"
  fi
  grep -E "^ERROR" "$log" | head -20
  last=$(grep -E "^SPINE (PASS|FAIL)" "$log" | tail -1)
  if [ -n "$last" ] && [ "${last#SPINE PASS}" != "$last" ] && ! grep -q "^ERROR" "$log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: fail ($last)"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
