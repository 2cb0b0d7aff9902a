#!/bin/sh
# Runs the classifier testbench on copies of the RTL with one planted fault
# each. Every copy must fail; a fault that does not apply or a copy that
# passes makes this script fail.
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD:-$top/build/cls}/planted
mkdir -p "$build"
status=0

plant() {
    name=$1; from=$2; to=$3
    copy="$build/classifier_$name.v"
    if ! grep -qF "$from" "$top/rtl/classifier/classifier.v"; then
        echo "fault $name: line not found"; status=1; return
    fi
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[2],"w").write(s.replace(sys.argv[3], sys.argv[4], 1))' \
        "$top/rtl/classifier/classifier.v" "$copy" "$from" "$to"
    iverilog -g2012 -I"$top/rtl/include" -o "$build/$name.vvp" \
        "$top/tests/unit/classifier/tb_classifier.sv" "$copy" || { echo "fault $name: does not build"; status=1; return; }
    if timeout 300 vvp -n "$build/$name.vvp" +seed=1 > "$build/$name.log" 2>&1 && grep -q "^PASS" "$build/$name.log"; then
        echo "fault $name: NOT caught"; status=1
    else
        echo "fault $name: caught ($(grep -m1 ERROR "$build/$name.log"))"
    fi
}

plant slice_fold      "ctx[7:6] ^ ctx[5:4] ^ ctx[3:2] ^ ctx[1:0];" "ctx[7:6] ^ ctx[5:4] ^ ctx[3:2];"
plant no_wildcard     "|| count_bad || any_wildcard;" "|| count_bad;"
plant no_block_wait   "!(need_block && !spare_valid) &&" ""
plant one_copy        "buffer_read1[write_addr] <= write_data;" "buffer_read0[write_addr] <= write_data;"
plant write_waits     "assign msg_ready = !rst && !(need_block" "assign msg_ready = !rst && !(need_write && pb0_rd_en) && !(need_block"
plant seq_gap         "seq_next[dec_slice] <= enq_seq + 16'd1;" "seq_next[dec_slice] <= enq_seq + 16'd2;"
plant ready_in_reset  "assign msg_ready = !rst && " "assign msg_ready = "
plant pass_queue      "assign queue_idle[q] = wr_ptr[q] == rd_ptr[q] && " "assign queue_idle[q] = "
plant pass_refill     "rd_ptr[q] && !in_flight[q] && !out_valid[q];" "rd_ptr[q] && !out_valid[q];"
plant queue_always    "wire enq_direct    = dec_bypass && !out_valid[enq_queue];" "wire enq_direct    = 1'b0;"
exit $status
