#!/bin/sh
# Elaboration of the whole bank

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/spine
cd "$root" || exit 1
mkdir -p "$out" || exit 1

for file in rtl/spadefish_corr.v rtl/corr_cluster.v rtl/corr_update_engine.v; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "FAIL"
    exit 1
  fi
done
if ! command -v verilator >/dev/null 2>&1; then
  echo "verilator not found"
  echo "FAIL"
  exit 1
fi

# Elaborate with the real clusters and update engine. Kit cells and macros
# come from their simulation models.
echo "elaborate: spadefish_corr with rtl/*.v and sim/*.v"
verilator --lint-only -Wno-fatal --top-module spadefish_corr rtl/*.v sim/*.v >"$out/elaborate.log" 2>&1
status=$?
if grep -q "%Error" "$out/elaborate.log" || [ $status -ne 0 ]; then
  grep "%Error" "$out/elaborate.log" | head -20
  echo "FAIL"
  exit 1
fi

# Fail on warnings in the spine's files, and count the others
spine='rtl/(spadefish_corr|corr_sync2|corr_reset_ctrl|corr_smp_[a-z_]*|corr_spine_[a-z_]*|corr_dump_merge|corr_nav_[a-z_]*|corr_cfg_parser|corr_write_arbiter)\.v'
others=$(grep "%Warning" "$out/elaborate.log" | grep -Ev "$spine" | wc -l)
echo "elaborate: $others warnings outside the spine"
if grep "%Warning" "$out/elaborate.log" | grep -E "$spine"; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
