#!/bin/sh
# Formal comparison of changed units with release 1.1's units.
# Usage: tests/equivalence/run.sh UNIT [prove|bmc] [DEPTH], with ENGINE to choose sby's engine.
# LIBRARY names unchanged modules, such as the synchronizer, that both copies instantiate.
set -e
unit=$1
mode=${2:-prove}
depth=${3:-20}
engine=${ENGINE:-smtbmc yices}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=$root/build/equivalence/$unit
release=$root/build/eco/source/rtl
revision=$root/build/low_power/source/rtl

rm -rf "$work"
mkdir -p "$work"
# ABSTRACT, a sed expression applied to both copies, can replace arithmetic
# that the revision leaves as it was, so that the solver works on control.
sed -e "s/^module $unit\b/module release_$unit/" -e "${ABSTRACT:-}" "$release/$unit.v" > "$work/release_$unit.v"
# MUTATE, a sed expression, spoils the revision's copy to show that the check can fail.
sed -e "${ABSTRACT:-}" -e "${MUTATE:-}" "$revision/$unit.v" > "$work/$unit.v"
cp "$here/clock_gate_model.v" "$here/environment.svh" "$here/miter_$unit.sv" "$work/"
library=
for module in ${LIBRARY:-}; do
    cp "$release/$module.v" "$work/"
    library="$library $module.v"
done

cat > "$work/$unit.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
$engine

[script]
read -formal clock_gate_model.v$library release_$unit.v $unit.v
read -formal -sv miter_$unit.sv
prep -top miter_$unit

[files]
$(printf '%s\n' clock_gate_model.v $library environment.svh release_$unit.v $unit.v miter_$unit.sv)
SBY

cd "$work"
sby -f "$unit.sby"
