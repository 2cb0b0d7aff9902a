#!/bin/sh
# Self-checks of the ASIC link model. Against itself (its transmitter drives
# its own receiver through the lane skew) and against link_rx and link_tx,
# with the CRC errors, link drops and outbound cuts of the case, every frame
# must be delivered once and in order, and a copy without the receiver's
# sequence check must fail. Against a second instance in the matcher role,
# the observed file must pass model.check, and planted faults must fail it.
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top/selftest}
CASES=${CASES:-"smoke link_drop_mid_message credit_replay"}
SEEDS=${SEEDS:-"1 2 3"}
mkdir -p "$BUILD"
cd "$ROOT"

build() {
    rm -rf "$BUILD/$1"
    verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
        -Wno-ZERODLY --top-module tb_link_loopback -Mdir "$BUILD/$1" -o sim \
        tests/top/tb_link_loopback.sv "$2" > "$BUILD/$1.build.log" 2>&1
}

status=0
build model sim/models/asic_link.sv || { echo "loopback: FAIL (build)"; exit 1; }
for case in $CASES; do
    python3 -m tests.top.case_stim tests/cases/$case.case tests/cases/$case.expect \
        --out "$BUILD/$case.stim" || { echo "loopback $case: FAIL (stimulus)"; status=1; continue; }
    for seed in $SEEDS; do
        timeout 600 "$BUILD/model/sim" +stim="$BUILD/$case.stim" \
            +observed="$BUILD/$case.s$seed.dump" +seed=$seed > "$BUILD/$case.s$seed.log" 2>&1
        printf "loopback %s seed %s: " "$case" "$seed"
        python3 -m tests.top.loop_compare tests/cases/$case.case "$BUILD/$case.s$seed.dump" || status=1
    done
done

# planted fault: the receiver takes every frame without its sequence check,
# so the frames behind a corrupted one arrive before its replay and twice
sed 's/if (offset == 12.d0) begin/if (1) begin/' \
    sim/models/asic_link.sv > "$BUILD/asic_link_no_seq.sv"
if build no_seq "$BUILD/asic_link_no_seq.sv"; then
    timeout 600 "$BUILD/no_seq/sim" +stim="$BUILD/smoke.stim" +observed="$BUILD/no_seq.dump" \
        +seed=1 +watchdog_us=100 > "$BUILD/no_seq.log" 2>&1
    if python3 -m tests.top.loop_compare tests/cases/smoke.case "$BUILD/no_seq.dump" > "$BUILD/no_seq.result"; then
        echo "loopback planted fault: FAIL (not caught)"
        status=1
    else
        echo "loopback planted fault: caught ($(cat "$BUILD/no_seq.result"))"
    fi
else
    echo "loopback planted fault: FAIL (build)"
    status=1
fi

# the model against the link receiver and transmitter RTL; register events
# and the final completion count do not apply without the core
rm -rf "$BUILD/rtl"
if verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
        -Wno-ZERODLY -Irtl/include --top-module tb_link_rtl -Mdir "$BUILD/rtl" -o sim \
        tests/top/tb_link_rtl.sv sim/models/asic_link.sv rtl/link/*.v rtl/common/*.v \
        sim/ecp5/*.v > "$BUILD/rtl.build.log" 2>&1; then
    for case in $CASES; do
        grep -v "^Z\|^E 4 [234]" "$BUILD/$case.stim" > "$BUILD/$case.link.stim"
        timeout 900 "$BUILD/rtl/sim" +stim="$BUILD/$case.link.stim" +observed="$BUILD/$case.rtl.obs" \
            +dump="$BUILD/$case.rtl.dump" +watchdog_us=300 +tokens_off=1 > "$BUILD/$case.rtl.log" 2>&1
        printf "link RTL %s: " "$case"
        python3 -m tests.top.loop_compare tests/cases/$case.case "$BUILD/$case.rtl.dump" || status=1
    done
else
    echo "link RTL: FAIL (build, see $BUILD/rtl.build.log)"
    status=1
fi

# the receive checks: a second instance in the matcher role sends the model's
# completions and payloads; correct frames must pass model.check, and each
# planted fault must fail it
rm -rf "$BUILD/pair"
if verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD -Wno-INITIALDLY \
        -Wno-ZERODLY --top-module tb_asic_pair -Mdir "$BUILD/pair" -o sim \
        tests/top/tb_asic_pair.sv sim/models/asic_link.sv > "$BUILD/pair.build.log" 2>&1; then
    for case in ${PAIR_CASES:-wildcards collide_apa fragment_umq}; do
        python3 -m tests.top.case_stim tests/cases/$case.case tests/cases/$case.expect \
            --out "$BUILD/$case.stim" || { status=1; continue; }
        for fault in none payload duplicate missing field; do
            python3 -m tests.top.matcher_stim tests/cases/$case.case --fault $fault \
                --out "$BUILD/$case.$fault.mstim" || { status=1; continue; }
            timeout 900 "$BUILD/pair/sim" +stim="$BUILD/$case.stim" \
                +matcher_stim="$BUILD/$case.$fault.mstim" +observed="$BUILD/$case.$fault.observed" \
                +matcher_dump="$BUILD/$case.$fault.dump" +watchdog_us=200 \
                > "$BUILD/$case.$fault.log" 2>&1
            sim=$?
            python3 -m model.check tests/cases/$case.expect "$BUILD/$case.$fault.observed" \
                > "$BUILD/$case.$fault.check" 2>&1
            check=$?
            if [ $fault = none ]; then
                if [ $sim -eq 0 ] && [ $check -eq 0 ]; then
                    echo "receive checks $case: PASS ($(tail -1 "$BUILD/$case.$fault.check"))"
                else
                    echo "receive checks $case: FAIL (see $BUILD/$case.$fault.check)"
                    status=1
                fi
            elif [ $sim -eq 0 ] && [ $check -eq 0 ]; then
                echo "receive checks $case, planted $fault: FAIL (not caught)"
                status=1
            else
                echo "receive checks $case, planted $fault: caught ($(grep -m1 FAIL "$BUILD/$case.$fault.check"))"
            fi
        done
    done
else
    echo "receive checks: FAIL (build, see $BUILD/pair.build.log)"
    status=1
fi
exit $status
