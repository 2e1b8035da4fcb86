#!/bin/sh
# Turns the first two-input AND of a netlist into an OR with the same pins.
netlist=$1
line=$(grep -m 1 -n '^ *AND2x2_ASAP7_75t_[A-Z]* ' "$netlist" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "equiv_bad_gate: $netlist has no AND2x2" >&2
    exit 1
fi
sed -i "${line}s/AND2x2_/OR2x2_/" "$netlist"
sed -n "${line}p" "$netlist"
