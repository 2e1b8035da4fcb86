#!/bin/sh
# Copies the partition's budgets with 100 ps outside for the request inputs in place of
# 430, which the top's distribution registers cannot meet.
set -eu
sdc=${1:?usage: port_budgets_tight_request.sh SDC COPY}
copy=${2:?usage: port_budgets_tight_request.sh SDC COPY}
sed '/^set_input_delay 430\.0* .* -max .*get_ports {req_/ s/^set_input_delay 430\.0*/set_input_delay 100.0000/' "$sdc" > "$copy"
if ! grep -q '^set_input_delay 100\.0000 .*get_ports {req_' "$copy"; then
    echo "recipe did not apply: $sdc gives no request input 430 ps"
    exit 1
fi
