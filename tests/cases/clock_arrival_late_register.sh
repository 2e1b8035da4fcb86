#!/bin/sh
# Copies a register table with the first top port register clocked 60 ps later, which puts
# it over 40 ps from the mean.
set -eu
table=${1:?usage: clock_arrival_late_register.sh TABLE COPY}
copy=${2:?usage: clock_arrival_late_register.sh TABLE COPY}
awk -F'\t' -v OFS='\t' '$1 == "top" && $3 == "1" && !done { $4 += 60; $5 += 60; done = 1 } { print }
     END { if (!done) exit 1 }' "$table" > "$copy" || {
    echo "recipe did not apply: $table has no top port register"
    exit 1
}
