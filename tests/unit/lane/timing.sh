#!/bin/bash
# Lane timing estimate
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out_dir=$root/build/unit/lane/timing
lib_dir=$(mktemp -d "${TMPDIR:-/tmp}/corr_lane_lib.XXXXXX")
trap 'rm -rf "$lib_dir"' EXIT
mkdir -p "$out_dir"

# Unpack the RVT slow-corner libraries outside the checkout
echo "unpacking SS RVT libraries"
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM
for group in AO INVBUF OA SIMPLE SEQ; do
  for lib in "$nldm"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*; do
    case "$lib" in
      *FAKE*|*250407*) continue ;;
      *.gz) gunzip -c "$lib" > "$lib_dir/$(basename "${lib%.gz}")" ;;
      *) cp "$lib" "$lib_dir/" ;;
    esac
  done
done
ls "$lib_dir"

export RTL_DIR=$root/rtl LIB_DIR=$lib_dir

# Map once with a delay-driven ABC pass, and once with the flow's iterated speed script
for mapping in delay speed; do
  case $mapping in
    delay) export ABC_SCRIPT=$root/tests/unit/lane/abc_delay.script ;;
    speed) export ABC_SCRIPT=$FLOW_HOME/scripts/abc_speed.script ;;
  esac
  export OUT_DIR=$out_dir/$mapping
  mkdir -p "$OUT_DIR"

  echo "synthesizing corr_lane, $mapping mapping"
  yosys -q -l "$OUT_DIR/yosys.log" -c "$root/tests/unit/lane/synth.tcl"
  grep -E "Chip area| cells$|DFF" "$OUT_DIR/stat.txt"

  # Drop the signed keyword, which the STA reader does not take
  sed 's/^\( *wire\) signed /\1 /' "$OUT_DIR/corr_lane_raw.v" > "$OUT_DIR/corr_lane.v"

  echo "timing corr_lane, $mapping mapping"
  sta -no_init -no_splash -exit "$root/tests/unit/lane/sta.tcl" > "$OUT_DIR/sta.log" 2>&1
  grep -E "^worst slack" "$OUT_DIR/sta.log"
  grep -E "Startpoint|Endpoint|data arrival|slack" "$OUT_DIR/worst_reg.txt" | head -4
done
