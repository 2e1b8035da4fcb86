#!/bin/sh
# Copies the RTL with the reset of epoch_cur taken out, which the four-state run must catch.
set -eu
work=${1:?usage: xcheck_epoch_unreset.sh WORK_DIR}
mkdir -p "$work"
cp -r rtl "$work/"
sed -i "/epoch_cur <= '0;/d" "$work/rtl/epoch_tracker.sv"
if cmp -s rtl/epoch_tracker.sv "$work/rtl/epoch_tracker.sv"; then
    echo "recipe did not apply: rtl/epoch_tracker.sv has no reset of epoch_cur"
    exit 1
fi
