#!/bin/sh
# Build a testbench with Verilator and run its cases
#
# Usage: tb/run_bench.sh top|cluster|cluster-lanes2|cluster-lanes3|cluster-lanes4 [plusargs set ...]
# With no plusargs sets, every run of that bench is made. Run from the project root.
# cluster-lanesN builds a copy of the cluster bench with LANES overridden, outside the sign-off.
# RTL_DIR takes the design's rtl/ files from another folder, and BUILD_DIR moves the build.

set -e

bench=${1:?usage: tb/run_bench.sh top|cluster [plusargs ...]}
shift

case "$bench" in
  top)
    top=spadefish_corr_tb
    design=design.json
    runs="+test=workload|+test=reset +seed=1|+test=reset +seed=2|+test=reset +seed=3|+test=reset +seed=4|+test=link|+test=race +seed=1|+test=race +seed=2|+test=corners|+test=crossing +clk_ns=6|+test=resets|+test=reserved"
    ;;
  cluster|cluster-lanes[234])
    top=corr_cluster_tb
    design=designs/corr_cluster.json
    runs="+test=basic|+test=races|+test=swap|+test=restart|+test=overflow|+test=credits|+test=start|+test=handover|+test=ahead|+test=schedule|+test=epoch|+test=reserved"
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

build=${BUILD_DIR:-build/tb/$bench}
mkdir -p "$build"
files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))")
if [ -n "$RTL_DIR" ]; then
  files=$(echo "$files" | sed "s#\(^\| \)rtl/#\1$RTL_DIR/#g")
fi
bench_file=tb/$top.sv
case "$bench" in
  cluster-lanes*)
    lanes=${bench#cluster-lanes}
    bench_file=$build/$top.sv
    sed "s/^  corr_cluster dut (/  corr_cluster #(.LANES($lanes)) dut (/" tb/$top.sv > "$bench_file"
    grep -q "LANES($lanes)" "$bench_file" || { echo "could not override LANES" >&2; exit 1; }
    ;;
esac

# Build
echo "building $top"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
  -Itb -Mdir "$build/obj" -o "$top" \
  sim/fakeram7_128x64.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v $files "$bench_file" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run each case
if [ $# -gt 0 ]; then
  runs=$(printf '%s|' "$@")
fi
status=0
total_start=$(date +%s.%N)
IFS='|'
for plusargs in $runs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,/' '___').log"
  start=$(date +%s.%N)
  unset IFS
  # shellcheck disable=SC2086
  "$build/obj/$top" $plusargs +period_ns=0.9259 > "$log" 2>&1 || true
  IFS='|'
  elapsed=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1)
  [ -n "$result" ] || result="NO VERDICT"
  printf '%-28s %-11s %6.1f s  %s\n' "$name" "$result" "$elapsed" "$(grep -m1 'FIGURE slot_rate' "$log" || true)"
  [ "$result" = "BENCH PASS" ] || status=1
done
unset IFS
echo "total $(echo "$(date +%s.%N) - $total_start" | bc) s"
exit $status
