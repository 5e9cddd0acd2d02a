#!/usr/bin/env bash
# Update engine synthesis and timing estimate
set -u
cd "$(dirname "$0")/../../.."

top=build/unit/engine/synth
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
rtl="rtl/corr_update_engine.v rtl/corr_divider.v rtl/corr_magnitude.v rtl/corr_loop_filter.v rtl/corr_update_queue.v"
mkdir -p "$top/lib"

fail() {
  echo "engine synth: $1"
  echo "FAIL"
  exit 1
}

for tool in yosys sta verilator; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -d "$FLOW_HOME/platforms/asap7" ] || fail "no ASAP7 platform under FLOW_HOME"
[ -f build/unit/engine/vectors/expected.hex ] || fail "no vectors, run tests/unit/engine/run.sh first"
records=$(( $(wc -l < build/unit/engine/vectors/expected.hex) ))

# Unpack the slow-corner LVT libraries outside the repository, as the project's synthesis
# maps logic and flops to LVT
echo "engine synth: unpacking ASAP7 SS LVT Liberty"
libs=""
for group in AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120; do
  source_lib=$lib_dir/asap7sc7p5t_$group.lib.gz
  [ -f "$source_lib" ] || fail "missing $source_lib"
  gunzip -c "$source_lib" > "$top/lib/$group.lib"
  libs="$libs $top/lib/$group.lib"
done
seq_lib=$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
[ -f "$seq_lib" ] || fail "missing $seq_lib"
cp "$seq_lib" "$top/lib/SEQ_LVT_SS_nldm_220123.lib"
logic_args=$(for lib in $libs; do echo -n "-liberty $lib "; done)
libs="$libs $top/lib/SEQ_LVT_SS_nldm_220123.lib"
liberty_args=$(for lib in $libs; do echo -n "-liberty $lib "; done)

# Map flops to DFFHQNx1 and run ABC with the project's delay script at 925.9 ps, BUFx2
# drive and 3.9 fF load. ABC's default script folds the adders into ripple chains.
printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.9\n' > "$top/abc.constr"
flop_dont_use="-dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* -dont_use DFFASRHQN* -dont_use DFFL* -dont_use DHL* -dont_use DLL* -dont_use SDF* -dont_use ICG*"
abc_script="+strash;&get,-n;&st;&dch;&nf,{D};&put;&get,-n;&st;&dch;&nf,{D};&put;buffer,-c;topo;upsize,{D};dnsize,{D};stime,-p"

