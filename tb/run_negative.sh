#!/bin/sh
# Run the ahead case on a faulty copy of the cluster RTL
#
# Usage: tb/run_negative.sh wait|start
# wait: a shadow keeps a slot whose samples are not in, and its lane waits until they are
# start: a lane starts a slot whether or not its samples are in
# Both edit the readiness check of corr_swap_unit in a copy under build/tb/negative/. The run must
# fail; the script exits with 0 only then. Run from the project root.

set -e

variant=${1:?usage: tb/run_negative.sh wait|start}
case "$variant" in
  wait)
    edit='s/^\( *assign drop_wait\[g\] *= \).*;$/\11'"'"'b0;/'
    ;;
  start)
    edit='s/^\( *ready_q\[g\] *<= \).*;$/\11'"'"'b1;/'
    ;;
  *)
    echo "unknown variant $variant" >&2
    exit 2
    ;;
esac

# Copy the RTL and make the one edit
copy=build/tb/negative/$variant
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
sed -i "$edit" "$copy/rtl/corr_swap_unit.v"
changed=$(diff rtl/corr_swap_unit.v "$copy/rtl/corr_swap_unit.v" | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "expected one edited line in corr_swap_unit.v, found $changed" >&2
  exit 1
fi
echo "edited line:"
diff rtl/corr_swap_unit.v "$copy/rtl/corr_swap_unit.v" | grep '^[<>]'

# Run the case, which must fail
if RTL_DIR=$copy/rtl BUILD_DIR=$copy tb/run_bench.sh cluster +test=ahead; then
  echo "negative $variant: the ahead run passed on the faulty copy"
  exit 1
fi
grep -E "ERROR|first record of slot|BENCH" "$copy/test_ahead.log" | head -20
echo "negative $variant: the ahead run fails, as it must"
