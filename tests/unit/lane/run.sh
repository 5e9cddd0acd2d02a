#!/bin/bash
# Lane unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out_dir=$root/build/unit/lane
seeds=${SEEDS:-"1 2 3"}
visits=${VISITS:-300}
mkdir -p "$out_dir"
cd "$root"

result() {
  echo "LANE UNIT TEST $1"
  exit "$2"
}

# Build the testbench
echo "building lane testbench"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module lane_tb -Mdir "$out_dir/obj" \
    -o lane_tb rtl/corr_lane*.v tests/unit/lane/lane_tb.sv > "$out_dir/build.log" 2>&1; then
  tail -20 "$out_dir/build.log"
  result FAIL 1
fi

# Run each seed against its own vectors
failed=0
for seed in $seeds; do
  vectors=$out_dir/vectors_$seed
  echo "seed $seed: writing vectors"
  if ! python3 tests/unit/lane/gen_vectors.py --seed "$seed" --visits "$visits" --out "$vectors"; then
    result FAIL 1
  fi
  echo "seed $seed: simulating"
  log=$out_dir/run_$seed.log
  timeout 600 "$out_dir/obj/lane_tb" +vectors="$vectors" +seed="$seed" > "$log" 2>&1
  grep -E "^(ERROR|visit|LANE)|visits,|full grant" "$log" | head -40
  if [ "$(tail -n 20 "$log" | grep -c '^LANE TEST PASS')" -ne 1 ]; then
    echo "seed $seed: failed, see $log"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  result FAIL 1
fi
result PASS 0
