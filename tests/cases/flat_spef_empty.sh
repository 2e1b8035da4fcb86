#!/bin/sh
# Copies a SPEF with its first net alone, so that every other net of the level has no
# parasitics.
set -eu
spef=${1:?usage: flat_spef_empty.sh SPEF COPY}
copy=${2:?usage: flat_spef_empty.sh SPEF COPY}
awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' "$spef" > "$copy"
if [ "$(grep -c '^\*D_NET' "$copy")" -ne 1 ]; then
    echo "recipe did not apply: $spef is no SPEF with nets"
    exit 1
fi
