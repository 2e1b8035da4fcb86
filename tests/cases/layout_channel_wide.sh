#!/bin/sh
# Copies the top's DEF with the two south copies of the partition 5 um lower, which widens
# both channels past 12 um.
set -eu
def=${1:?usage: layout_channel_wide.sh DEF COPY}
copy=${2:?usage: layout_channel_wide.sh DEF COPY}
awk '/^ *- u_cluster[23] cluster / { match($0, /\( *-?[0-9]+ +-?[0-9]+ *\)/)
         split(substr($0, RSTART + 1, RLENGTH - 2), xy, " ")
         $0 = substr($0, 1, RSTART - 1) "( " xy[1] " " xy[2] - 5000 " )" substr($0, RSTART + RLENGTH)
         moved++ }
     { print }
     END { if (moved != 2) exit 1 }' "$def" > "$copy" || {
    echo "recipe did not apply: $def does not place u_cluster2 and u_cluster3 on one line each"
    exit 1
}
