#!/bin/sh
# Copies a netlist with the first scan flop clocked from scan_en, which holds still during a
# shift, so the chain through it loses its bits.
set -eu
netlist=${1:?usage: scan_flop_unclocked.sh NETLIST COPY}
copy=${2:?usage: scan_flop_unclocked.sh NETLIST COPY}
awk '/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ / && !done { flop = 1 }
     flop && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(scan_en)"); flop = 0; done = 1 }
     { print }' "$netlist" > "$copy"
if ! grep -q '\.CLK(scan_en)' "$copy"; then
    echo "recipe did not apply: $netlist has no scan flop with a clock pin"
    exit 1
fi
