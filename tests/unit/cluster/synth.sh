#!/bin/bash
# Cluster cell count: synth.sh [LANES ...]

set -u
cd "$(dirname "$0")/../../.."

build=build/unit/cluster/synth
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
mkdir -p "$build"
export TMPDIR=/tmp

if [ ! -f rtl/corr_lane.v ]; then
  echo "rtl/corr_lane.v is missing"
  echo "FAIL"
  exit 1
fi

# unpack the slow corner Liberty once
libs=""
for lib in "$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_SS_nldm_*.lib.gz \
           "$platform"/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib; do
  out="$build/$(basename "${lib%.gz}")"
  if [ ! -f "$out" ]; then
    case "$lib" in
      *.gz) gunzip -c "$lib" > "$out" ;;
      *)    cp "$lib" "$out" ;;
    esac
  fi
  libs="$libs $out"
done

# declare the SRAM macros as black boxes
stubs="$build/sram_stubs.v"
for macro in fakeram7_128x64:7 fakeram_256x64:8; do
  name=${macro%:*}
  bits=${macro#*:}
  cat <<EOF
(* blackbox *)
module $name (
  output [63:0] rd_out,
  input  [$((bits - 1)):0] addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
endmodule
EOF
done > "$stubs"

rtl="rtl/corr_cluster.v rtl/corr_sample_buffer.v rtl/corr_context_store.v rtl/corr_swap_unit.v
     rtl/corr_write_unit.v rtl/corr_dump_unit.v rtl/corr_sram_128x64.v rtl/corr_sram_256x64.v
     rtl/corr_clock_gate.v $(ls rtl/corr_lane.v rtl/corr_lane_*.v)"

status=0
summary="$build/summary.txt"
: > "$summary"

# Map to the slow RVT cells with ABC timed for 926 ps, SRAMs as black boxes. This is a count for
# sizing LANES, not the flow's synthesis.
for lanes in ${@:-2 3 4}; do
  script="$build/corr_cluster_l$lanes.ys"
  log="$build/corr_cluster_l$lanes.log"
  {
    for lib in $libs; do
      echo "read_liberty -lib $lib"
    done
    echo "read_verilog $stubs"
    echo "read_verilog $rtl" | tr '\n' ' '
    echo
    echo "hierarchy -check -top corr_cluster -chparam LANES $lanes"
    echo "synth -top corr_cluster -flatten"
    echo "dfflibmap$(for lib in $libs; do printf ' -liberty %s' "$lib"; done)"
    echo "abc -D 926$(for lib in $libs; do printf ' -liberty %s' "$lib"; done)"
    echo "opt_clean -purge"
    echo "write_verilog -noattr -noexpr $build/corr_cluster_l$lanes.v"
    echo "tee -o $build/corr_cluster_l$lanes.stat stat$(for lib in $libs; do printf ' -liberty %s' "$lib"; done)"
  } > "$script"

  echo "synthesize LANES=$lanes"
  if ! taskset -c 0-3 yosys -q -l "$log" -s "$script" > /dev/null 2>&1; then
    echo "  yosys failed, see $log"
    status=1
    continue
  fi

  stat="$build/corr_cluster_l$lanes.stat"
  cells=$(grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$|^ +[0-9]+ +cells$|Number of cells: +[0-9]+" "$stat" | head -1 | grep -oE "[0-9]+" | head -1)
  area=$(grep -E "Chip area" "$stat" | head -1 | grep -oE "[0-9]+\.[0-9]+" | head -1)
  flops=$(grep -E "DFF|SDF" "$stat" | awk '{s += $1} END {print s + 0}')
  macros=$(grep -E "^ +[0-9]+ +- +fakeram" "$stat" | awk '{s += $1} END {print s + 0}')
  gates=$(grep -E "ICGx1_ASAP7_75t_R" "$stat" | head -1 | awk '{print $1}')
  if [ -z "$cells" ] || [ -z "$area" ]; then
    echo "  no cell count in $stat"
    status=1
    continue
  fi
  echo "  LANES=$lanes cells $cells, flip-flops $flops, clock gates $gates, SRAM macros $macros, cell area $area um2"
  echo "LANES=$lanes cells=$cells flops=$flops clock_gates=$gates macros=$macros area_um2=$area" >> "$summary"
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
