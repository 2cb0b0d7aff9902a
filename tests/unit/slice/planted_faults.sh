#!/bin/sh
# Runs the match slice testbench on copies of the RTL with one planted fault
# each. Every copy must fail; a fault that does not apply or a copy that
# passes makes this script fail.
top=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=${BUILD:-$top/build/slice}/planted
mkdir -p "$build"
status=0

plant() {
    name=$1; file=$2; from=$3; to=$4
    dir="$build/$name"
    mkdir -p "$dir"
    for unit in secded match_queue match_slice; do
        cp "$top/rtl/slice/$unit.v" "$dir/$unit.v"
    done
    if ! grep -qF "$from" "$dir/$file.v"; then
        echo "fault $name: line not found"; status=1; return
    fi
    python3 -c 'import sys; s=open(sys.argv[1]).read(); open(sys.argv[1],"w").write(s.replace(sys.argv[2], sys.argv[3], 1))' \
        "$dir/$file.v" "$from" "$to"
    if python3 "$top/tests/unit/slice/run_slice.py" --build "$dir/run" \
           --sources "$dir/secded.v" "$dir/match_queue.v" "$dir/match_slice.v" > "$dir/log" 2>&1; then
        echo "fault $name: NOT caught"; status=1
    else
        echo "fault $name: caught ($(grep -m1 -A1 '^FAIL' "$dir/log" | tr -s ' \n' ' ' | cut -c1-120))"
    fi
}

plant hit_beyond_park  match_slice "wire a_hit_ok   = a_park || park_state == P_NONE || prq_within;" "wire a_hit_ok   = 1'b1;"
plant miss_no_wait     match_slice "posts_done_for_cur     <= !older(posts_committed, cur_need);" "posts_done_for_cur     <= 1'b1;"
plant count_not_in_order match_slice "wire [12:0] prq_in_order = {1'b0, prq_entries} + {7'd0, late_fill};" "wire [12:0] prq_in_order = {1'b0, prq_entries};"
plant no_correction    secded "    assign fixed  = word ^ flip;" "    assign fixed  = word;"
plant compact_over_bound match_slice "        .protect_a_valid (park_state != P_NONE)," "        .protect_a_valid (1'b0),"
plant post_no_wait     match_slice "arrivals_done_for_post <= !older(arrivals_settled, q_need);" "arrivals_done_for_post <= 1'b1;"
plant scrub_no_tail_mask match_queue "p1_mask <= own_valid_q & (scrub_row == tail ? tail_mask : ALL);" "p1_mask <= own_valid_q;"
plant slot_taken_without_payload match_slice "assign slot_take = a_state == A_SLOT && a_needs_slot && slot_available;" "assign slot_take = a_state == A_SLOT && slot_available;"
plant slot_never_rebuilt match_slice "wire        slot_rebuild = slot_lost && slot_quiet && a_state != A_SLOT;" "wire        slot_rebuild = slot_lost && 1'b0;"
plant slot_rebuilt_while_out match_slice "slot_quiet <= umq_entries == 12'd0 && slot_out == 11'd0 && !slot_own_valid" "slot_quiet <= umq_entries == 12'd0 && !slot_own_valid"
plant scrub_interval_late match_queue "scrub_timer <= 16'd4;" "scrub_timer <= 16'd0;"
plant free_hold_one_cycle match_queue "free_wait <= free_push || free_pop || free_busy;" "free_wait <= free_push || free_pop;"
plant scan_valid_at_owner_row match_queue "wire [7:0]       valid_row = state == O_SCAN ? sc_row : own_row;" "wire [7:0]       valid_row = own_row;"
plant walk_link_from_owner_read match_queue "c_link <= walk_row;" "c_link <= own_next_q;"
plant scrub_fix_to_desc_row match_queue "localparam F_SCRUB_D = 2'd3;" "localparam F_SCRUB_D = 2'd2;"
exit $status
