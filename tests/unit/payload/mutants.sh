#!/bin/sh
# Plants one fault per copy of the design and expects the testbench to fail
# on each. Prints one line per fault and exits non-zero if any survives.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/payload}/mutants
mkdir -p "$build"

run() {
    name=$1 file=$2 expr=$3 args=$4
    dir=$build/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl" "$dir/sim"
    cp "$root"/rtl/common/*.v "$root"/rtl/payload/*.v "$dir/rtl/"
    cp "$root/sim/ecp5/ODDRX1F.v" "$root/sim/models/sdram_model.v" "$dir/sim/"
    if [ -n "$expr" ]; then
        sed -i "$expr" "$dir/$file"
        if cmp -s "$dir/$file" "$root/$(echo "$file" | sed 's|^rtl/|rtl/payload/|;s|^sim/sdram|sim/models/sdram|')"; then
            echo "$name: NOT PLANTED"
            return 1
        fi
    fi
    verilator --binary --timing -j 0 -O2 --top-module tb_payload -Wno-fatal -Wno-lint -Wno-style \
        -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --Mdir "$dir/obj" \
        "$dir/rtl/sync_bit.v" "$dir/rtl/reset_sync.v" "$dir/rtl/reset_stage.v" "$dir/rtl/stream_register.v" "$dir/rtl/async_fifo.v" \
        "$dir/rtl/sdram_ctrl.v" "$dir/rtl/payload_channel.v" "$dir/rtl/payload_store.v" \
        "$dir/sim/ODDRX1F.v" "$dir/sim/sdram_model.v" "$root/tests/unit/payload/tb_payload.sv" \
        > "$dir/build.log" 2>&1 || { echo "$name: BUILD FAILED"; return 1; }
    timeout 600 "$dir/obj/Vtb_payload" $args > "$dir/run.log" 2>&1
    if grep -q '^PASS' "$dir/run.log" && ! grep -q 'FAIL\|%Error' "$dir/run.log"; then
        if [ -z "$expr" ]; then
            echo "$name: passes"
            return 0
        fi
        echo "$name: SURVIVED"
        return 1
    fi
    if [ -z "$expr" ]; then
        echo "$name: FAILS on an unchanged copy: $(grep -m1 'FAIL\|%Error\|Timeout' "$dir/run.log" || echo 'no PASS line')"
        return 1
    fi
    echo "$name: caught: $(grep -m1 'FAIL\|%Error\|Timeout' "$dir/run.log" || echo 'no PASS line')"
}

status=0

# the unchanged copy must pass, or a caught fault means nothing
run unchanged       rtl/sdram_ctrl.v      "" "" || exit 1

run trcd_short      rtl/sdram_ctrl.v      's/localparam T_RCD = 3;/localparam T_RCD = 2;/' "" || status=1
run tras_short      rtl/sdram_ctrl.v      's/localparam T_RAS = 6;/localparam T_RAS = 4;/' "" || status=1
run capture_late    rtl/sdram_ctrl.v      's/READ_LATENCY     = 4/READ_LATENCY     = 5/' "" || status=1
run capture_early   rtl/sdram_ctrl.v      's/READ_LATENCY     = 4/READ_LATENCY     = 3/' "" || status=1
run trfc_short      rtl/sdram_ctrl.v      's/localparam T_RFC = 9;/localparam T_RFC = 8;/' "" || status=1
run data_early      rtl/sdram_ctrl.v      's/dq_out     <= write_word;/dq_out     <= stage_word;/' "" || status=1
run never_driven    rtl/sdram_ctrl.v      "s/hiz <= !write_drive;/hiz <= 1'b1;/" "" || status=1
run never_forced    rtl/sdram_ctrl.v      "s/if (owed_next >= 4'd8)/if (1'b0)/" "" || status=1
run never_cold      rtl/sdram_ctrl.v      "s/cold_start <= 1'b1;/cold_start <= 1'b0;/" "" || status=1
run always_cold     rtl/sdram_ctrl.v      's/(wait_done \&\& !cold_start)/1'"'"'b0/' "" || status=1
run owed_dropped    rtl/sdram_ctrl.v      's/posedge chip_rst) begin/posedge rst) begin/;s/if (chip_rst) begin/if (rst) begin/' "" || status=1
run makeup_skipped  rtl/sdram_ctrl.v      "s/refresh_owed <= owed_next;/refresh_owed <= (state == S_INIT_MODE) ? 4'd0 : owed_next;/" "" || status=1
run slow_channel    rtl/sdram_ctrl.v      's/wait_count   <= T_RP - 1;/wait_count   <= T_RP + 12;/' "" || status=1
run no_rewind       rtl/payload_channel.v 's/iss <= flight_head;/iss <= iss;/' "" || status=1
run stripe_swapped  rtl/payload_channel.v 's/word_count\[4:1\], CHANNEL\[0\]}/word_count[4:1], ~CHANNEL[0]}/' "" || status=1
run lapse_ignored   rtl/payload_channel.v 's/if (lapsed || outage == LAPSE_CYCLES) begin/if (1'"'"'b0) begin/' "+lapse" || status=1
run model_no_decay  sim/sdram_model.v     's/if (ready \&\& now - last_restore\[index\] > T_RETENTION) begin/if (1'"'"'b0) begin/' "+lapse" || status=1
exit $status
