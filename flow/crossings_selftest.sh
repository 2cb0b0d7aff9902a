#!/bin/sh
# flow/crossings.py and flow/timing.py on the small run of tests/cases/crossings
# and on broken copies of it; the run must pass and every copy must fail for
# its own reason
set -u
cases=tests/cases/crossings
work=${1:-build/crossings_selftest}
rm -rf "$work"
mkdir -p "$work"
status=0

check() {
    # $1 name, $2 expected exit (0 or 1), $3 text the output must hold, then the command
    name=$1 expected=$2 text=$3
    shift 3
    "$@" > "$work/$name.txt" 2>&1
    code=$?
    if [ "$expected" = 0 ] && [ $code -eq 0 ]; then
        echo "crossings self-test: $name passes"
    elif [ "$expected" = 1 ] && [ $code -eq 1 ] && grep -q -- "$text" "$work/$name.txt"; then
        echo "crossings self-test: $name rejected: $(grep -m1 -- "$text" "$work/$name.txt")"
    else
        echo "crossings self-test: FAIL: $name gave exit $code, see $work/$name.txt"
        status=1
    fi
}

python3 $cases/dump.py "$work/dump.json" || { echo "crossings self-test: FAIL, no dump"; exit 1; }

doctor() {
    # $1 output dump, $2 Python statement on cells
    python3 - "$work/dump.json" "$1" "$2" <<'PY'
import json, sys
dump = json.load(open(sys.argv[1]))
cells, nets = dump["cells"], dump["nets"]
exec(sys.argv[3])
json.dump(dump, open(sys.argv[2], "w"))
PY
}

crossings="python3 flow/crossings.py $cases/run.log --expect ref_clk_25:core_clk core_clk:tx_clk"
good="--dump $work/dump.json --exemptions $cases/exemptions.csv"

check good 0 "" $crossings $good

# the listed reset net also drives a synchronous reset, which is a data path
doctor "$work/sync_reset.json" \
    'cells["resets.core_sync.chain_TRELLIS_FF_Q"]["params"]["SRMODE"] = "LSR_OVER_CE"'
check sync_reset 1 "whose set or reset is synchronous" \
    $crossings --dump "$work/sync_reset.json" --exemptions $cases/exemptions.csv

# a register of the reference domain read by a core register, over the core period
doctor "$work/data_crossing.json" '
cells["core.sample_TRELLIS_FF_Q"] = {"type": "TRELLIS_FF", "loc": [2, 2, 0], "params": {"SRMODE": "ASYNC"},
    "ports": {"CLK": "$glbnet$core_clk", "Q": "core.sample", "DI": "resets.power_on[7]", "M": None, "CE": None, "LSR": None}}
nets["resets.power_on[7]"]["users"].append(["core.sample_TRELLIS_FF_Q", "DI", 20000])'
check data_crossing 1 "is not exempted" \
    $crossings --dump "$work/data_crossing.json" --exemptions $cases/exemptions.csv

# an exemption that names a data input
sed 's/^ref_clk_25,ctrl_clk,LSR,chip_rst/ref_clk_25,ctrl_clk,DI,clocks.started/' $cases/exemptions.csv > "$work/data_pin.csv"
check data_pin 1 "a data input is never exempted" $crossings --dump $work/dump.json --exemptions "$work/data_pin.csv"

# exemptions that match nothing
sed 's/resets.core_arst,/resets.core_arst resets.gone,/' $cases/exemptions.csv > "$work/stale_net.csv"
check stale_net 1 "no path ends on resets.gone" $crossings --dump $work/dump.json --exemptions "$work/stale_net.csv"
{ cat $cases/exemptions.csv; echo "ref_clk_25,sdram_clk,LSR,chip_rst,reset assertion"; } > "$work/stale_pair.csv"
check stale_pair 1 "reports no path from ref_clk_25 to sdram_clk" \
    $crossings --dump $work/dump.json --exemptions "$work/stale_pair.csv"

# exempted pairs without a dump, a dump without set or reset modes
check no_dump 1 "no dump to find where their paths end" $crossings --exemptions $cases/exemptions.csv
doctor "$work/no_mode.json" '
for cell in cells.values():
    cell["params"].pop("SRMODE", None)'
check no_mode 1 "gives no flip-flop's SRMODE" $crossings --dump "$work/no_mode.json" --exemptions $cases/exemptions.csv

# missing log sections, for both scripts
grep -v "Max delay" $cases/run.log > "$work/no_delays.log"
check no_delays 1 "no clock or cross-domain delay lines" \
    python3 flow/crossings.py "$work/no_delays.log" $good
check timing_good 0 "" python3 flow/timing.py $cases/run.log --clocks core_clk ctrl_clk tx_clk
grep -v "Max frequency" $cases/run.log > "$work/no_fmax.log"
check timing_no_fmax 1 "no 'Max frequency' lines" python3 flow/timing.py "$work/no_fmax.log" --clocks core_clk
grep -v "Program finished" $cases/run.log > "$work/unfinished.log"
check timing_unfinished 1 "does not end in a finished route" python3 flow/timing.py "$work/unfinished.log" --clocks core_clk

[ $status -eq 0 ] && echo "crossings self-test: PASS" || echo "crossings self-test: FAIL"
exit $status
