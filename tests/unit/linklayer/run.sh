#!/bin/sh
# link layer unit testbench, every case; exits non-zero on any failure
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/linklayer}
mkdir -p "$out"
iverilog -g2012 -Irtl/include -o "$out/tb_link_layer.vvp" \
    tests/unit/linklayer/tb_link_layer.sv rtl/linklayer/*.v
status=0
for c in basic loss duplicates credit_exhaustion r5_burst retrain_mid_frame \
         reset_sync_lost reset_with_outstanding watermark ack_range; do
    line=$(timeout 600 vvp -n "$out/tb_link_layer.vvp" +case=$c | grep -E "^(PASS|FAIL)" | tail -1)
    echo "${line:-FAIL $c: no result}"
    case "$line" in PASS*) ;; *) status=1 ;; esac
done
exit $status
