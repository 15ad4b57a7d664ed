#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
# REVISION names another aligner file to compare, for a run on a faulty copy
work=$root/build/equivalence/lane_aligner${REVISION:+/faulty}
mkdir -p "$work"
cd "$root"

make eco-sources low-power-sources
sed 's/^module lane_aligner (/module lane_aligner_release (/' build/eco/source/rtl/lane_aligner.v > "$work/lane_aligner_release.v"

yosys -q -l "$work/prepare.log" -y tests/equivalence/prepare.py -- \
  "$work/lane_aligner_release.v" \
  "${REVISION:-build/low_power/source/rtl/lane_aligner.v}" \
  tests/equivalence/lane_aligner_miter.sv \
  tests/equivalence/clock_gate_blackbox.v \
  "$work/miter.il"

cp tests/equivalence/lane_aligner.sby "$work/"
cd "$work"

if [ "$1" != "split" ]; then
  sby -f lane_aligner.sby "$@"
  exit
fi

# One induction step for each write pointer value
sby -f lane_aligner.sby base

for pointer in $(seq 0 71); do
  sed "s/POINTER/$pointer/" "$root/tests/equivalence/lane_aligner_case.sby" > "case_$pointer.sby"
done
seq 0 71 | xargs -P "${JOBS:-8}" -I{} sh -c 'sby -f case_{}.sby > case_{}.out 2>&1 || true'

failed=0
for pointer in $(seq 0 71); do
  if ! grep -q "returned pass for induction" "case_$pointer.out"; then
    echo "induction case $pointer did not pass"
    failed=1
  fi
done
[ $failed -eq 0 ] && echo "induction passed for all 72 write pointer values"
exit $failed
