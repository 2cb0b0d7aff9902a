#!/bin/sh
# Line coverage of rtl/ over a set of chip cases in Verilator, merged with
# verilator_coverage; writes runs/release/coverage.md (RECORD moves it) and
# exits non-zero when a case fails, a coverage file is missing or the total is
# below 90 %.
#   tests/release/coverage.sh [case ...]
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
BUILD=$ROOT/build/release/coverage
TIMEOUT=${TIMEOUT:-3600}
JOBS=${JOBS:-8}
RECORD=${RECORD:-runs/release/coverage.md}
CASES=${*:-"smoke collide_apa collide_pap wildcards ecc_append_single ecc_double_abort \
    ecc_stuck_bit ecc_scrub_single link_drop_mid_message sdram_reset_write_burst sdram_reset_read_burst \
    core_reset_sync credit_replay refresh_stall burst_r5_outbound_drop umq_full_rendezvous \
    prq_full_refused park_latency payload_write_before_read"}
mkdir -p "$BUILD"
rm -f "$BUILD"/*.coverage.dat "$BUILD"/*.status "$BUILD"/merged.*

BUILD=$BUILD sh tests/top/run_case.sh --coverage --build-only smoke ||
    { echo "coverage: FAIL, build"; exit 1; }

run() {
    begin=$(date +%s)
    BUILD=$BUILD sh tests/top/run_case.sh --coverage --timeout "$TIMEOUT" $1 > "$BUILD/$1.run" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$BUILD/$1.status"
}

running=0
for name in $CASES; do
    run $name &
    running=$((running + 1))
    if [ $running -ge $JOBS ]; then
        wait
        running=0
    fi
done
wait

status=0
dats=""
for name in $CASES; do
    tail -1 "$BUILD/$name.run"
    if [ -f "$BUILD/$name.coverage.dat" ]; then
        dats="$dats $BUILD/$name.coverage.dat"
    else
        echo "coverage: no coverage file for $name"
        status=1
    fi
    [ "$(cut -d' ' -f1 "$BUILD/$name.status" 2>/dev/null)" = 0 ] || status=1
done
[ -n "$dats" ] || { echo "coverage: FAIL, no coverage data"; exit 1; }

verilator_coverage --write "$BUILD/merged.dat" $dats &&
    verilator_coverage --write-info "$BUILD/merged.info" "$BUILD/merged.dat" &&
    verilator_coverage --annotate "$BUILD/annotated" --annotate-min 1 "$BUILD/merged.dat" \
        > "$BUILD/annotate.txt" 2>&1 ||
    { echo "coverage: FAIL, verilator_coverage"; exit 1; }

python3 -m tests.release.coverage_report --info "$BUILD/merged.info" --build "$BUILD" \
    --out "$RECORD" $CASES || status=1
exit $status
