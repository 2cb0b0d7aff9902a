#!/bin/sh
# Run one case on the whole chip and check it against the model.
#   tests/top/run_case.sh [--icarus] [--seed N] [--timeout S] <case>
# further options: --cases DIR (case folder), --coverage (line coverage into
# <build>/<case>.coverage.dat), --design "FILES" (in place of rtl/ and
# sim/ecp5/, e.g. a netlist and cell models), --define NAME[=VALUE], --tag T
# (name of the build folder, for several builds side by side), --build-only,
# --vflags "ARGS" (more Verilator arguments), --no-build (run the existing
# build even when the sources have changed since), --runs DIR (folder of the
# run's outputs, the build folder by default), --stress N (timing stress
# seed, 0 is off)
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${BUILD:-$ROOT/build/top}
SIM=verilator
SEED=1
TIMEOUT=900
PLUSARGS=""
CASES=tests/cases
COVERAGE=0
DESIGN=""
DEFINES=""
TAG=""
BUILD_ONLY=0
VFLAGS=""
NO_BUILD=0
RUNS=""
STRESS=0
while [ $# -gt 1 ]; do
    case "$1" in
        --icarus) SIM=icarus; shift ;;
        --seed) SEED=$2; shift 2 ;;
        --timeout) TIMEOUT=$2; shift 2 ;;
        --plusarg) PLUSARGS="$PLUSARGS +$2"; shift 2 ;;
        --cases) CASES=$2; shift 2 ;;
        --coverage) COVERAGE=1; shift ;;
        --design) DESIGN=$2; shift 2 ;;
        --define) DEFINES="$DEFINES +define+$2"; shift 2 ;;
        --tag) TAG=$2; shift 2 ;;
        --build-only) BUILD_ONLY=1; shift ;;
        --vflags) VFLAGS=$2; shift 2 ;;
        --no-build) NO_BUILD=1; shift ;;
        --runs) RUNS=$2; shift 2 ;;
        --stress) STRESS=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
[ $# -eq 1 ] || { echo "usage: run_case.sh [--icarus] [--seed N] [--timeout S] <case>"; exit 2; }
CASE=$1
cd "$ROOT"
mkdir -p "$BUILD"

ELAPSED=0
fail() {
    echo "$CASE ($SIM): FAIL, $1 (${ELAPSED} s)"
    exit 1
}

[ -n "$DESIGN" ] || DESIGN="$(ls rtl/*/*.v sim/ecp5/*.v)"
SOURCES="$DESIGN sim/models/asic_link.sv sim/models/sdram_model.v \
    tests/unit/control/spi_flash_model.sv tests/top/tb_top.sv"
for f in $SOURCES $CASES/$CASE.case $CASES/$CASE.expect; do
    [ -f "$f" ] || fail "missing file $f"
done
COVER_FLAGS=""
if [ $COVERAGE = 1 ]; then
    [ $SIM = verilator ] || fail "coverage needs Verilator"
    COVER_FLAGS="--coverage-line"
    TAG="${TAG:-cov}"
    PLUSARGS="$PLUSARGS +verilator+coverage+file+$BUILD/$CASE.coverage.dat"
fi

# build once per source change
STAMP=$( (cat $SOURCES rtl/include/*.vh; echo "$DEFINES $COVER_FLAGS $VFLAGS") | sha1sum | cut -c1-16)
OUT="$BUILD/$SIM${TAG:+_$TAG}"
mkdir -p "$OUT"
if [ $NO_BUILD = 1 ]; then
    [ -f "$OUT/stamp" ] || fail "no build in $OUT"
elif [ "$(cat "$OUT/stamp" 2>/dev/null)" != "$STAMP" ]; then
    rm -f "$OUT/stamp"
    echo "building the $SIM simulation"
    if [ $SIM = verilator ]; then
        rm -rf "$OUT/obj"
        verilator --binary --timing -O2 -j 8 -Wno-fatal -Wno-WIDTH -Wno-TIMESCALEMOD \
            -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN -Irtl/include --top-module tb_top \
            $COVER_FLAGS $DEFINES $VFLAGS -Mdir "$OUT/obj" -o sim $SOURCES > "$OUT/build.log" 2>&1 ||
            fail "verilator build, see $OUT/build.log"
    else
        iverilog -g2012 -Wno-timescale -Irtl/include -s tb_top -o "$OUT/sim.vvp" \
            $(echo "$DEFINES" | sed 's/+define+/-D/g') $SOURCES \
            > "$OUT/build.log" 2>&1 || fail "icarus build, see $OUT/build.log"
    fi
    echo "$STAMP" > "$OUT/stamp"
fi
[ $BUILD_ONLY = 1 ] && { echo "$CASE ($SIM): built in $OUT"; exit 0; }

RUNS=${RUNS:-$BUILD}
mkdir -p "$RUNS"
[ $STRESS = 0 ] || PLUSARGS="$PLUSARGS +stress=$STRESS"

# stimulus from the case and its expectation
STIM="$RUNS/$CASE.stim"
python3 -m tests.top.case_stim $CASES/$CASE.case $CASES/$CASE.expect --out "$STIM" ||
    fail "case conversion"

OBSERVED="$RUNS/$CASE.observed"
LOG="$RUNS/$CASE.$SIM.log"
rm -f "$OBSERVED"
[ $COVERAGE = 1 ] && rm -f "$BUILD/$CASE.coverage.dat"
START=$(date +%s)
if [ $SIM = verilator ]; then
    timeout "$TIMEOUT" "$OUT/obj/sim" +stim="$STIM" +observed="$OBSERVED" +seed=$SEED $PLUSARGS \
        > "$LOG" 2>&1
else
    timeout "$TIMEOUT" vvp -n "$OUT/sim.vvp" +stim="$STIM" +observed="$OBSERVED" +seed=$SEED \
        $PLUSARGS > "$LOG" 2>&1
fi
STATUS=$?
ELAPSED=$(( $(date +%s) - START ))
[ $STATUS -eq 124 ] && fail "time-out after ${TIMEOUT} s, see $LOG"
[ -f "$OBSERVED" ] || fail "no observed file, see $LOG"

python3 -m model.check $CASES/$CASE.expect "$OBSERVED" > "$RUNS/$CASE.check" 2>&1
CHECK=$?
cat "$RUNS/$CASE.check" | head -30
grep "tb_top:" "$LOG" | tail -3
[ $CHECK -eq 0 ] || fail "model check, see $RUNS/$CASE.check"
[ $STATUS -eq 0 ] || fail "simulation exit status $STATUS, see $LOG"
grep -q "^tb_top: PASS" "$LOG" || fail "simulation did not report PASS, see $LOG"
echo "$CASE ($SIM): PASS in ${ELAPSED} s"
