#!/bin/bash
# Faulty copies of the slice's written constraints: func sources the sign-off helper again, and
# capture has 60 ps of setup uncertainty instead of 30
set -euo pipefail

views=$1
faulty=$2
mkdir -p "$faulty"
for mode in shift bist; do
    cp "$views/attn_slice_$mode.sdc" "$faulty/attn_slice_$mode.sdc"
done
{ echo "source /opt/signoff/sdc.tcl"; cat "$views/attn_slice_func.sdc"; } > "$faulty/attn_slice_func.sdc"
sed 's/^set_clock_uncertainty -setup 30.0000 clk$/set_clock_uncertainty -setup 60.0000 clk/' \
    "$views/attn_slice_capture.sdc" > "$faulty/attn_slice_capture.sdc"
cmp -s "$views/attn_slice_capture.sdc" "$faulty/attn_slice_capture.sdc" \
    && { echo "no setup uncertainty of 30 ps on clk in the capture constraints"; exit 1; }
exit 0
