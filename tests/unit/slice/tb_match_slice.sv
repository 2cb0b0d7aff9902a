`timescale 1ns / 1ps

module tb_match_slice;

    localparam MAX_OPS = 20000;
    localparam MAX_EVENTS = 64;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = !clk;

    // operation streams

    reg         arr_valid;
    wire        arr_ready;
    reg  [15:0] arr_seq;
    reg  [63:0] arr_match;
    reg  [31:0] arr_handle, arr_length;
    reg         arr_rendezvous;
    reg  [8:0]  arr_bytes;
    reg  [5:0]  arr_block;

    reg         post_valid;
    wire        post_ready;
    reg  [15:0] post_seq;
    reg  [63:0] post_match;
    reg  [31:0] post_handle, post_length;

    wire        cmp_valid;
    reg         cmp_ready;
    wire [3:0]  cmp_status;
    wire        cmp_unexpected, cmp_rendezvous;
    wire [31:0] cmp_handle, cmp_msgid, cmp_length;
    wire [63:0] cmp_match;
    wire [15:0] cmp_seq;
    wire [8:0]  cmp_bytes;
    wire [1:0]  cmp_source;
    wire [5:0]  cmp_block;
    wire [11:0] cmp_slot;

    wire        pw_valid;
    reg         pw_ready;
    wire [5:0]  pw_block;
    wire [11:0] pw_slot;
    wire [8:0]  pw_bytes;

    reg         slot_free_valid;
    reg  [11:0] slot_free_slot;

    reg         scrub_enable;
    reg  [15:0] scrub_interval;
    reg         ecc_inject_valid, ecc_inject_store, ecc_inject_word, ecc_inject_sticky;
    reg  [6:0]  ecc_inject_bit;

    wire ev_post, ev_arrival, ev_match_expected, ev_match_unexpected, ev_post_refused;
    wire ev_ecc_corrected, ev_ecc_double, ev_compact_row;
    wire [11:0] prq_count;
    wire [10:0] umq_count;
    wire [8:0]  prq_free_rows, umq_free_rows;
    wire        err_valid;
    wire [7:0]  err_code;
    wire [31:0] err_info;

    match_slice #(.SLICE_ID(2'd1)) dut (
        .clk(clk), .rst(rst),
        .arr_valid(arr_valid), .arr_ready(arr_ready), .arr_seq(arr_seq), .arr_match(arr_match),
        .arr_handle(arr_handle), .arr_length(arr_length), .arr_rendezvous(arr_rendezvous),
        .arr_bytes(arr_bytes), .arr_block(arr_block),
        .post_valid(post_valid), .post_ready(post_ready), .post_seq(post_seq),
        .post_match(post_match), .post_handle(post_handle), .post_length(post_length),
        .post_rendezvous(1'b0), .post_bytes(9'd0), .post_block(6'd0),
        .cmp_valid(cmp_valid), .cmp_ready(cmp_ready), .cmp_status(cmp_status),
        .cmp_unexpected(cmp_unexpected), .cmp_rendezvous(cmp_rendezvous),
        .cmp_handle(cmp_handle), .cmp_msgid(cmp_msgid), .cmp_match(cmp_match),
        .cmp_length(cmp_length), .cmp_seq(cmp_seq), .cmp_bytes(cmp_bytes),
        .cmp_source(cmp_source), .cmp_block(cmp_block), .cmp_slot(cmp_slot),
        .pw_valid(pw_valid), .pw_ready(pw_ready), .pw_block(pw_block), .pw_slot(pw_slot),
        .pw_bytes(pw_bytes),
        .slot_free_valid(slot_free_valid), .slot_free_slot(slot_free_slot),
        .scrub_enable(scrub_enable), .scrub_interval(scrub_interval),
        .ecc_inject_valid(ecc_inject_valid), .ecc_inject_store(ecc_inject_store),
        .ecc_inject_word(ecc_inject_word), .ecc_inject_bit(ecc_inject_bit),
        .ecc_inject_sticky(ecc_inject_sticky),
        .ev_post(ev_post), .ev_arrival(ev_arrival), .ev_match_expected(ev_match_expected),
        .ev_match_unexpected(ev_match_unexpected), .ev_post_refused(ev_post_refused),
        .ev_ecc_corrected(ev_ecc_corrected), .ev_ecc_double(ev_ecc_double),
        .ev_compact_row(ev_compact_row),
        .prq_count(prq_count), .umq_count(umq_count),
        .prq_free_rows(prq_free_rows), .umq_free_rows(umq_free_rows),
        .err_valid(err_valid), .err_code(err_code), .err_info(err_info)
    );

    // stimulus tables

    integer     a_total = 0, p_total = 0, e_total = 0;
    integer     a_time [0:MAX_OPS-1];
    reg  [15:0] a_seq_t [0:MAX_OPS-1];
    reg  [63:0] a_match_t [0:MAX_OPS-1];
    reg  [31:0] a_handle_t [0:MAX_OPS-1];
    reg  [31:0] a_length_t [0:MAX_OPS-1];
    reg         a_rdv_t [0:MAX_OPS-1];
    reg  [8:0]  a_bytes_t [0:MAX_OPS-1];
    reg  [5:0]  a_block_t [0:MAX_OPS-1];
    integer     p_time [0:MAX_OPS-1];
    reg  [15:0] p_seq_t [0:MAX_OPS-1];
    reg  [63:0] p_match_t [0:MAX_OPS-1];
    reg  [31:0] p_handle_t [0:MAX_OPS-1];
    reg  [31:0] p_length_t [0:MAX_OPS-1];
    integer     e_time [0:MAX_EVENTS-1];
    integer     e_kind [0:MAX_EVENTS-1];
    integer     e_a [0:MAX_EVENTS-1];
    integer     e_b [0:MAX_EVENTS-1];
    integer     e_c [0:MAX_EVENTS-1];
    integer     e_d [0:MAX_EVENTS-1];

    integer trace = 0, mark = -1, mark_cycle = -1, mark_done = -1;
    integer pw_stall = 0, cmp_stall = 0, seed = 1, quiet = 2000, limit = 4000000;
    integer window = 1 << 30, oldest = 0;
    integer offer_cycle [0:65535];
    integer max_arrival_wait = 0;
    integer out_file;
    reg [1023:0] stim_path, out_path;

    task load;
        integer fd, got, t, a, b, c, d, e, f;
        reg [7:0] kind;
        reg [63:0] m;
        reg [31:0] h, len;
        begin
            fd = $fopen(stim_path, "r");
            if (fd == 0) begin
                $display("FATAL cannot open stimulus %0s", stim_path);
                $finish;
            end
            while (!$feof(fd)) begin
                got = $fscanf(fd, " %c", kind);
                if (got == 1) begin
                    case (kind)
                        "A": begin
                            got = $fscanf(fd, " %d %d %h %h %h %d %d %d", t, a, m, h, len, b, c, d);
                            a_time[a_total] = t; a_seq_t[a_total] = a; a_match_t[a_total] = m;
                            a_handle_t[a_total] = h; a_length_t[a_total] = len;
                            a_rdv_t[a_total] = b; a_bytes_t[a_total] = c; a_block_t[a_total] = d;
                            a_total = a_total + 1;
                        end
                        "P": begin
                            got = $fscanf(fd, " %d %d %h %h %h", t, a, m, h, len);
                            p_time[p_total] = t; p_seq_t[p_total] = a; p_match_t[p_total] = m;
                            p_handle_t[p_total] = h; p_length_t[p_total] = len;
                            p_total = p_total + 1;
                        end
                        "E", "S": begin
                            if (kind == "E")
                                got = $fscanf(fd, " %d %d %d %d %d", t, a, b, c, d);
                            else
                                got = $fscanf(fd, " %d %d %d", t, a, b);
                            e_time[e_total] = t; e_kind[e_total] = kind == "E";
                            e_a[e_total] = a; e_b[e_total] = b; e_c[e_total] = c; e_d[e_total] = d;
                            e_total = e_total + 1;
                        end
                        default: begin
                            $display("FATAL unknown stimulus record %c", kind);
                            $finish;
                        end
                    endcase
                end
            end
            $fclose(fd);
        end
    endtask

    // random stalls

    reg [31:0] lfsr = 32'h1;
    function [31:0] step(input [31:0] x);
        step = {x[30:0], x[31] ^ x[21] ^ x[1] ^ x[0]};
    endfunction
    reg [31:0] r1, r2;

    // slot returns from the completion builder, after a random delay

    integer free_total = 0, free_done = 0;
    reg  [11:0] free_slot_q [0:MAX_OPS-1];
    integer     free_time_q [0:MAX_OPS-1];

    integer cycle = 0;
    integer a_next = 0, p_next = 0, e_next = 0;
    integer outstanding = 0;
    integer completions = 0, writes = 0;
    integer last_activity = 0, first_accept = -1, last_completion = 0;
    integer corrected = 0, doubles = 0, compact_rows = 0, errors_logged = 0;
    integer cover_park_release_compaction = 0, cover_blocked = 0, cover_park = 0;
    integer cover_refused_low = 0, cover_same_cycle = 0, cover_wb_dropped = 0;
    integer max_prq = 0, max_umq = 0, min_prq_free = 256, min_umq_free = 256;
    reg [1:0] park_state_before;

    // cycles by pipe and owner state after the mark, for +profile
    integer profile = 0;
    integer q_cycles [0:7];
    integer a_cycles [0:7];
    integer umq_cycles [0:63];
    integer prq_cycles [0:63];
    integer post_starved = 0, arrival_starved = 0;

    // cycles between the starts of successive scrub reads of each store
    integer prq_scrub_last = -1, umq_scrub_last = -1;
    integer scrub_gap_min = 1 << 30, scrub_gap_max = 0;
    initial begin
        for (int i = 0; i < 8; i++) begin q_cycles[i] = 0; a_cycles[i] = 0; end
        for (int i = 0; i < 64; i++) begin umq_cycles[i] = 0; prq_cycles[i] = 0; end
    end

    function [8*12-1:0] status_name(input [3:0] s);
        case (s)
            4'd0: status_name = "MATCH";
            4'd1: status_name = "POST_REFUSED";
            4'd2: status_name = "PRQ_ECC";
            4'd3: status_name = "UMQ_ECC";
            4'd4: status_name = "PAYLOAD_LOST";
            default: status_name = "MALFORMED";
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("stim=%s", stim_path)) begin
            $display("FATAL no +stim");
            $finish;
        end
        if (!$value$plusargs("out=%s", out_path)) begin
            $display("FATAL no +out");
            $finish;
        end
        void'($value$plusargs("pw_stall=%d", pw_stall));
        void'($value$plusargs("cmp_stall=%d", cmp_stall));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("quiet=%d", quiet));
        void'($value$plusargs("limit=%d", limit));
        void'($value$plusargs("trace=%d", trace));
        void'($value$plusargs("mark=%d", mark));
        void'($value$plusargs("window=%d", window));
        void'($value$plusargs("profile=%d", profile));
        lfsr = seed * 32'h9E3779B9 + 32'h1;
        load();
        out_file = $fopen(out_path, "w");
        arr_valid = 0; post_valid = 0; cmp_ready = 0; pw_ready = 0;
        slot_free_valid = 0; slot_free_slot = 0;
        scrub_enable = 0; scrub_interval = 16'd1000;
        ecc_inject_valid = 0; ecc_inject_store = 0; ecc_inject_word = 0;
        ecc_inject_sticky = 0; ecc_inject_bit = 0;
        arr_seq = 0; arr_match = 0; arr_handle = 0; arr_length = 0; arr_rendezvous = 0;
        arr_bytes = 0; arr_block = 0;
        post_seq = 0; post_match = 0; post_handle = 0; post_length = 0;
        repeat (5) @(posedge clk);
        #1 rst = 0;
    end

    always @(posedge clk) if (!rst) begin
        cycle <= cycle + 1;

        // transfers of the cycle that just ended
        if ((arr_valid && arr_ready && arr_seq == mark) || (post_valid && post_ready && post_seq == mark))
            mark_cycle = cycle;
        if (arr_valid && arr_ready) begin
            a_next = a_next + 1;
            outstanding = outstanding + 1;
            if (first_accept < 0) first_accept = cycle;
            last_activity = cycle;
            if (post_valid && post_ready) cover_same_cycle = cover_same_cycle + 1;
        end
        if (post_valid && post_ready) begin
            p_next = p_next + 1;
            if (first_accept < 0) first_accept = cycle;
            last_activity = cycle;
        end
        if (cmp_valid && cmp_seq == mark && mark_cycle >= 0 && mark_done < 0)
            mark_done = cycle;
        if (cmp_valid && cmp_ready) begin
            $fwrite(out_file, "C %0s 1 %0d %0d %0d 0x%08x 0x%08x 0x%08x 0x%04x 0x%04x 0x%08x %0d %0d %0d %0d\n",
                    status_name(cmp_status), cmp_unexpected, cmp_rendezvous, cmp_bytes,
                    cmp_handle, cmp_msgid, cmp_match[31:0], cmp_match[47:32], cmp_match[63:48],
                    cmp_length, cmp_seq, cmp_source, cmp_block, cmp_slot);
            completions = completions + 1;
            last_activity = cycle;
            last_completion = cycle;
            if (cmp_msgid != 0 && (cmp_status == 4'd0 || cmp_status == 4'd3))
                outstanding = outstanding - 1;
            if (cmp_source == 2'd2) begin
                free_slot_q[free_total] = cmp_slot;
                free_time_q[free_total] = cycle + 20 + (lfsr % 50);
                free_total = free_total + 1;
            end
        end
        if (pw_valid && pw_ready) begin
            $fwrite(out_file, "W %0d %0d %0d %0d\n", pw_block, pw_slot, pw_bytes, dut.a_msgid);
            writes = writes + 1;
            last_activity = cycle;
        end
        // from the cycle an arrival is first offered to its umq append or
        // its expected match
        if ((dut.umq_append_done || (dut.prq_ack && dut.prq_consume))
            && cycle - offer_cycle[dut.a_seq] > max_arrival_wait)
            max_arrival_wait = cycle - offer_cycle[dut.a_seq];
        if (ev_ecc_corrected) corrected = corrected + 1;
        if (ev_ecc_double) doubles = doubles + 1;
        if (ev_compact_row) compact_rows = compact_rows + 1;
        if (err_valid) begin
            errors_logged = errors_logged + 1;
            $fwrite(out_file, "L 0x%02x 0x%08x\n", err_code, err_info);
        end
        if (prq_count > max_prq) max_prq = prq_count;
        if (umq_count > max_umq) max_umq = umq_count;
        if (prq_free_rows < min_prq_free) min_prq_free = prq_free_rows;
        if (umq_free_rows < min_umq_free) min_umq_free = umq_free_rows;

        if (trace) begin
            if (dut.prq_result_valid && dut.prq_ack)
                $display("%0d arr seq %0d park %0d hit %0d within %0d consume %0d stop %0d/%0d tail %0d/%0d posts_committed %0d need %0d",
                         cycle, dut.a_seq, dut.a_park, dut.prq_hit, dut.prq_within, dut.prq_consume,
                         dut.prq_stop_row, dut.prq_stop_n, dut.prq_tail, dut.prq_fill,
                         dut.posts_committed, dut.a_need);
            if (dut.umq_result_valid && dut.umq_ack)
                $display("%0d post seq %0d hit %0d stop %0d/%0d settled %0d need %0d",
                         cycle, dut.q_seq, dut.umq_hit, dut.umq_stop_row, dut.umq_stop_n,
                         dut.arrivals_settled, dut.q_need);
            if (dut.prq_append_done)
                $display("%0d post seq %0d stored at %0d/%0d", cycle, dut.q_seq, dut.prq_tail, dut.prq_fill);
            if (dut.umq_append_done)
                $display("%0d arr seq %0d stored", cycle, dut.a_seq);
            if (dut.prq_scan_start)
                $display("%0d prq scan from %0d/%0d park %0d state a %0d cur %0d park %0d",
                         cycle, dut.prq_from_row, dut.prq_from_low,
                         dut.prq_park_valid, dut.a_state, dut.cur_state, dut.park_state);
            if (dut.prq.state == 5'd6 && dut.prq.c_find == dut.prq.head && !dut.prq.c_prev_valid)
                $display("%0d prq compaction", cycle);
        end

        if (mark_cycle >= 0 && outstanding > 0) begin
            q_cycles[dut.q_state] = q_cycles[dut.q_state] + 1;
            a_cycles[dut.a_state] = a_cycles[dut.a_state] + 1;
            umq_cycles[dut.umq.state] = umq_cycles[dut.umq.state] + 1;
            prq_cycles[dut.prq.state] = prq_cycles[dut.prq.state] + 1;
            if (dut.q_state == 3'd0 && !post_valid) post_starved = post_starved + 1;
            if (dut.a_state == 3'd0 && !arr_valid) arrival_starved = arrival_starved + 1;
        end

        if (dut.prq.state == 6'd14) begin
            if (prq_scrub_last >= 0 && cycle - prq_scrub_last < scrub_gap_min) scrub_gap_min = cycle - prq_scrub_last;
            if (prq_scrub_last >= 0 && cycle - prq_scrub_last > scrub_gap_max) scrub_gap_max = cycle - prq_scrub_last;
            prq_scrub_last = cycle;
        end
        if (dut.umq.state == 6'd14) begin
            if (umq_scrub_last >= 0 && cycle - umq_scrub_last < scrub_gap_min) scrub_gap_min = cycle - umq_scrub_last;
            if (umq_scrub_last >= 0 && cycle - umq_scrub_last > scrub_gap_max) scrub_gap_max = cycle - umq_scrub_last;
            umq_scrub_last = cycle;
        end
        if (!scrub_enable) begin
            prq_scrub_last = -1;
            umq_scrub_last = -1;
        end

        // reachability of the model's cases
        if (dut.park_state == 2'd1 && dut.cur_state == 2'd2
            && dut.prq.state >= 5'd6 && dut.prq.state <= 5'd13)
            cover_park_release_compaction = cover_park_release_compaction + 1;
        if (park_state_before != 2'd0 && dut.park_state == 2'd0 && dut.cur_state == 2'd2)
            cover_blocked = cover_blocked + 1;
        if (dut.park_state == 2'd1 && dut.a_state == 3'd1 && !dut.a_park)
            cover_park = cover_park + 1;
        if (dut.q_state == 3'd6 && dut.prq_entries < 12'd2032)
            cover_refused_low = cover_refused_low + 1;
        if (dut.prq.wb_pending && !dut.prq.wb_b && dut.prq.b_we[dut.prq.wb_lane]
            && dut.prq.b_addr == dut.prq.wb_addr)
            cover_wb_dropped = cover_wb_dropped + 1;
        park_state_before = dut.park_state;

        // drive the next cycle
        lfsr = step(step(lfsr));
        r1 = lfsr;
        lfsr = step(step(lfsr));
        r2 = lfsr;
        pw_ready  <= (r1 % 100) >= pw_stall;
        cmp_ready <= (r2 % 100) >= cmp_stall;

        // a shared intake in sequence order: an operation waits while one
        // more than window places older is still not accepted
        oldest = 1 << 30;
        if (a_next < a_total) oldest = a_seq_t[a_next];
        if (p_next < p_total && p_seq_t[p_next] < oldest) oldest = p_seq_t[p_next];

        if (a_next < a_total && a_time[a_next] <= cycle && outstanding < 1016
            && a_seq_t[a_next] - oldest < window) begin
            if (!arr_valid || arr_ready)
                offer_cycle[a_seq_t[a_next]] = cycle + 1;
            arr_valid      <= 1;
            arr_seq        <= a_seq_t[a_next];
            arr_match      <= a_match_t[a_next];
            arr_handle     <= a_handle_t[a_next];
            arr_length     <= a_length_t[a_next];
            arr_rendezvous <= a_rdv_t[a_next];
            arr_bytes      <= a_bytes_t[a_next];
            arr_block      <= a_block_t[a_next];
        end else begin
            arr_valid <= 0;
        end
        if (p_next < p_total && p_time[p_next] <= cycle && p_seq_t[p_next] - oldest < window) begin
            post_valid  <= 1;
            post_seq    <= p_seq_t[p_next];
            post_match  <= p_match_t[p_next];
            post_handle <= p_handle_t[p_next];
            post_length <= p_length_t[p_next];
        end else begin
            post_valid <= 0;
        end

        ecc_inject_valid <= 0;
        if (e_next < e_total && e_time[e_next] <= cycle) begin
            if (e_kind[e_next]) begin
                ecc_inject_valid  <= 1;
                ecc_inject_store  <= e_a[e_next];
                ecc_inject_word   <= e_b[e_next];
                ecc_inject_bit    <= e_c[e_next];
                ecc_inject_sticky <= e_d[e_next];
            end else begin
                scrub_enable   <= e_a[e_next];
                scrub_interval <= e_b[e_next];
            end
            e_next = e_next + 1;
            last_activity = cycle;
        end

        slot_free_valid <= 0;
        if (free_done < free_total && free_time_q[free_done] <= cycle) begin
            slot_free_valid <= 1;
            slot_free_slot  <= free_slot_q[free_done];
            free_done = free_done + 1;
        end

        if ((a_next == a_total && p_next == p_total && e_next == e_total
             && cycle - last_activity > quiet) || cycle > limit) begin
            $fwrite(out_file, "END %0d %0d %0d %0d %0d %0d\n", cycle, first_accept, last_completion,
                    cycle > limit, mark_cycle, mark_done);
            $fwrite(out_file, "STAT arrivals %0d posts %0d completions %0d writes %0d corrected %0d doubles %0d compact_rows %0d errors %0d\n",
                    a_next, p_next, completions, writes, corrected, doubles, compact_rows, errors_logged);
            if (scrub_gap_max > 0)
                $fwrite(out_file, "STAT scrub_gap_min %0d scrub_gap_max %0d\n", scrub_gap_min, scrub_gap_max);
            $fwrite(out_file, "STAT max_prq %0d max_umq %0d min_prq_free %0d min_umq_free %0d max_arrival_wait %0d\n",
                    max_prq, max_umq, min_prq_free, min_umq_free, max_arrival_wait);
            $fwrite(out_file, "STATE a %0d cur %0d park %0d q %0d prq %0d umq %0d prq_ready %0d umq_ready %0d append %0d/%0d umq_free %0d umq_armed %0d umq_count %0d\n",
                    dut.a_state, dut.cur_state, dut.park_state, dut.q_state, dut.prq.state, dut.umq.state,
                    dut.prq_scan_ready, dut.umq_scan_ready, dut.prq.append_state, dut.umq.append_state,
                    umq_free_rows, dut.umq.c_armed, umq_count);
            $fwrite(out_file, "SLOTS %0d\n", 1024 - dut.slot_fresh + dut.slot_fill + dut.slot_head_valid
                    + dut.slot_reading + dut.slot_own_valid + (free_total - free_done));
            if (profile) begin
                $fwrite(out_file, "PROFILE post_starved %0d arrival_starved %0d\n", post_starved, arrival_starved);
                for (int i = 0; i < 8; i++)
                    $fwrite(out_file, "PROFILE q %0d %0d a %0d %0d\n", i, q_cycles[i], i, a_cycles[i]);
                for (int i = 0; i < 64; i++)
                    if (umq_cycles[i] + prq_cycles[i] > 0)
                        $fwrite(out_file, "PROFILE owner %0d umq %0d prq %0d\n", i, umq_cycles[i], prq_cycles[i]);
            end
            $fwrite(out_file, "COVER park_release_during_compaction %0d\n", cover_park_release_compaction);
            $fwrite(out_file, "COVER blocked_arrival_released %0d\n", cover_blocked);
            $fwrite(out_file, "COVER younger_scan_while_parked %0d\n", cover_park);
            $fwrite(out_file, "COVER refused_below_limit %0d\n", cover_refused_low);
            $fwrite(out_file, "COVER same_cycle_accept %0d\n", cover_same_cycle);
            $fwrite(out_file, "COVER writeback_dropped %0d\n", cover_wb_dropped);
            $fclose(out_file);
            $finish;
        end
    end

endmodule
