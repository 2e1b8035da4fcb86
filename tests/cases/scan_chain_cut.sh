#!/bin/sh
# Copies a netlist with the first scan flop's scan input taken off the chain, which the walk
# of the chains must refuse.
set -eu
netlist=${1:?usage: scan_chain_cut.sh NETLIST COPY}
copy=${2:?usage: scan_chain_cut.sh NETLIST COPY}
awk '/^ *SDFHx[0-9]_ASAP7_75t_[A-Z]+ / && !done { flop = 1 }
     flop && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); flop = 0; done = 1 }
     { print }' "$netlist" > "$copy"
if ! grep -q '\.SI(scan_en)' "$copy"; then
    echo "recipe did not apply: $netlist has no scan flop with a scan input"
    exit 1
fi