# Synthesize, time and simulate one way of mapping: with the sub-modules kept, so that ABC
# maps each on its own, or flattened first as the flow does by default
run_mapping() {
  mapping=$1
  flatten=$2
  build=$top/$mapping
  mkdir -p "$build"

  {
    for lib in $libs; do
      echo "read_liberty -lib -overwrite $lib"
    done
    echo "read_verilog $rtl"
    echo "synth -top corr_update_engine $flatten -run :fine"
    echo "opt -fast -full"
    echo "memory_map"
    echo "opt -full"
    echo "techmap"
    echo "opt -fast"
    echo "dfflibmap -liberty $top/lib/SEQ_LVT_SS_nldm_220123.lib $flop_dont_use"
    echo "abc -D 925.9 -script $abc_script -constr $top/abc.constr $logic_args -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*"
    echo "opt_clean -purge"
    echo "autoname t:DFF*"
    echo "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L"
    echo "setundef -zero"
    echo "check -assert"
    echo "write_verilog -noattr $build/corr_update_engine.netlist.v"
    echo "flatten"
    echo "stat $liberty_args"
  } > "$build/synth.ys"

  echo "engine synth: $mapping: running Yosys"
  taskset -c 0-3 yosys -q -l "$build/yosys.log" -s "$build/synth.ys" > /dev/null 2>&1 \
    || { tail -20 "$build/yosys.log"; fail "Yosys failed"; }
  cells=$(awk '/Printing statistics/ {p = 1} p && /^ +[0-9]+ +[0-9.E+]+ +cells$/ {print $1; exit}' "$build/yosys.log")
  area=$(awk '/Chip area for module/ {print $NF}' "$build/yosys.log" | tail -1)
  flops=$(awk '/Printing statistics/ {p = 1} p && /DFFHQ/ {n += $1} END {print n + 0}' "$build/yosys.log")
  [ -n "$cells" ] && [ -n "$area" ] || fail "no cell count in the Yosys log"
  echo "engine synth: $mapping: $cells cells, $flops flip-flops, $area um2"
  echo "engine synth: $mapping: ABC's own delay estimate of each module (ps)"
  awk '/Extracting gate netlist of module/ {name = $0; sub(/.*of module `/, "", name); sub(/\x27 to.*/, "", name); sub(/^\$paramod/, "", name); gsub(/\\/, " ", name); sub(/ WIDTH.*/, "", name); sub(/^ +/, "", name)}
       /ABC: .*Delay =/ {for (i = 1; i <= NF; i++) if ($i == "Delay") printf "  %-40s %8.1f\n", name, $(i + 2)}' \
    "$build/yosys.log"

  # Time the netlist at the base revision's clock, with in_data from a register
  {
    for lib in $libs; do
      echo "read_liberty $lib"
    done
    echo "read_verilog $build/corr_update_engine.netlist.v"
    echo "link_design corr_update_engine"
    echo "create_clock -name clk -period 925.9 [get_ports clk]"
    echo "set_clock_uncertainty 27.8 [get_clocks clk]"
    echo "set_input_delay 100 -clock clk [get_ports {in_* upd_ready rst}]"
    echo "set_output_delay 0 -clock clk [all_outputs]"
    echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [get_ports {in_* upd_ready rst}]"
    echo "set_load 3.9 [all_outputs]"
    echo "report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1"
    echo "report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end"
    echo "report_checks -path_delay min -group_path_count 1 -format end"
    echo "report_worst_slack -max"
    echo "report_tns"
  } > "$build/sta.tcl"

  echo "engine synth: $mapping: running OpenSTA at 925.9 ps"
  taskset -c 0-3 sta -no_splash -exit "$build/sta.tcl" > "$build/sta.log" 2>&1 \
    || { tail -20 "$build/sta.log"; fail "OpenSTA failed"; }
  arrival=$(awk '/data arrival time/ {print $1; exit}' "$build/sta.log")
  slack=$(awk '/^worst slack/ {print $NF}' "$build/sta.log")
  [ -n "$arrival" ] && [ -n "$slack" ] || fail "no worst path or slack in the OpenSTA report"
  echo "engine synth: $mapping: worst setup path arrives at $arrival ps, slack $slack ps"
  grep -E "^(Startpoint|Endpoint)" "$build/sta.log" | head -2 | sed 's/^/  /'

  # List the worst endpoint of each register
  echo "engine synth: $mapping: worst path to each register, arrival and slack in ps"
  awk '/^min_delay/ {exit} /^Endpoint +Delay/ {p = 1; next} p && /\/D / {print}' "$build/sta.log" | awk '{
    name = $1
    sub(/_[A-Za-z0-9]+_ASAP7_75t_.*/, "", name)
    if (!(name in seen)) { seen[name] = 1; printf "  %-40s %8.1f %8.1f\n", name, $(NF - 2), $(NF - 1) }
  }' | sort -k3 -n | head -12

  # Simulate the netlist with the unit testbench
  echo "engine synth: $mapping: building the gate-level simulation"
  {
    for lib in $libs; do
      echo "read_liberty -ignore_miss_func $lib"
    done
    echo "read_verilog $build/corr_update_engine.netlist.v"
    echo "hierarchy -top corr_update_engine"
    echo "flatten"
    echo "opt_clean"
    echo "write_verilog -noattr $build/gate_model.v"
  } > "$build/gate_model.ys"
  yosys -q -l "$build/gate_model.log" -s "$build/gate_model.ys" > /dev/null 2>&1 || fail "Yosys could not model the netlist"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module engine_tb \
    -Mdir "$build/gate_obj" -o engine_tb "$build/gate_model.v" tests/unit/engine/engine_tb.sv \
    > "$build/gate_verilator.log" 2>&1 || { tail -20 "$build/gate_verilator.log"; fail "Verilator build of the netlist failed"; }
  for run in "back_to_back long" "inner_gaps random"; do
    set -- $run
    log=$build/gate_$1_$2.log
    timeout 600 "$build/gate_obj/engine_tb" +vectors=build/unit/engine/vectors +records="$records" \
      +traffic="$1" +ready="$2" > "$log" 2>&1
    if grep -q "^BENCH PASS$" "$log" && ! grep -q "BENCH FAIL" "$log"; then
      echo "engine synth: $mapping: netlist traffic=$1 ready=$2 passed"
    else
      echo "engine synth: $mapping: netlist traffic=$1 ready=$2 failed"
      status=1
    fi
  done
  awk -v slack="$slack" 'BEGIN { exit !(slack >= 0) }' || status=1
}

status=0
run_mapping kept ""
kept_status=$status
run_mapping flat -flatten

# Judge the kept mapping. ABC recovers area on the flattened engine up to its own worst
# estimate, so that run is reported for comparison.
if [ $kept_status -eq 0 ]; then
  [ $status -eq 0 ] || echo "engine synth: note: the flattened mapping misses 925.9 ps or failed in simulation"
  echo "PASS"
else
  echo "FAIL"
  exit 1
fi
