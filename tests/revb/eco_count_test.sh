#!/usr/bin/env bash
# eco_count.tcl and the change list writer against doctored layouts

set -u -o pipefail

fail() {
  echo "FAIL $*"
  exit 1
}

repo=$(cd "$(dirname "$0")/../.." && pwd)
cd "$repo"
base=${1:-build/corr_cluster/6_final.odb}
level=${2:-corr_cluster}
work=build/revb/tests
openroad_cmd="openroad -threads 1 -no_init -no_splash -exit"
mkdir -p $work
[ -s "$base" ] || fail "no layout $base"

# Run the count, and keep its output
count() {
  ECO_BEFORE=$base ECO_AFTER=$1 ECO_LIMIT_PCT=$2 $openroad_cmd scripts/eco_count.tcl > "$3" 2>&1
  status=$?
  grep -E '^ +(swapped|resized|added|removed|moved|touched)' "$3"
  grep '^error:' "$3" | head -n 3
  grep '^PASS\|^FAIL' "$3"
  return $status
}

# Make a scratch layout: doctor NAME CHANGE [STEP LIMIT]
doctor() {
  DOCTOR_INPUT=$base DOCTOR_OUTPUT=$work/$1.odb DOCTOR_CHANGE=$2 DOCTOR_STEP=${3:-20} DOCTOR_LIMIT=${4:-1000000} \
    $openroad_cmd tests/revb/doctor_layout.tcl > $work/$1_doctor.log 2>&1
  grep '^doctored' $work/$1_doctor.log || { tail -n 5 $work/$1_doctor.log; fail "could not doctor $base ($2)"; }
}

echo "doctoring $base"
doctor every20 swap 20 1000000
doctor ten swap 20 10
for change in remove gate flop pins function tap macro allowed; do
  doctor $change $change
done

# The same layout passes with nothing touched
echo "start layout against itself, limit 4%"
count "$base" 4.0 $work/same.log || fail "the start layout failed against itself"
grep -q 'touched *0 ' $work/same.log || fail "the start layout counts touched cells against itself"

# Every 20th cell swapped is over 4%
echo "every 20th cell swapped, limit 4%"
count $work/every20.odb 4.0 $work/every20.log && fail "a 5% swap passed at 4%"
grep -q 'instances touched, over' $work/every20.log || fail "the 5% swap failed for another reason"

# Ten swaps are over 0.01%
echo "ten cells swapped, limit 0.01%"
count $work/ten.odb 0.01 $work/ten.log && fail "ten swaps passed at 0.01%"
grep -q 'swapped *10$' $work/ten.log || fail "ten swaps were not counted as ten"

# Each change outside the allowed kinds fails, for its own reason
while read -r change reason; do
  echo "$change, limit 4%"
  count $work/$change.odb 4.0 $work/$change.log && fail "the layout with change $change passed"
  grep -qE "^error: the round $reason" $work/$change.log || fail "the layout with change $change failed for another reason"
done << 'EOF'
remove removes
gate adds doctor_gate .INVx2_ASAP7_75t_R., which is not a buffer
flop adds the sequential cell doctor_flop
pins connects
function changes .* another function
tap changes the tap
macro moves .*, which was (FIXED|FIRM|LOCKED)
EOF

# One change of each allowed kind passes
echo "a swap, a resize, a move and an added buffer, limit 4%"
count $work/allowed.odb 4.0 $work/allowed.log || fail "the layout with allowed changes failed"
for kind in swapped resized moved added; do
  grep -q "^ *$kind *1$" $work/allowed.log || fail "the allowed changes were not counted as one $kind each"
done

# The list writer refuses a removed cell and writes the allowed changes
list() {
  LIST_LEVEL=$level LIST_BASE=$base LIST_EDITED=$work/$1.odb LIST_OUTPUT=$work/$1.changes LIST_RUN=eco_count_test \
    $openroad_cmd eco/write_change_list.tcl > $work/$1_list.log 2>&1
  status=$?
  grep '^differences\|^wrote\|^error' $work/$1_list.log | head -n 5
  return $status
}
echo "change list of the removed buffer"
rm -f $work/remove.changes
list remove && fail "the list writer accepted a removed cell"
[ ! -e $work/remove.changes ] || fail "the list writer left a list for a removed cell"
echo "change list of the inverter in front of a load"
list gate && fail "the list writer accepted an added inverter"
echo "change list of the allowed changes"
list allowed || fail "the list writer refused the allowed changes"

echo "PASS eco_count test: every doctored layout outside the allowed kinds failed, the allowed one passed"
