#!/bin/sh
# Times the payload store with both SDRAM controllers out of context, seeds 1
# to 3 side by side: 120 MHz on the core clock, 167 MHz on sdram_clk. The
# controllers are read without the SYNTHESIS macro, as in `make ooc`, so the
# pin registers are timed as fabric registers.
# BUILD sets the output folder (build/payload/ooc3 by default).
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=${BUILD:-$root/build/payload/ooc3}
mkdir -p "$build"

yosys -q -l "$build/synth.log" -p "read_verilog -nosynthesis rtl/payload/sdram_ctrl.v; \
    read_verilog rtl/common/sync_bit.v rtl/common/reset_sync.v rtl/common/reset_stage.v \
        rtl/common/async_fifo.v rtl/payload/payload_channel.v rtl/payload/payload_store.v; \
    read_verilog -sv tests/unit/payload/ooc_top.v; \
    setattr -unset syn_useioff; synth_ecp5 -nowidelut -top ooc_top; delete t:ODDRX1F; tribuf -formal; \
    opt_clean; tee -o $build/ooc_top.stat stat; write_json $build/ooc_top.json" > /dev/null

printf 'ctx.addClock("clk", 120)\nctx.addClock("sdram_clk", 167)\n' > "$build/clocks.py"

for seed in 1 2 3; do
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
        --json "$build/ooc_top.json" --pre-pack "$build/clocks.py" \
        --seed $seed --log "$build/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in 1 2 3; do
    log="$build/pnr_$seed.log"
    echo "payload store and controllers, seed $seed:"
    grep -E "TRELLIS_COMB:" "$log" | tail -1
    for clock in clk sdram_clk; do
        line=$(grep -E "Max frequency for clock +'$clock'" "$log" | tail -1)
        if [ -z "$line" ]; then
            echo "FAIL: no timing report for $clock in $log"
            status=1
        else
            echo "$line"
            case "$line" in *FAIL*) status=1 ;; esac
        fi
    done
done
exit $status
