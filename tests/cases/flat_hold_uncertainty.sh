#!/bin/sh
# Copies an SDC and raises the clock's hold uncertainty to 300 ps behind it, which no
# register-to-register path of the pool meets.
set -eu
sdc=${1:?usage: flat_hold_uncertainty.sh SDC COPY}
copy=${2:?usage: flat_hold_uncertainty.sh SDC COPY}
cp "$sdc" "$copy"
echo 'set_clock_uncertainty -hold 300 [get_clocks clk]' >> "$copy"
if ! grep -q '^set_clock_uncertainty -hold 300 ' "$copy"; then
    echo "recipe did not apply: $copy has no raised hold uncertainty"
    exit 1
fi
