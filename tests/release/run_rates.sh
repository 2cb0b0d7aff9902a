#!/bin/sh
# Full-length rate, latency and SDRAM bandwidth runs of the whole chip in
# Verilator, each checked by model.check and measured; writes
# runs/release/rates.md and exits non-zero on any miss, failure or time-out.
#   tests/release/run_rates.sh [case ...]     (default: all six)
# DESIGN="files" replaces rtl/ and sim/ecp5/, BUILD_DIR and RECORD move the
# build folder and the record, SEED sets the testbench seed (1) and
# CASE_SEED the generator seed of every case (each case's own by default)
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
cd "$ROOT"
BUILD=${BUILD_DIR:-$ROOT/build/release/rates}
RECORD=${RECORD:-runs/release/rates.md}
DESIGN_OPTION=""
[ -n "${DESIGN:-}" ] && DESIGN_OPTION="--design"
LONG=$BUILD/long
TIMEOUT=${TIMEOUT:-5400}
SEED=${SEED:-1}
CASE_SEED=${CASE_SEED:-}
export SEED CASE_SEED
CASES=${*:-"rate4 rate1 latency64 stripe_mix rate4_random rate1_random"}
mkdir -p "$BUILD"
rm -f "$BUILD"/*.status "$BUILD"/*.json "$BUILD"/*.results

# the cases are written on demand and never committed
if [ -n "$CASE_SEED" ]; then
    rm -f "$BUILD/gen_cases.txt"
    for name in $CASES; do
        python3 -m model.gen_cases --long --case $name --seed "$CASE_SEED" --out "$LONG" \
            >> "$BUILD/gen_cases.txt" 2>&1 ||
            { cat "$BUILD/gen_cases.txt"; echo "run_rates: FAIL, case generation"; exit 1; }
    done
else
    python3 -m model.gen_cases --long --out "$LONG" > "$BUILD/gen_cases.txt" 2>&1 ||
        { cat "$BUILD/gen_cases.txt"; echo "run_rates: FAIL, case generation"; exit 1; }
fi
BUILD=$BUILD sh tests/top/run_case.sh ${DESIGN_OPTION:+"$DESIGN_OPTION" "$DESIGN"} \
    --cases "$LONG" --build-only rate4 ||
    { echo "run_rates: FAIL, build"; exit 1; }

# operation spacing: 3.5 M posts and 3.5 M arrivals a second are 7.0 M
# operations (142,857 ps each), one communicator's 0.8 M each 1.6 M
# (625,000 ps). The rate and bandwidth runs offer 2 % more, so that a
# sustained rate shows above its target rather than equal to it; the
# latency run is paced at the rated load exactly.
pace_of() {
    case $1 in
        rate4|rate4_random) echo 140056 ;;
        rate1|rate1_random) echo 612745 ;;
        latency64) echo 142857 ;;
        stripe_mix) echo 140056 ;;
    esac
}

run() {
    name=$1
    extra=""
    [ $name = stripe_mix ] && extra="--plusarg sdram_trace=$BUILD/$name.sdram"
    rm -f "$BUILD/$name.measure" "$BUILD/$name.sdram" "$BUILD/$name.path"
    begin=$(date +%s)
    BUILD=$BUILD sh tests/top/run_case.sh ${DESIGN_OPTION:+"$DESIGN_OPTION" "$DESIGN"} \
        --cases "$LONG" --timeout "$TIMEOUT" --seed "$SEED" \
        --plusarg pace_ps=$(pace_of $name) --plusarg measure=$BUILD/$name.measure \
        --plusarg path_trace=$BUILD/$name.path \
        --plusarg max_us=100000 $extra $name > "$BUILD/$name.run" 2>&1
    echo "$? $(( $(date +%s) - begin ))" > "$BUILD/$name.status"
}

for name in $CASES; do
    [ -n "$(pace_of $name)" ] || { echo "run_rates: unknown case $name"; exit 2; }
    run $name &
    # at most JOBS simulations side by side
    running=$((${running:-0} + 1))
    [ $running -ge ${JOBS:-6} ] && { wait; running=0; }
done
wait

# targets
for name in $CASES; do
    case $name in
        rate4) targets="--post-target 3.5e6" ;;
        rate1) targets="--post-target 0.8e6 --slices 0" ;;
        rate4_random) targets="" ;;
        rate1_random) targets="--slices 0" ;;
        latency64) targets="--latency-bound" ;;
        stripe_mix) targets="--post-target 3.5e6 --sdram $BUILD/$name.sdram" ;;
    esac
    python3 -m tests.release.measure --name $name --case "$LONG/$name.case" \
        --measure "$BUILD/$name.measure" --path "$BUILD/$name.path" $targets --results "$BUILD/$name.results" \
        --json "$BUILD/$name.json" > "$BUILD/$name.measure.txt" 2>&1
    tail -1 "$BUILD/$name.run"
    tail -1 "$BUILD/$name.measure.txt"
done

python3 -m tests.release.rates_report --build "$BUILD" --out "$RECORD" $CASES
