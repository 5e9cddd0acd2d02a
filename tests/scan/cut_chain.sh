#!/usr/bin/env bash
# Scan shift simulation on a cut chain, which must fail

set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

[ $# -ge 5 ] || fail "usage: $0 LEVEL NETLIST CHAIN_REPORT CHAIN POSITION [CLUSTER_NETLIST CLUSTER_CHAIN_REPORT]"
level=$1
netlist=$2
report=$3
chain=$4
position=$5
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/scan/sim/${level}_cut
order=$(dirname "$report")/scan_order.txt
mkdir -p "$work"

# Find the flop at that place in the chain
flop=$(awk -v chain="$chain" -v position="$position" '$1 == chain && $2 == position { print $3 }' "$order")
[ -n "$flop" ] || fail "$order has no flop $position on chain $chain"

# Copy the netlist with that flop's scan input tied low
awk -v flop="$flop" '
  index($0, " \\" flop " ") || index($0, " " flop " (") { inside = 1 }
  inside && sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)") { cut++ }
  inside && /\);$/ { inside = 0 }
  { print }
  END { if (cut != 1) { print "FAIL cut " cut " scan inputs for " flop > "/dev/stderr"; exit 1 } }
' "$netlist" > "$work/cut.v" || fail "could not cut the scan input of $flop"
echo "cut: scan input of $flop, flop $position of chain $chain, tied low in $work/cut.v"

# The simulation must fail on that chain alone
SCAN_SIM_DIR=$work/sim "$repo/scripts/scan_shift_sim.sh" "$level" "$work/cut.v" "$report" "${@:6}" > "$work/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain|^shift:' "$work/sim.log"
[ $status -ne 0 ] || fail "the simulation passed the cut chain"
chains=$(grep -c '^\(PASS\|FAIL\) chain' "$work/sim.log")
grep -q "^FAIL chain $chain:" "$work/sim.log" || fail "the simulation did not report chain $chain"
grep -q "^shift: $((chains - 1)) passed, 1 failed$" "$work/sim.log" || fail "the simulation failed other chains too"
echo "PASS the cut chain $chain fails the scan shift simulation"
