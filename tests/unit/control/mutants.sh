#!/bin/sh
# Plants one fault per copy of the unit and expects the testbench to fail on
# each. Prints one line per fault and exits non-zero if any survives.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/control}/mutants
mkdir -p "$build"

# name, file under rtl/control, sed expression, simulator (verilator or icarus);
# names given on the command line limit the run to those faults
selected="$*"

run() {
    name=$1 file=$2 expr=$3 simulator=$4
    if [ -n "$selected" ] && ! echo " $selected " | grep -q " $name "; then
        return 0
    fi
    dir=$build/$name
    rm -rf "$dir" && mkdir -p "$dir/rtl"
    cp "$root"/rtl/common/sync_bit.v "$root"/rtl/common/reset_sync.v "$root"/rtl/control/*.v "$dir/rtl/"
    sed -i "$expr" "$dir/rtl/$file"
    if cmp -s "$dir/rtl/$file" "$root/rtl/control/$file"; then
        echo "$name: NOT PLANTED"
        return 1
    fi
    sources="$dir/rtl/sync_bit.v $dir/rtl/reset_sync.v $dir/rtl/spi_port.v $dir/rtl/flash_bridge.v
             $dir/rtl/control.v $dir/rtl/error_log.v $dir/rtl/core_regs.v $root/sim/ecp5/USRMCLK.v
             $here/spi_flash_model.sv $here/tb_control.sv"
    if [ "$simulator" = icarus ]; then
        iverilog -g2012 -Wno-timescale -I"$here" -o "$dir/tb.vvp" $sources > "$dir/build.log" 2>&1 ||
            { echo "$name: BUILD FAILED"; return 1; }
        (cd "$dir" && timeout 900 vvp -n tb.vvp +quick > run.log 2>&1)
    else
        verilator --binary --timing -j 0 -O2 --top-module tb_control -Wno-fatal -Wno-lint -Wno-style \
            -Wno-TIMESCALEMOD -I"$here" --Mdir "$dir/obj" $sources > "$dir/build.log" 2>&1 ||
            { echo "$name: BUILD FAILED"; return 1; }
        (cd "$dir" && timeout 900 ./obj/Vtb_control > run.log 2>&1)
    fi
    if grep -q '^tb_control: PASS' "$dir/run.log"; then
        echo "$name: SURVIVED"
        return 1
    fi
    echo "$name: caught: $(grep -m1 'FAIL' "$dir/run.log" || echo 'no PASS line')"
}

status=0
run golden_open       flash_bridge.v 's/permitted = open || (word\[8\] \&\& where < GOLDEN_BASE);/permitted = 1'"'"'b1;/' verilator || status=1
run golden_base_open  flash_bridge.v 's/where < GOLDEN_BASE/where <= GOLDEN_BASE/' verilator || status=1
run layout_reversed   flash_bridge.v 's/where < GOLDEN_BASE/where >= GOLDEN_BASE/' verilator || status=1
run hold_asserted     control.v      "s/assign flash_hold_n = 1'b1;/assign flash_hold_n = 1'b0;/" verilator || status=1
run miso_one_late     spi_port.v     "s/if (bits_after == 7'd32) begin/if (bits_after == 7'd33) begin/" verilator || status=1
run cut_unflagged     spi_port.v     's/bit_count != 7'"'"'d0 \&\& bit_count < frame_bits/bit_count != 7'"'"'d0 \&\& bit_count < 7'"'"'d8/' verilator || status=1
run refuse_ignored    control.v      's/                if (ready_s) begin/                if (1'"'"'b1) begin/' verilator || status=1
run pulse_in_ctrl_rst control.v      '0,/posedge board_rst/s//posedge ctrl_rst/; 0,/if (board_rst)/s//if (ctrl_rst)/' verilator || status=1
run load_drops_event  core_regs.v    's/accumulator\[0\] <= counted;/accumulator[0] <= 1'"'"'b0;/' verilator || status=1
run snapshot_stale    core_regs.v    's/shadow_ram\[sum_slot\] <= live_next;/shadow_ram[sum_slot] <= sum_live;/' verilator || status=1
run lfsr_short        core_regs.v    's/accumulator\[5\] ~^ accumulator\[4\]/accumulator[4] ~^ accumulator[3]/' verilator || status=1
run write_keeps_count core_regs.v    's/if (read_pass\[0\] || write_hit)/if (read_pass[0])/' verilator || status=1
run clear_skipped     core_regs.v    's/clear_wait    <= 1'"'"'b1;/clear_wait    <= 1'"'"'b0;/' verilator || status=1
run word_always_read  core_regs.v    's/deselect\[w\] <= bus_addr != word_address/deselect[w] <= w == 0 ? 1'"'"'b0 : bus_addr != word_address/' verilator || status=1
run log_never_full    error_log.v    's/wire       full            = entries\[6\];/wire       full            = 1'"'"'b0;/' verilator || status=1
run log_grant_all     error_log.v    's/assign grant\[i\] = hold_valid\[i\] \&\& !(|hold_valid\[i-1:0\]);/assign grant[i] = hold_valid[i];/' verilator || status=1
run miso_unreset      spi_port.v     '0,/spi_miso      <= 1'"'"'b0;/s///' icarus || status=1
run cs_sync_reset     spi_port.v     's/sync_bit cs_sync (.clk(clk), .rst(1'"'"'b0)/sync_bit #(.RESET_VALUE(1)) cs_sync (.clk(clk), .rst(rst)/' verilator || status=1
run arm_unsettled     spi_port.v     's/if (cs_n_s \&\& settled)/if (cs_n_s)/' verilator || status=1
run refusal_not_done  flash_bridge.v 's/^ *done_flag    <= 1'"'"'b1;$//' verilator || status=1
run done_cleared      flash_bridge.v 's/^\( *\)header      <= reg_write_data\[8\]/\1done_flag   <= 1'"'"'b0;\n&/' verilator || status=1
exit $status
