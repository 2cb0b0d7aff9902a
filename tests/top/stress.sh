#!/bin/sh
# Cases on the whole chip under timing stress, each on a range of stress
# seeds, a few runs at a time; fails if any run fails.
#   tests/top/stress.sh [--jobs J] [--first N] [--count N] [--runs DIR] <case> ...
set -u
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
JOBS=3
FIRST=1
COUNT=50
RUNS=$ROOT/build/stress
TIMEOUT=1800

# one run, started by the loop below
if [ "${1:-}" = "--one" ]; then
    RUNS=$2 TIMEOUT=$3 CASE=$4 SEED=$5
    DIR=$RUNS/$CASE/seed$SEED
    rm -rf "$DIR"
    mkdir -p "$DIR"
    sh "$ROOT/tests/top/run_case.sh" --tag stress --no-build --runs "$DIR" --timeout "$TIMEOUT" \
        --seed "$SEED" --stress "$SEED" "$CASE" > "$DIR/run.txt" 2>&1
    echo $? > "$DIR/status"
    tail -1 "$DIR/run.txt" | sed "s/^$CASE /$CASE seed $SEED /"
    exit 0
fi

while [ $# -gt 0 ]; do
    case "$1" in
        --jobs) JOBS=$2; shift 2 ;;
        --first) FIRST=$2; shift 2 ;;
        --count) COUNT=$2; shift 2 ;;
        --runs) RUNS=$2; shift 2 ;;
        --timeout) TIMEOUT=$2; shift 2 ;;
        -*) echo "unknown option $1"; exit 2 ;;
        *) break ;;
    esac
done
[ $# -ge 1 ] || { echo "usage: stress.sh [--jobs J] [--first N] [--count N] <case> ..."; exit 2; }
cd "$ROOT"

# one build before the parallel runs, which would clash building it
sh tests/top/run_case.sh --tag stress --build-only "$1" || exit 1

LAST=$((FIRST + COUNT - 1))
# seed by seed, so that a run cut short has every case on its first seeds
for SEED in $(seq "$FIRST" "$LAST"); do
    for CASE in "$@"; do
        echo "$CASE $SEED"
    done
done | xargs -P "$JOBS" -n 2 sh "$0" --one "$RUNS" "$TIMEOUT"

python3 tests/top/stress_summary.py --runs "$RUNS" --first "$FIRST" --count "$COUNT" "$@"
