#!/usr/bin/env bash
# Update engine unit test
set -u
cd "$(dirname "$0")/../../.."

build=build/unit/engine
vectors=$build/vectors
count=${RECORDS:-4000}
seed=${SEED:-1}
mkdir -p "$build"

fail() {
  echo "engine: $1"
  echo "FAIL"
  exit 1
}

for tool in python3 verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# Generate the records and the expected updates
echo "engine: generating $count records, seed $seed"
python3 tests/unit/engine/golden.py --seed "$seed" --count "$count" --out "$vectors" || fail "golden failed"
records=$(( $(wc -l < "$vectors/expected.hex") ))
[ "$records" -gt 0 ] || fail "no expected updates"

# Build the testbench
echo "engine: building with Verilator"
rtl="rtl/corr_update_engine.v rtl/corr_divider.v rtl/corr_magnitude.v rtl/corr_loop_filter.v rtl/corr_update_queue.v"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb \
  -Mdir "$build/obj" -o engine_tb $rtl tests/unit/engine/engine_tb.sv > "$build/verilator.log" 2>&1 \
  || { tail -20 "$build/verilator.log"; fail "Verilator build failed"; }

# Run each traffic pattern
status=0
for run in "back_to_back always" "back_to_back random" "back_to_back long" "record_gaps random" "inner_gaps random" \
    "inner_gaps long" "inner_gaps always"; do
  set -- $run
  log=$build/run_$1_$2.log
  echo "engine: run traffic=$1 ready=$2"
  timeout 300 "$build/obj/engine_tb" +vectors="$vectors" +records="$records" +traffic="$1" +ready="$2" \
    +seed="$seed" > "$log" 2>&1
  grep -E "^engine_tb: (latency|[0-9]+ of|ERROR)" "$log" | sed 's/^/  /'
  if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "engine: traffic=$1 ready=$2 passed"
  else
    grep -E "BENCH|watchdog" "$log" | sed "s/^/  /"
    echo "engine: traffic=$1 ready=$2 failed"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
