#!/bin/sh
# Formal comparison of a changed unit with release 1.1's unit, with the settings of units/UNIT.sh.
# Usage: tests/equivalence/run.sh UNIT [prove|bmc] [DEPTH]
# ENGINE overrides the unit's engine, and MUTATE, a sed expression, spoils the revision's copy.
set -e
unit=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

# UNIT SETTINGS
engine="smtbmc yices"
depth=20
abstract=
library=
probes=
runner=
. "$here/units/$unit.sh"

if [ -n "$runner" ]; then
    exec "$here"/$runner
fi

mode=${2:-prove}
depth=${3:-$depth}
engine=${ENGINE:-$engine}
work=$root/build/equivalence/$unit
release=$root/build/eco/source/rtl
revision=$root/build/low_power/source/rtl

# SOURCES
rm -rf "$work"
mkdir -p "$work"
sed -e "s/^module $unit\b/module release_$unit/" -e "$abstract" "$release/$unit.v" > "$work/release_$unit.v"
sed -e "$abstract" -e "${MUTATE:-}" "$revision/$unit.v" > "$work/$unit.v"
cp "$here/clock_gate_model.v" "$here/environment.svh" "$here/miter_$unit.sv" "$work/"
sources=
for module in $library; do
    cp "$release/$module.v" "$work/"
    sources="$sources $module.v"
done

# PROBES
# Each listed register or wire of either copy drives the miter's wire of the
# same name with the prefix release_ or revision_, for the correspondence checks.
connections=
if [ -n "$probes" ]; then
    connections="flatten"
    for signal in $probes; do
        wire=$(echo "$signal" | tr . _)
        connections="$connections
connect -set release_$wire u_release.$signal
connect -set revision_$wire u_revision.$signal"
    done
    connections="$connections
check -assert"
fi

cat > "$work/$unit.sby" <<SBY
[options]
mode $mode
depth $depth
multiclock on

[engines]
$engine

[script]
read -formal clock_gate_model.v$sources release_$unit.v $unit.v
read -formal -sv miter_$unit.sv
prep -top miter_$unit
$connections

[files]
$(printf '%s\n' clock_gate_model.v $sources environment.svh release_$unit.v $unit.v miter_$unit.sv)
SBY

cd "$work"
sby -f "$unit.sby"
