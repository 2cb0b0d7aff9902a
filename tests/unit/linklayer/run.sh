#!/bin/sh
# link layer unit testbench, every case; exits non-zero on any failure
set -e
cd "$(dirname "$0")/../../.."
out=${BUILD:-build/linklayer}
mkdir -p "$out"
iverilog -g2012 -Irtl/include -o "$out/tb_link_layer.vvp" \
    tests/unit/linklayer/tb_link_layer.sv rtl/linklayer/*.v
cases=${CASES:-"basic idle_payload loss duplicates credit_exhaustion r5_burst retrain_mid_frame retrain_last_beat \
       sync_answer core_stall overlong_cmpl reset_sync_lost reset_with_outstanding watermark ack_range \
       bad_last_frame bad_frame_stall bad_frame_stream outbound_bad_silent outbound_bad_nak"}

# the cases run side by side, each into its own result file
for c in $cases; do
    rm -f "$out/$c.result"
    (timeout 600 vvp -n "$out/tb_link_layer.vvp" +case=$c | grep -E "^(PASS|FAIL)" | tail -1 > "$out/$c.result") &
done
wait

status=0
for c in $cases; do
    line=$(cat "$out/$c.result" 2>/dev/null)
    echo "${line:-FAIL $c: no result}"
    case "$line" in PASS*) ;; *) status=1 ;; esac
done
exit $status
