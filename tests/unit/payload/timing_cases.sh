#!/bin/sh
# Runs the payload store testbench at the chosen SDRAM clock phase and read
# latency, which must pass, and at settings that must fail, each with the
# message of the check that catches it. Usage: timing_cases.sh [sweep]
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
top=${BUILD:-$root/build/payload}
build=$top/timing
mkdir -p "$build"

# one testbench binary per read latency, the design default being the one ci built
default=$(sed -n 's/.*parameter READ_LATENCY *= *\([0-9]*\).*/\1/p' "$root/rtl/payload/sdram_ctrl.v")

binary() {
    latency=$1
    if [ "$latency" = "$default" ] && [ -x "$top/verilator/Vtb_payload" ]; then
        echo "$top/verilator/Vtb_payload"
        return 0
    fi
    dir=$build/latency$latency
    if [ ! -x "$dir/obj/Vtb_payload" ]; then
        mkdir -p "$dir"
        sed "s/parameter READ_LATENCY     = [0-9]*/parameter READ_LATENCY     = $latency/" \
            "$root/rtl/payload/sdram_ctrl.v" > "$dir/sdram_ctrl.v"
        verilator --binary --timing -j 0 -O2 --top-module tb_payload -Wno-fatal -Wno-lint -Wno-style \
            -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --Mdir "$dir/obj" \
            "$root/rtl/common/sync_bit.v" "$root/rtl/common/reset_sync.v" "$root/rtl/common/reset_stage.v" "$root/rtl/common/stream_register.v" \
            "$root/rtl/common/async_fifo.v" \
            "$dir/sdram_ctrl.v" "$root/rtl/payload/payload_channel.v" "$root/rtl/payload/payload_store.v" \
            "$root/sim/ecp5/ODDRX1F.v" "$root/sim/models/sdram_model.v" "$root/tests/unit/payload/tb_payload.sv" \
            > "$dir/build.log" 2>&1 || { echo "latency $latency: BUILD FAILED"; return 1; }
    fi
    echo "$dir/obj/Vtb_payload"
}

status=0

# expect is PASS or the message that must appear
run() {
    name=$1 latency=$2 phase=$3 expect=$4
    bin=$(binary "$latency") || { status=1; return; }
    log=$build/$name.log
    timeout 300 "$bin" +seed=1 +phase="$phase" > "$log" 2>&1
    if grep -q '^PASS' "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
        result=PASS
    else
        result=FAIL
    fi
    if [ "$expect" = PASS ]; then
        if [ $result = PASS ]; then
            echo "$name (phase $phase, latency $latency): passes as it must: $(grep -m1 'margins' "$log")"
        else
            echo "$name (phase $phase, latency $latency): FAILS: $(grep -m1 'FAIL\|%Error' "$log")"
            status=1
        fi
    elif [ $result = PASS ]; then
        echo "$name (phase $phase, latency $latency): PASSES, but must fail with '$expect'"
        status=1
    elif grep -q "$expect" "$log"; then
        echo "$name (phase $phase, latency $latency): fails as it must: $(grep -m1 "$expect" "$log")"
    else
        echo "$name (phase $phase, latency $latency): fails, but not with '$expect': $(grep -m1 'FAIL\|%Error' "$log")"
        status=1
    fi
}

if [ "${1:-}" = sweep ]; then
    for latency in 3 4 5; do
        for phase in 90 108 126 135 144 153 162 171 180 189 198 207 216 225 234 252 270 288 306; do
            bin=$(binary "$latency") || exit 1
            log=$build/sweep_${latency}_$phase.log
            timeout 300 "$bin" +seed=1 +phase="$phase" > "$log" 2>&1
            if grep -q '^PASS' "$log" && ! grep -q 'FAIL\|%Error' "$log"; then
                echo "latency $latency phase $phase: PASS $(grep -m1 'channel A margins' "$log" | sed 's/.*(ps): //')"
            else
                echo "latency $latency phase $phase: FAIL, $(grep -m1 'FAIL\|%Error' "$log" | sed 's/.* ns: //')"
            fi
        done
    done
    exit 0
fi

run chosen        4 180 PASS
run old_setting   3 180 "read data mismatch"
run phase_early   4 144 "read word outside every capture window"
run phase_late    4 216 "read word outside every capture window"
run command_setup 4 90  "command or address setup"
run command_hold  4 315 "command or address hold"
exit $status
