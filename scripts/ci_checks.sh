#!/usr/bin/env bash
# Checks run on every landing
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

ci_dir=build/ci
logs=$ci_dir/logs
rm -rf "$ci_dir"
mkdir -p "$logs"
started=$SECONDS

# Run one step, record its result and print a line for it
step() {
  local name=$1
  shift
  local begin=$SECONDS
  printf '[%4d s] start %s\n' $((SECONDS - started)) "$name"
  if "$@" > "$logs/$name.log" 2>&1; then
    echo pass > "$ci_dir/$name.result"
    printf '[%4d s] PASS  %s (%d s)\n' $((SECONDS - started)) "$name" $((SECONDS - begin))
    return 0
  fi
  echo fail > "$ci_dir/$name.result"
  printf '[%4d s] FAIL  %s (%d s), last lines of %s:\n' $((SECONDS - started)) "$name" $((SECONDS - begin)) "$logs/$name.log"
  grep -v 'Warning 1212\|STA-1212' "$logs/$name.log" | tail -n 15 | sed 's/^/    /'
  return 1
}

# Record a step that could not run
skipped() {
  echo fail > "$ci_dir/$1.result"
  printf '[%4d s] FAIL  %s: not run, %s\n' $((SECONDS - started)) "$1" "$2"
}

# Check that the machine's tools are there
tools() {
  local missing=0
  for tool in yosys openroad sta verilator signoff; do
    if ! command -v "$tool"; then
      echo "missing tool: $tool"
      missing=1
    fi
  done
  [ -d "$FLOW_HOME/platforms/asap7" ] || { echo "missing ASAP7 platform in $FLOW_HOME"; missing=1; }
  return $missing
}

# Tell whether a run's bench check passed
bench_passed() {
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' "$1" 2> /dev/null
}

# Function: sources, benches and mutants
function_checks() {
  step design-bench-cluster signoff run signoff/corr_cluster.toml --only lock,design,bench --out build/ci/corr_cluster
  if bench_passed build/ci/corr_cluster/report.json; then
    step mutants-cluster signoff run signoff/corr_cluster.toml --only mutants --out build/ci/corr_cluster-mutants &
  else
    skipped mutants-cluster "the cluster bench failed"
  fi
  step design-bench-top signoff run signoff/spadefish_corr.toml --only lock,design,bench --out build/ci/spadefish_corr
  wait
}

# Coverage of the RTL by every bench run, one level per step
coverage_checks() {
  step coverage-cluster signoff run signoff/corr_cluster.toml --only coverage --out build/ci/corr_cluster-coverage &
  step coverage-top signoff run signoff/spadefish_corr.toml --only coverage --out build/ci/spadefish_corr-coverage &
  wait
}

# Check the placed cluster's constraints in one mode, and its layout with the
# first
placed_check() {
  CHECK_LAYOUT=$([ "$1" = func ] && echo 1 || echo 0) CHECK_LEVEL=corr_cluster CHECK_MODE=$1 \
    CHECK_INPUT=build/corr_cluster/3_place.odb openroad -threads 4 -no_init -no_splash -exit flow/check_constraints.tcl
}

# Cluster: synthesis through placement, then its checks
cluster_flow() {
  step synth-cluster make synth-cluster || {
    for name in sdc-check-cluster place-cluster placed-func-cluster placed-shift-cluster check-floorplan-cluster early-cluster; do
      skipped $name "no cluster netlist"
    done
    return
  }
  step sdc-check-cluster make sdc-check-cluster &
  if step place-cluster make place-cluster; then
    step placed-func-cluster placed_check func &
    step placed-shift-cluster placed_check shift &
    step check-floorplan-cluster make check-floorplan-cluster &
    step early-cluster signoff run signoff/corr_cluster.toml --early build/corr_cluster/3_place.odb --out build/ci/corr_cluster-early &
    wait
  else
    for name in placed-func-cluster placed-shift-cluster check-floorplan-cluster early-cluster; do
      skipped $name "placement failed"
    done
  fi
  wait
}

# Wait until a step has a result, and tell whether it passed
wait_for() {
  while [ ! -f "$ci_dir/$1.result" ]; do
    sleep 10
  done
  grep -q '^pass$' "$ci_dir/$1.result"
}

# Top: the spine's netlist and its constraints. The constraint check times
# the clusters by the placed cluster's timing view, so it waits for the
# cluster's placement: a second make of the cluster's stages beside
# cluster_flow's would write the same files.
top_flow() {
  if step synth-top make synth-top; then
    step early-top signoff run signoff/spadefish_corr.toml --early build/spadefish_corr/1_synth.v --out build/ci/spadefish_corr-early &
    if wait_for place-cluster; then
      step sdc-check-top make sdc-check-top
    else
      skipped sdc-check-top "no placed cluster for its timing view"
    fi
    wait
  else
    skipped sdc-check-top "no top netlist"
    skipped early-top "no top netlist"
  fi
}

echo "CI of $(git rev-parse --short HEAD 2>/dev/null || echo 'this checkout')"
if step tools tools; then
  step make-targets scripts/check_make_targets.sh &
  function_checks &
  coverage_checks &
  cluster_flow &
  top_flow &
  wait
fi

passed=$(grep -l '^pass$' "$ci_dir"/*.result 2> /dev/null | wc -l)
failed=$(grep -l '^fail$' "$ci_dir"/*.result 2> /dev/null | wc -l)
echo "total $((SECONDS - started)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
