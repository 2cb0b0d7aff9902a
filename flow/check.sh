#!/bin/sh
# runs one named check and records its result and its seconds in
# build/results.txt; a check listed in tests/known_misses.txt must still run
# and fail, and is reported as a known miss rather than hidden
name=$1
shift
[ "$1" = "--" ] && shift
results=${RESULTS:-build/results.txt}
mkdir -p "$(dirname "$results")" build/logs
log=build/logs/$name.log

listed=0
if grep -q "^$name[[:space:]]" tests/known_misses.txt 2>/dev/null; then
    listed=1
fi

begin=$(date +%s)
"$@" > "$log" 2>&1
code=$?
seconds=$(( $(date +%s) - begin ))
tail -n 15 "$log"

if [ $code -eq 0 ] && [ $listed -eq 0 ]; then
    echo "PASS $name $seconds" >> "$results"
    echo "check $name: PASS ($seconds s)"
    exit 0
elif [ $code -ne 0 ] && [ $listed -eq 1 ]; then
    echo "KNOWN_MISS $name $seconds" >> "$results"
    echo "check $name: KNOWN MISS (exit $code, $seconds s), see tests/known_misses.txt"
    exit 0
elif [ $code -eq 0 ]; then
    echo "FAIL $name $seconds passes but is listed as a known miss" >> "$results"
    echo "check $name: FAIL: passes, so it must leave tests/known_misses.txt"
    exit 1
else
    echo "FAIL $name $seconds" >> "$results"
    echo "check $name: FAIL (exit $code, $seconds s), log in $log"
    exit 1
fi
