#!/bin/sh
# The floorplan check must refuse the placed partition with bank 3 turned R90.
set -eu
placed=${1:?usage: floorplan_bank_r90.sh PLACED_DEF}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed '/^ *- bank\\\[3\\\]\.table_bank\.memory\.macro / s/) N ;$/) W ;/' "$placed" > "$work/bad.def"
if ! grep -q '^ *- bank\\\[3\\\]\.table_bank\.memory\.macro .*) W ;$' "$work/bad.def"; then
    echo "recipe did not apply: bank 3 is not R0 in $placed"
    exit 1
fi

status=0
DEF=$work/bad.def CONFIG=flow/cluster/config.mk \
    openroad -exit -no_init scripts/check_floorplan.tcl > "$work/check.log" 2>&1 || status=$?
grep '^FAULT\|^FLOORPLAN' "$work/check.log"
if [ "$status" -eq 1 ] && grep -q 'is placed R90, not R0 or MY' "$work/check.log"; then
    echo "floorplan check refused bank 3 in R90, as it must"
    exit 0
fi
echo "floorplan check did not refuse bank 3 in R90 (exit $status)"
exit 1
