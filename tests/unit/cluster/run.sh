#!/bin/bash
# Cluster unit tests: run.sh [standin|lane]

set -u
cd "$(dirname "$0")/../../.."

mode=${1:-standin}
build=build/unit/cluster
here=tests/unit/cluster
mkdir -p "$build"
export TMPDIR=/tmp

rtl="rtl/corr_cluster.v rtl/corr_sample_buffer.v rtl/corr_context_store.v rtl/corr_swap_unit.v
     rtl/corr_write_unit.v rtl/corr_dump_unit.v rtl/corr_sram_128x64.v rtl/corr_sram_256x64.v
     rtl/corr_clock_gate.v"
models="sim/fakeram7_128x64.v sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v"
flags="--binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique"

failed=0
passed=0

# build one testbench into its own folder
build_bench() {
  local name=$1
  shift
  echo "build $name"
  if ! verilator $flags -Mdir "$build/$name" -o "$name" "$@" > "$build/$name.build.log" 2>&1; then
    echo "  build failed, see $build/$name.build.log"
    tail -20 "$build/$name.build.log"
    failed=$((failed + 1))
    return 1
  fi
  return 0
}

# run one test and read its verdict from the last line
run_test() {
  local name=$1
  shift
  local log="$build/$name.$(echo "$*" | tr -d '+' | tr ' =' '_-').log"
  if [ ! -x "$build/$name/$name" ]; then
    echo "  $name $*: not built"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$build/$name/$name" +verilator+rand+reset+2 "$@" > "$log" 2>&1
  local verdict
  verdict=$(grep -E "^(PASS|FAIL)" "$log" | tail -1)
  if [ "$verdict" = "PASS" ]; then
    echo "  PASS $name $* ($(grep -E 'records checked|x ' "$log" | head -1 | sed 's/^ *//'))"
    passed=$((passed + 1))
  else
    echo "  FAIL $name $*, see $log"
    grep -E "ERROR|FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
}

# test the units with the lane stand-in, or the cluster with the lane RTL
if [ "$mode" = "standin" ]; then
  if build_bench tb_write_unit --top-module tb_write_unit rtl/corr_write_unit.v rtl/corr_clock_gate.v \
       sim/ICGx1_ASAP7_75t_R.v "$here/tb_write_unit.sv"; then
    for seed in 1 2 3; do
      run_test tb_write_unit +seed=$seed
    done
  fi

  for lanes in 3 2 4; do
    if build_bench tb_cluster_l$lanes --top-module tb_cluster -GLANES=$lanes $rtl $models \
         "$here/tb_pkg.sv" "$here/corr_lane_standin.sv" "$here/tb_cluster.sv"; then
      if [ "$lanes" = 3 ]; then
        tests="basic running_write discard restart credits overrun stop"
      else
        tests="basic running_write"
      fi
      for test in $tests; do
        for seed in 1 2; do
          run_test tb_cluster_l$lanes +test=$test +seed=$seed
        done
      done
      run_test tb_cluster_l$lanes +test=basic +seed=3 +stall=0
    fi
  done
elif [ "$mode" = "lane" ]; then
  lane_files=$(ls rtl/corr_lane.v rtl/corr_lane_*.v 2>/dev/null)
  if [ -z "$lane_files" ]; then
    echo "rtl/corr_lane.v is missing"
    failed=$((failed + 1))
  else
    for lanes in 3 2 4; do
      if build_bench tb_smoke_l$lanes --top-module tb_smoke -GLANES=$lanes $rtl $lane_files $models \
           "$here/tb_smoke.sv"; then
        run_test tb_smoke_l$lanes +seed=1
      fi
    done
  fi
else
  echo "unknown mode $mode"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
if [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]; then
  echo "PASS"
  exit 0
fi
echo "FAIL"
exit 1
