#!/usr/bin/env bash
# Scan shift simulation of one level

set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

usage="usage: $0 LEVEL NETLIST CHAIN_REPORT [CLUSTER_NETLIST CLUSTER_CHAIN_REPORT]"
[ $# -ge 3 ] || fail "$usage"
level=$1
netlist=$2
report=$3
repo=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_SIM_DIR:-$repo/build/scan/sim/$level}
export TMPDIR=${TMPDIR:-/tmp}

case $level in
  corr_cluster)
    [ $# -eq 3 ] || fail "$usage"
    width=4
    netlists=("$netlist")
    ;;
  spadefish_corr)
    [ $# -eq 5 ] || fail "the top needs the cluster's netlist and chain report: $usage"
    width=38
    netlists=("$netlist" "$4")
    cluster_report=$5
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

# Check the tools and inputs
for tool in yosys awk; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "${netlists[@]}" "$report" ${cluster_report:-} "$repo/tests/scan/scan_shift_tb.v" \
            "$repo/tests/scan/${level}_scan_dut.v" "$repo/sim/ICGx1_ASAP7_75t_R.v"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# Read a chain report into "chain length polarity" lines
read_report() {
  awk '
    /^#/ || NF == 0 { next }
    $1 == "chain" && $2 == "clock" { header = 1; next }
    NF != 7 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || ($4 != "true" && $4 != "inverted") {
      printf "FAIL line %d of %s is not a chain: %s\n", FNR, FILENAME, $0
      next
    }
    { print $1, $3, $4 }
    END {
      if (!header) printf "FAIL %s has no header line\n", FILENAME
    }
  ' "$1"
}
read_report "$report" > "$work/chains.txt"
if [ -n "${cluster_report:-}" ]; then
  read_report "$cluster_report" > "$work/cluster_chains.txt"
  # Each cluster's chain k leaves the top on bit 4c+k
  while read -r chain length polarity; do
    [ "$chain" = FAIL ] && continue
    for cluster in 0 1 2 3 4 5 6 7; do
      echo "$((4 * cluster + chain)) $length $polarity"
    done
  done < "$work/cluster_chains.txt" >> "$work/chains.txt"
  grep '^FAIL' "$work/cluster_chains.txt" && exit 1
fi
grep '^FAIL' "$work/chains.txt" && exit 1

# Write one word a port bit: the polarity on bit 31, the length below
awk -v width=$width '
  { if ($1 in length_of) duplicate = duplicate " " $1; length_of[$1] = $2; polarity[$1] = $3 }
  END {
    if (duplicate != "") { print "FAIL chains listed twice:" duplicate; exit 1 }
    for (bit = 0; bit < width; bit++) {
      if (!(bit in length_of)) { print "FAIL no chain on scan port bit " bit; exit 1 }
      if (length_of[bit] > longest) longest = length_of[bit]
      printf "%08x\n", length_of[bit] + (polarity[bit] == "inverted" ? 2147483648 : 0) > "/dev/stderr"
    }
    print "longest " longest
  }
' "$work/chains.txt" 2> "$work/chains.mem" > "$work/chains.summary" || { cat "$work/chains.summary"; exit 1; }
longest=$(awk '/^longest/ { print $2 }' "$work/chains.summary")
cycles=$((2 * longest + 64))
echo "scan shift: $level, $width chains, longest $longest flops, $cycles cycles"

# Cell models from the Liberty functions. Clock gates have none there and
# take the project's own model.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
read_libs=""
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    for lib in "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [ -e "$lib" ] || fail "no $group $vt Liberty in $lib_dir"
      read_libs="$read_libs read_liberty -ignore_miss_func $lib;"
    done
  done
done
yosys -q -l "$work/cells.log" -p "$read_libs write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "yosys could not write the cell models, see $work/cells.log"

# Copy the netlists without the cells that have no pins. A final netlist
# holds several hundred thousand taps and fillers, which have no model and
# would only slow the build.
copies=()
for index in "${!netlists[@]}"; do
  copy=$work/netlist$index.v
  dropped=$(awk -v copy="$copy" '
    /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(\);$/ { dropped++; next }
    { print > copy }
    END { print dropped + 0 }
  ' "${netlists[$index]}") || fail "could not copy ${netlists[$index]}"
  echo "scan shift: $dropped cells without pins left out of ${netlists[$index]}"
  copies+=("$copy")
done

# Model every clock gate of the kit on ICGx1_ASAP7_75t_R, since they differ
# only in drive and threshold voltage. Repair after the tree resizes gates,
# and Liberty gives them no function.
models=("$work/cells.v" "$repo/sim/ICGx1_ASAP7_75t_R.v" "$repo/sim/fakeram7_128x64.v" "$repo/sim/fakeram_256x64.v")
: > "$work/clock_gates.v"
for gate in $(awk '$1 ~ /^ICGx[0-9A-Za-z]+_ASAP7_75t_(R|L|SL)$/ { print $1 }' "${copies[@]}" | sort -u); do
  if [ "$gate" != ICGx1_ASAP7_75t_R ]; then
    sed "s/ICGx1_ASAP7_75t_R/$gate/g" "$repo/sim/ICGx1_ASAP7_75t_R.v" >> "$work/clock_gates.v"
    echo "scan shift: $gate takes the model of ICGx1_ASAP7_75t_R"
  fi
done
models+=("$work/clock_gates.v")

# Stop on any cell without a model
awk '
  FNR == 1 { file++ }
  /^module / { name = $2; sub(/[(;].*/, "", name); defined[name] = 1; next }
  file > models && /^ *[A-Za-z_][A-Za-z0-9_]* +[^ ]+ *\(/ {
    cell = $1
    if (cell == "module" || cell == "input" || cell == "output" || cell == "wire" || cell == "assign") next
    used[cell] = 1
  }
  END {
    for (cell in used) {
      if (!(cell in defined)) { print "FAIL no model for " cell; bad = 1 }
    }
    exit bad
  }
' models=${#models[@]} "${models[@]}" "${copies[@]}" || exit 1

# Compile and shift. Verilator builds at -O0, which saves more build time
# than it costs in the run.
simulator=${SCAN_SIMULATOR:-verilator}
sources=("$repo/tests/scan/scan_shift_tb.v" "$repo/tests/scan/${level}_scan_dut.v" "${copies[@]}" "${models[@]}")
start=$(date +%s)
case $simulator in
  verilator)
    command -v verilator > /dev/null || fail "verilator is not installed"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
      -GCHAINS=$width -GCYCLES=$cycles -GCHAIN_FILE="\"$work/chains.mem\"" \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$work/obj" -o scan_sim \
      "${sources[@]}" > "$work/compile.log" 2>&1 \
      || { tail -n 20 "$work/compile.log"; fail "verilator could not build the $level netlist"; }
    run=("$work/obj/scan_sim")
    ;;
  icarus)
    command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog is not installed"
    iverilog -g2005 -o "$work/scan.vvp" -s scan_shift_tb \
      -P scan_shift_tb.CHAINS=$width -P scan_shift_tb.CYCLES=$cycles -P "scan_shift_tb.CHAIN_FILE=\"$work/chains.mem\"" \
      "${sources[@]}" > "$work/compile.log" 2>&1 \
      || { tail -n 20 "$work/compile.log"; fail "iverilog could not compile the $level netlist"; }
    run=(vvp -n "$work/scan.vvp")
    ;;
  *)
    fail "unknown simulator $simulator"
    ;;
esac
compiled=$(date +%s)
echo "scan shift: built with $simulator in $((compiled - start)) s"
"${run[@]}" 2>&1 | tee "$work/shift.log"
status=${PIPESTATUS[0]}
echo "scan shift: simulated in $(($(date +%s) - compiled)) s"

# Judge by the closing line, which must count every chain
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
closing=$(grep '^shift: [0-9]* passed, [0-9]* failed$' "$work/shift.log")
[ -n "$closing" ] || fail "the simulation ended without its closing line"
passed=$(echo "$closing" | awk '{ print $2 }')
failed=$(echo "$closing" | awk '{ print $4 }')
if grep -q '^FAIL' "$work/shift.log" || [ "$failed" -ne 0 ] || [ "$passed" -ne "$width" ]; then
  fail "$level: $failed of $width chains failed to shift"
fi
echo "PASS $level: $passed chains shift with their reported lengths and polarities"
