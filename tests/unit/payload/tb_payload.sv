`timescale 1ns / 1ps

module tb_payload;

    // clocks, 90 MHz core, 125 MHz sdram, the forwarded SDRAM clock behind
    // it by the phase of PLL B CLKOS (+phase=, degrees)
    reg     core_clk        = 1'b0;
    reg     sdram_clk       = 1'b0;
    reg     sdram_clk_shift = 1'b0;
    integer phase;

    always #5.555 core_clk = ~core_clk;
    always #4.0 sdram_clk = ~sdram_clk;

    initial begin
        if (!$value$plusargs("phase=%d", phase))
            phase = 180;
        #(phase * 8.0 / 360.0);
        forever #4.0 sdram_clk_shift = ~sdram_clk_shift;
    end

    // resets
    reg  chip_rst    = 1'b1;
    reg  core_hold   = 1'b0;
    reg  sdram_hold  = 1'b0;
    wire core_rst;
    wire sdram_rst;
    wire sdram_chip_rst;

    reset_sync core_reset_sync  (.clk(core_clk),  .arst(chip_rst || core_hold),  .rst(core_rst));
    reset_sync sdram_reset_sync (.clk(sdram_clk), .arst(chip_rst || sdram_hold), .rst(sdram_rst));
    reset_sync sdram_chip_sync  (.clk(sdram_clk), .arst(chip_rst), .rst(sdram_chip_rst));

    // unit under test
    reg  [3:0]  pw_valid;
    wire [3:0]  pw_ready;
    reg  [23:0] pw_block;
    reg  [47:0] pw_slot;
    reg  [35:0] pw_bytes;
    wire        pb_rd_en;
    wire [10:0] pb_rd_addr;
    reg  [63:0] pb_rd_data;
    wire        pb_free_valid;
    wire [5:0]  pb_free_block;
    reg         pr_valid;
    wire        pr_ready;
    reg  [11:0] pr_slot;
    reg  [8:0]  pr_bytes;
    wire        prd_valid;
    wire [63:0] prd_data;
    wire        prd_last;
    wire        prd_lost;
    wire        ev_payload_write, ev_payload_read, ev_payload_lost, ev_sdram_reissue;
    wire        err_valid;
    wire [7:0]  err_code;
    wire [31:0] err_info;

    wire        a_cmd_valid, a_cmd_ready, a_cmd_running, a_ret_valid, a_ret_running;
    wire [32:0] a_cmd_data, a_ret_data;
    wire [9:0]  a_ret_free;
    wire        b_cmd_valid, b_cmd_ready, b_cmd_running, b_ret_valid, b_ret_running;
    wire [32:0] b_cmd_data, b_ret_data;
    wire [9:0]  b_ret_free;

    payload_store #(.LAPSE_CYCLES(2700000)) dut (
        .chip_rst(chip_rst), .clk(core_clk), .rst(core_rst),
        .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
        .pw_valid(pw_valid), .pw_ready(pw_ready), .pw_block(pw_block),
        .pw_slot(pw_slot), .pw_bytes(pw_bytes),
        .pb_rd_en(pb_rd_en), .pb_rd_addr(pb_rd_addr), .pb_rd_data(pb_rd_data),
        .pb_free_valid(pb_free_valid), .pb_free_block(pb_free_block),
        .pr_valid(pr_valid), .pr_ready(pr_ready), .pr_slot(pr_slot), .pr_bytes(pr_bytes),
        .prd_valid(prd_valid), .prd_data(prd_data), .prd_last(prd_last), .prd_lost(prd_lost),
        .ev_payload_write(ev_payload_write), .ev_payload_read(ev_payload_read),
        .ev_payload_lost(ev_payload_lost), .ev_sdram_reissue(ev_sdram_reissue),
        .err_valid(err_valid), .err_code(err_code), .err_info(err_info),
        .a_cmd_valid(a_cmd_valid), .a_cmd_ready(a_cmd_ready), .a_cmd_data(a_cmd_data),
        .a_cmd_running(a_cmd_running), .a_ret_valid(a_ret_valid), .a_ret_data(a_ret_data),
        .a_ret_free(a_ret_free), .a_ret_running(a_ret_running),
        .b_cmd_valid(b_cmd_valid), .b_cmd_ready(b_cmd_ready), .b_cmd_data(b_cmd_data),
        .b_cmd_running(b_cmd_running), .b_ret_valid(b_ret_valid), .b_ret_data(b_ret_data),
        .b_ret_free(b_ret_free), .b_ret_running(b_ret_running));

    // two channels, controller and part
    wire        sd_clk [0:1];
    wire        sd_cke [0:1];
    wire        sd_cs_n [0:1];
    wire        sd_ras_n [0:1];
    wire        sd_cas_n [0:1];
    wire        sd_we_n [0:1];
    wire [1:0]  sd_ba [0:1];
    wire [11:0] sd_addr [0:1];
    wire [3:0]  sd_dqm [0:1];
    wire [31:0] sd_dq_a;
    wire [31:0] sd_dq_b;
    wire        init_done [0:1];
    wire [3:0]  refresh_owed [0:1];
    wire        refresh_forced [0:1];
    reg         refresh_gap_expected = 1'b0;
    wire [31:0] timing_errors [0:1];
    wire [31:0] refresh_errors [0:1];
    wire [31:0] refresh_gaps [0:1];
    wire [31:0] rows_decayed [0:1];
    wire [31:0] refresh_count [0:1];
    wire [31:0] words_written [0:1];
    wire [31:0] words_read [0:1];
    wire        model_ready [0:1];
    wire signed [31:0] command_setup_ps [0:1];
    wire signed [31:0] command_hold_ps [0:1];
    wire signed [31:0] write_setup_ps [0:1];
    wire signed [31:0] write_hold_ps [0:1];
    wire signed [31:0] read_setup_ps [0:1];
    wire signed [31:0] read_hold_ps [0:1];

    sdram_ctrl ctrl_a (
        .clk(sdram_clk), .rst(sdram_rst), .chip_rst(sdram_chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_data(a_cmd_data),
        .cmd_running(a_cmd_running),
        .ret_valid(a_ret_valid), .ret_data(a_ret_data), .ret_free(a_ret_free),
        .ret_running(a_ret_running),
        .init_done(init_done[0]), .refresh_owed(refresh_owed[0]), .refresh_forced(refresh_forced[0]),
        .sd_clk(sd_clk[0]), .sd_cke(sd_cke[0]), .sd_cs_n(sd_cs_n[0]), .sd_ras_n(sd_ras_n[0]),
        .sd_cas_n(sd_cas_n[0]), .sd_we_n(sd_we_n[0]), .sd_ba(sd_ba[0]), .sd_addr(sd_addr[0]),
        .sd_dqm(sd_dqm[0]), .sd_dq(sd_dq_a));

    sdram_ctrl ctrl_b (
        .clk(sdram_clk), .rst(sdram_rst), .chip_rst(sdram_chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_data(b_cmd_data),
        .cmd_running(b_cmd_running),
        .ret_valid(b_ret_valid), .ret_data(b_ret_data), .ret_free(b_ret_free),
        .ret_running(b_ret_running),
        .init_done(init_done[1]), .refresh_owed(refresh_owed[1]), .refresh_forced(refresh_forced[1]),
        .sd_clk(sd_clk[1]), .sd_cke(sd_cke[1]), .sd_cs_n(sd_cs_n[1]), .sd_ras_n(sd_ras_n[1]),
        .sd_cas_n(sd_cas_n[1]), .sd_we_n(sd_we_n[1]), .sd_ba(sd_ba[1]), .sd_addr(sd_addr[1]),
        .sd_dqm(sd_dqm[1]), .sd_dq(sd_dq_b));

    sdram_model part_a (
        .clk(sd_clk[0]), .cke(sd_cke[0]), .cs_n(sd_cs_n[0]), .ras_n(sd_ras_n[0]),
        .cas_n(sd_cas_n[0]), .we_n(sd_we_n[0]), .ba(sd_ba[0]), .addr(sd_addr[0]),
        .dqm(sd_dqm[0]), .dq(sd_dq_a), .refresh_gap_expected(refresh_gap_expected),
        .domain_reset(sdram_rst),
        .capture_clk(sdram_clk),
        .timing_errors(timing_errors[0]), .refresh_errors(refresh_errors[0]),
        .refresh_gaps(refresh_gaps[0]), .rows_decayed(rows_decayed[0]),
        .refresh_count(refresh_count[0]), .words_written(words_written[0]),
        .words_read(words_read[0]), .ready(model_ready[0]),
        .command_setup_ps(command_setup_ps[0]), .command_hold_ps(command_hold_ps[0]),
        .write_setup_ps(write_setup_ps[0]), .write_hold_ps(write_hold_ps[0]),
        .read_setup_ps(read_setup_ps[0]), .read_hold_ps(read_hold_ps[0]));

    sdram_model part_b (
        .clk(sd_clk[1]), .cke(sd_cke[1]), .cs_n(sd_cs_n[1]), .ras_n(sd_ras_n[1]),
        .cas_n(sd_cas_n[1]), .we_n(sd_we_n[1]), .ba(sd_ba[1]), .addr(sd_addr[1]),
        .dqm(sd_dqm[1]), .dq(sd_dq_b), .refresh_gap_expected(refresh_gap_expected),
        .domain_reset(sdram_rst),
        .capture_clk(sdram_clk),
        .timing_errors(timing_errors[1]), .refresh_errors(refresh_errors[1]),
        .refresh_gaps(refresh_gaps[1]), .rows_decayed(rows_decayed[1]),
        .refresh_count(refresh_count[1]), .words_written(words_written[1]),
        .words_read(words_read[1]), .ready(model_ready[1]),
        .command_setup_ps(command_setup_ps[1]), .command_hold_ps(command_hold_ps[1]),
        .write_setup_ps(write_setup_ps[1]), .write_hold_ps(write_hold_ps[1]),
        .read_setup_ps(read_setup_ps[1]), .read_hold_ps(read_hold_ps[1]));

    // checking state
    integer failures = 0;
    integer seed     = 1;

    task fail(input [8*64-1:0] what);
        begin
            failures = failures + 1;
            $display("FAIL %0.1f ns: %0s", $realtime, what);
            if (failures > 20)
                $fatal(1, "too many failures");
        end
    endtask

    function [31:0] random_next(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            random_next = y ^ (y << 5);
        end
    endfunction

    reg [31:0] rng = 32'h1234_5678;

    function integer pick(input integer range);
        begin
            rng  = random_next(rng);
            pick = rng % range;
        end
    endfunction

    function [7:0] payload_byte(input integer message, input integer index);
        payload_byte = (message * 7 + index * 13 + (message >> 8)) & 8'hff;
    endfunction

    // classifier payload buffer
    reg [63:0] pbuf [0:2047];
    reg [63:0] block_busy;
    integer    blocks_in_use;

    always @(posedge core_clk)
        if (pb_rd_en)
            pb_rd_data <= pbuf[pb_rd_addr];

    // slot history
    integer slot_message [0:4095];
    integer slot_bytes   [0:4095];
    reg     slot_stored  [0:4095];
    reg     slot_lost    [0:4095];
    integer slot_queued  [0:4095];

    // slice write mailboxes
    integer wq_block [0:3][0:15];
    integer wq_slot  [0:3][0:15];
    integer wq_bytes [0:3][0:15];
    integer wq_msg   [0:3][0:15];
    integer wq_head  [0:3];
    integer wq_count [0:3];

    // read mailbox and expected answers
    integer rq_slot  [0:255];
    integer rq_bytes [0:255];
    integer rq_head, rq_count;
    integer ex_slot  [0:255];
    integer ex_bytes [0:255];
    integer ex_msg   [0:255];
    reg     ex_lost  [0:255];
    integer ex_head, ex_count, ex_beat;

    integer message_next = 1;
    integer writes_accepted = 0, reads_accepted = 0, reads_done = 0, reads_lost = 0;
    integer same_cycle_accepts = 0;
    integer lost_seen = 0, reissues = 0, restarts_logged = 0, lapses_logged = 0;
    integer protocol_errors = 0;
    integer event_writes = 0, event_reads = 0, blocks_freed = 0;
    integer forced_bursts [0:1];
    integer k, p;

    // the handshakes follow the mailbox heads, updated after every edge
    task drive_ports;
        begin
            for (p = 0; p < 4; p = p + 1) begin
                pw_valid[p]         <= wq_count[p] != 0;
                pw_block[p*6 +: 6]  <= wq_block[p][wq_head[p]];
                pw_slot[p*12 +: 12] <= wq_slot[p][wq_head[p]];
                pw_bytes[p*9 +: 9]  <= wq_bytes[p][wq_head[p]];
            end
            pr_valid <= rq_count != 0;
            pr_slot  <= rq_slot[rq_head];
            pr_bytes <= rq_bytes[rq_head];
        end
    endtask

    integer accepts_now;
    integer q;

    always @(posedge core_clk) begin
        accepts_now = 0;
        for (q = 0; q < 4; q = q + 1)
            if (!core_rst && pw_valid[q] && pw_ready[q]) begin
                accepts_now = accepts_now + 1;
                slot_message[wq_slot[q][wq_head[q]]] = wq_msg[q][wq_head[q]];
                slot_bytes[wq_slot[q][wq_head[q]]]   = wq_bytes[q][wq_head[q]];
                slot_stored[wq_slot[q][wq_head[q]]]  = 1'b1;
                slot_lost[wq_slot[q][wq_head[q]]]    = 1'b0;
                slot_queued[wq_slot[q][wq_head[q]]]  = slot_queued[wq_slot[q][wq_head[q]]] - 1;
                wq_head[q]  = (wq_head[q] + 1) % 16;
                wq_count[q] = wq_count[q] - 1;
                writes_accepted = writes_accepted + 1;
            end
        if (!core_rst && pr_valid && pr_ready) begin
            accepts_now = accepts_now + 1;
            ex_slot[(ex_head + ex_count) % 256]  = rq_slot[rq_head];
            ex_bytes[(ex_head + ex_count) % 256] = rq_bytes[rq_head];
            ex_msg[(ex_head + ex_count) % 256]   = slot_message[rq_slot[rq_head]];
            ex_lost[(ex_head + ex_count) % 256]  = slot_lost[rq_slot[rq_head]];
            if (slot_bytes[rq_slot[rq_head]] != rq_bytes[rq_head])
                fail("read length differs from the stored payload");
            ex_count = ex_count + 1;
            slot_queued[rq_slot[rq_head]] = slot_queued[rq_slot[rq_head]] - 1;
            rq_head  = (rq_head + 1) % 256;
            rq_count = rq_count - 1;
            reads_accepted = reads_accepted + 1;
        end
        if (accepts_now > 1)
            same_cycle_accepts = same_cycle_accepts + 1;
        drive_ports;

        // block returns
        if (!core_rst && pb_free_valid) begin
            if (!block_busy[pb_free_block])
                fail("free of a block that holds no write");
            block_busy[pb_free_block] = 1'b0;
            blocks_in_use = blocks_in_use - 1;
            blocks_freed = blocks_freed + 1;
        end

        // read data
        if (!core_rst && prd_valid) begin
            if (ex_count == 0) begin
                fail("read data without a request");
            end else if (ex_lost[ex_head] && ex_bytes[ex_head] != 0) begin
                if (!(prd_last && prd_lost))
                    fail("lost payload not reported as lost");
                reads_lost = reads_lost + 1;
                ex_head = (ex_head + 1) % 256; ex_count = ex_count - 1; ex_beat = 0;
                reads_done = reads_done + 1;
            end else begin
                if (prd_lost)
                    fail("payload reported lost");
                if (ex_bytes[ex_head] != 0)
                    for (k = 0; k < 8; k = k + 1)
                        if (prd_data[8*k +: 8] !== ((ex_beat * 8 + k < ex_bytes[ex_head]) ?
                                                    payload_byte(ex_msg[ex_head], ex_beat * 8 + k) : 8'h00)) begin
                            $display("slot %0d message %0d beat %0d byte %0d: %02x", ex_slot[ex_head],
                                     ex_msg[ex_head], ex_beat, k, prd_data[8*k +: 8]);
                            fail("read data mismatch");
                            k = 8;
                        end
                if (prd_last != (ex_beat == ((ex_bytes[ex_head] + 7) / 8) - 1 ||
                                 ex_bytes[ex_head] == 0))
                    fail("last flag misplaced");
                ex_beat = ex_beat + 1;
                if (prd_last) begin
                    ex_head = (ex_head + 1) % 256; ex_count = ex_count - 1; ex_beat = 0;
                    reads_done = reads_done + 1;
                end
            end
        end

        if (ev_payload_lost)
            lost_seen = lost_seen + 1;
        if (ev_payload_write)
            event_writes = event_writes + 1;
        if (ev_payload_read)
            event_reads = event_reads + 1;
        if (ev_sdram_reissue)
            reissues = reissues + 1;
        if (err_valid) begin
            $display("%0.1f ns: error log code %02x info %08x", $realtime, err_code, err_info);
            if (err_code == 8'h40) restarts_logged = restarts_logged + 1;
            if (err_code == 8'h41) lapses_logged = lapses_logged + 1;
            if (err_code == 8'h42) protocol_errors = protocol_errors + 1;
        end
    end

    // forced refresh bursts
    reg [1:0] forced_seen = 2'b00;

    always @(posedge sdram_clk) begin
        if (refresh_forced[0] && !forced_seen[0]) forced_bursts[0] = forced_bursts[0] + 1;
        if (refresh_forced[1] && !forced_seen[1]) forced_bursts[1] = forced_bursts[1] + 1;
        forced_seen <= {refresh_forced[1], refresh_forced[0]};
    end

    // cycles from the end of an sdram reset to PRECHARGE ALL on each channel's
    // pins, at most T_RFC and the pin register with some room
    integer since_reset [0:1];
    integer restart_cycles [0:1];
    integer c;

    initial
        for (c = 0; c < 2; c = c + 1) begin
            since_reset[c]    = -1;
            restart_cycles[c] = -1;
        end

    always @(posedge sdram_clk)
        for (c = 0; c < 2; c = c + 1)
            if (sdram_rst) begin
                since_reset[c]    <= 0;
                restart_cycles[c] <= -1;
            end else if (since_reset[c] >= 0) begin
                since_reset[c] <= since_reset[c] + 1;
                if (restart_cycles[c] < 0 && !sd_cs_n[c] && !sd_ras_n[c] && sd_cas_n[c] && !sd_we_n[c] &&
                    sd_addr[c][10])
                    restart_cycles[c] <= since_reset[c];
            end

    // refresh average on each channel's pins, in cycles: one refresh is owed
    // per 1,875 cycles from the first mode register set, and a refresh made
    // more than eight ahead earns nothing. The count runs on across sdram
    // resets and restarts after an expected gap.
    localparam integer REFRESH_CYCLES = 1875;

    integer   refresh_debt [0:1];
    integer   refresh_peak [0:1];
    integer   pin_refreshes [0:1];
    reg [1:0] refresh_counting = 2'b00;
    reg [1:0] refresh_flagged  = 2'b00;
    real      model_peak [0:1];
    integer   r;

    initial
        for (r = 0; r < 2; r = r + 1) begin
            refresh_debt[r]  = 0;
            refresh_peak[r]  = -8 * REFRESH_CYCLES;
            pin_refreshes[r] = 0;
            model_peak[r]    = -8.0;
        end

    always @(posedge sdram_clk) begin
        for (r = 0; r < 2; r = r + 1) begin
            if (refresh_gap_expected) begin
                refresh_debt[r] = 0;
            end else if (refresh_counting[r]) begin
                refresh_debt[r] = refresh_debt[r] + 1;
                if (refresh_debt[r] >= 9 * REFRESH_CYCLES && !refresh_flagged[r]) begin
                    refresh_flagged[r] = 1'b1;
                    $display("channel %0s: %0d refreshes on the pins, %0.2f intervals owed",
                             r == 0 ? "A" : "B", pin_refreshes[r], refresh_debt[r] * 1.0 / REFRESH_CYCLES);
                    fail("refresh average below one per 1,875 cycles");
                end
            end
            if (sd_cke[r] && !sd_cs_n[r] && !sd_ras_n[r] && !sd_cas_n[r]) begin
                if (!sd_we_n[r])
                    refresh_counting[r] = 1'b1;
                else if (refresh_counting[r]) begin
                    pin_refreshes[r] = pin_refreshes[r] + 1;
                    refresh_debt[r] = refresh_debt[r] - REFRESH_CYCLES;
                    if (refresh_debt[r] < -8 * REFRESH_CYCLES)
                        refresh_debt[r] = -8 * REFRESH_CYCLES;
                end
            end
            if (refresh_debt[r] > refresh_peak[r])
                refresh_peak[r] = refresh_debt[r];
        end
        if (part_a.debt > model_peak[0])
            model_peak[0] = part_a.debt;
        if (part_b.debt > model_peak[1])
            model_peak[1] = part_b.debt;
    end

    // steps of channel A's owed count, to time a reset just before the next
    integer   sdram_cycle = 0;
    integer   step_at = 0;
    integer   step_interval = 0;
    reg [3:0] owed_prev = 4'd0;

    always @(posedge sdram_clk) begin
        sdram_cycle <= sdram_cycle + 1;
        if (refresh_owed[0] == owed_prev + 1) begin
            step_interval <= (refresh_owed[0] >= 2 && step_at != 0) ? sdram_cycle - step_at : 0;
            step_at       <= sdram_cycle;
        end else if (refresh_owed[0] != owed_prev) begin
            step_interval <= 0;
            step_at       <= 0;
        end
        owed_prev <= refresh_owed[0];
    end

    // request generation, always on the falling core edge
    task clear_state;
        begin
            for (k = 0; k < 4096; k = k + 1) begin
                slot_message[k] = 0;
                slot_bytes[k]   = 0;
                slot_stored[k]  = 1'b0;
                slot_lost[k]    = 1'b0;
                slot_queued[k]  = 0;
            end
            for (k = 0; k < 4; k = k + 1) begin
                wq_head[k]  = 0;
                wq_count[k] = 0;
            end
            rq_head = 0; rq_count = 0;
            ex_head = 0; ex_count = 0; ex_beat = 0;
            block_busy    = 64'd0;
            blocks_in_use = 0;
        end
    endtask

    function integer free_block;
        integer b;
        begin
            free_block = -1;
            for (b = 0; b < 64; b = b + 1)
                if (free_block < 0 && !block_busy[b])
                    free_block = b;
        end
    endfunction

    // returns 0 when there was no room
    function integer queue_write(input integer port, input integer slot, input integer bytes);
        integer block, message, beat, byte_index;
        reg [63:0] word;
        begin
            queue_write = 0;
            block = free_block();
            if (block >= 0 && wq_count[port] < 16 && slot_queued[slot] == 0) begin
                message = message_next;
                message_next = message_next + 1;
                for (beat = 0; beat < 32; beat = beat + 1) begin
                    for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                        word[8*byte_index +: 8] = (beat * 8 + byte_index < bytes) ?
                            payload_byte(message, beat * 8 + byte_index) :
                            ((beat * 8 < bytes) ? 8'h00 : 8'h5a);
                    pbuf[block * 32 + beat] = word;
                end
                if (bytes != 0) begin
                    block_busy[block] = 1'b1;
                    blocks_in_use = blocks_in_use + 1;
                end
                wq_block[port][(wq_head[port] + wq_count[port]) % 16] = block;
                wq_slot[port][(wq_head[port] + wq_count[port]) % 16]  = slot;
                wq_bytes[port][(wq_head[port] + wq_count[port]) % 16] = bytes;
                wq_msg[port][(wq_head[port] + wq_count[port]) % 16]   = message;
                wq_count[port] = wq_count[port] + 1;
                slot_queued[slot] = slot_queued[slot] + 1;
                queue_write = 1;
            end
        end
    endfunction

    function integer queue_read(input integer slot);
        begin
            queue_read = 0;
            if (rq_count < 256 && ex_count + rq_count < 250 && slot_stored[slot] && slot_queued[slot] == 0) begin
                rq_slot[(rq_head + rq_count) % 256]  = slot;
                rq_bytes[(rq_head + rq_count) % 256] = slot_bytes[slot];
                rq_count = rq_count + 1;
                slot_queued[slot] = slot_queued[slot] + 1;
                queue_read = 1;
            end
        end
    endfunction

    // background traffic: 0 off, 1 random, 2 worst mix, 3 256-byte payloads
    integer mode = 0;
    integer pace = 2;
    integer stream_slot = 0;
    integer stream_phase = 0;
    integer last_write_slot = -1;
    integer dummy;
    integer size_pick;

    always @(negedge core_clk) begin
        #0.1;
        drive_ports;
    end

    always @(negedge core_clk) begin
        if (!core_rst && mode == 1 && pick(pace) == 0) begin
            if (last_write_slot >= 0 && slot_stored[last_write_slot] && pick(2) == 0) begin
                // read straight behind its write
                dummy = queue_read(last_write_slot);
                last_write_slot = -1;
            end else if (pick(3) == 0) begin
                dummy = queue_read(pick(64) * 64 + pick(2));
            end else begin
                size_pick = pick(10);
                last_write_slot = pick(64) * 64 + pick(2);
                if (queue_write(pick(4), last_write_slot,
                                size_pick == 0 ? 0 : size_pick == 1 ? 256 : size_pick == 2 ? 8 :
                                size_pick == 3 ? 128 : 1 + pick(256)) == 0)
                    last_write_slot = -1;
            end
        end else if (!core_rst && (mode == 2 || mode == 3)) begin
            // every arrival unexpected: write it, and read back one written
            // 64 arrivals earlier
            case (stream_phase)
                0: if (queue_write(stream_slot % 4, stream_slot, mode == 2 ? 128 : 256) != 0)
                       stream_phase = (mode == 2) ? 1 : 2;
                1: if (queue_write((stream_slot + 1) % 4, (stream_slot + 1) % 4096, 0) != 0)
                       stream_phase = 2;
                default:
                    if (stream_slot < 128 || queue_read((stream_slot + 4096 - 128) % 4096) != 0) begin
                        stream_slot = (stream_slot + (mode == 2 ? 2 : 1)) % 4096;
                        stream_phase = 0;
                    end
            endcase
        end
    end

    task drain(input integer limit_us);
        integer waited;
        begin
            waited = 0;
            while ((rq_count != 0 || ex_count != 0 || blocks_in_use != 0 ||
                    wq_count[0] != 0 || wq_count[1] != 0 || wq_count[2] != 0 || wq_count[3] != 0) &&
                   waited < limit_us * 90) begin
                @(negedge core_clk);
                waited = waited + 1;
            end
            if (waited >= limit_us * 90) begin
                $display("drain: reads queued %0d outstanding %0d, blocks %0d, writes %0d %0d %0d %0d",
                         rq_count, ex_count, blocks_in_use, wq_count[0], wq_count[1], wq_count[2], wq_count[3]);
                fail("traffic did not drain");
            end
        end
    endtask

    task run_us(input integer us);
        begin
            repeat (us * 90) @(negedge core_clk);
        end
    endtask

    task check_models(input [8*32-1:0] phase);
        begin
            if (timing_errors[0] != 0 || timing_errors[1] != 0)
                fail("SDRAM timing violation");
            if (refresh_errors[0] != 0 || refresh_errors[1] != 0)
                fail("SDRAM refresh interval violated");
            if (protocol_errors != 0)
                fail("channel protocol error logged");
            if (same_cycle_accepts != 0)
                fail("two requests accepted in one cycle");
            if (event_writes != blocks_freed || event_reads + lost_seen != reads_done || lost_seen != reads_lost)
                fail("event pulses disagree with the transfers seen");
            $display("%0s: writes %0d reads %0d (lost %0d), refreshes %0d/%0d, forced bursts %0d/%0d, failures %0d",
                     phase, writes_accepted, reads_done, reads_lost, refresh_count[0], refresh_count[1],
                     forced_bursts[0], forced_bursts[1], failures);
        end
    endtask

    // bandwidth over a window of saturated traffic
    task bandwidth(input integer traffic_mode, input integer us, input [8*32-1:0] name);
        integer written0, written1, read0, read1, writes0, forced0;
        real    start, span, rate_a, rate_b, arrivals;
        begin
            mode = traffic_mode;
            stream_phase = 0;
            run_us(20);
            start    = $realtime;
            written0 = words_written[0]; read0 = words_read[0];
            written1 = words_written[1]; read1 = words_read[1];
            writes0  = writes_accepted;
            forced0  = forced_bursts[0];
            run_us(us);
            span   = $realtime - start;
            rate_a = (words_written[0] - written0 + words_read[0] - read0) * 4.0 * 1000.0 / span;
            rate_b = (words_written[1] - written1 + words_read[1] - read1) * 4.0 * 1000.0 / span;
            arrivals = (writes_accepted - writes0) * 1000.0 / span;
            $display("bandwidth %0s: channel A %0.1f MB/s, channel B %0.1f MB/s, %0.2f M arrivals/s, forced refresh bursts %0d",
                     name, rate_a, rate_b, arrivals, forced_bursts[0] - forced0);
            if (traffic_mode == 2 && (rate_a < 224.0 || rate_b < 224.0))
                fail("worst-mix bandwidth below 224 MB/s per channel");
            if (forced_bursts[0] == forced0)
                fail("no forced refresh burst under full load");
            mode = 0;
            drain(2000);
        end
    endtask

    // reset of the sdram domain while channel A is in a burst
    task sdram_reset_in_burst(input integer want_write, input [8*32-1:0] name);
        integer waited;
        begin
            mode = 1; pace = 1;
            run_us(30);
            waited = 0;
            while (!(sd_cs_n[0] == 1'b0 && sd_ras_n[0] == 1'b1 && sd_cas_n[0] == 1'b0 &&
                     sd_we_n[0] == (want_write ? 1'b0 : 1'b1)) && waited < 100000) begin
                @(posedge sdram_clk);
                waited = waited + 1;
            end
            if (waited >= 100000)
                fail("no burst found to interrupt");
            repeat (pick(12) + 1) @(posedge sdram_clk);
            #1.3 sdram_hold = 1'b1;
            run_us(2);
            mode = 0;
            sdram_hold = 1'b0;
            @(negedge sdram_rst);
            // an access in the first core cycle after the reset ends
            @(negedge core_clk);
            dummy = queue_write(0, 4000, 200);
            dummy = queue_read(pick(64) * 64);
            mode = 1;
            run_us(150);
            $display("%0s: PRECHARGE ALL %0d/%0d cycles after the reset", name,
                     restart_cycles[0], restart_cycles[1]);
            if (restart_cycles[0] < 0 || restart_cycles[0] > 16 || restart_cycles[1] < 0 || restart_cycles[1] > 16)
                fail("PRECHARGE ALL later than 16 cycles after an sdram reset");
            mode = 0;
            drain(1000);
            check_models(name);
        end
    endtask

    // Resets of the sdram domain under full load, each while channel A owes
    // seven refreshes and just before its eighth would force them. Whatever
    // is owed must be made up after each initialization, or the refresh
    // average falls behind by several refreshes at every reset.
    task sdram_reset_run(input integer resets);
        integer n, waited, owed_at, run_start, run_refreshes, run_cycles, reset_end;
        begin
            mode = 2; stream_phase = 0;
            run_start     = sdram_cycle;
            reset_end     = sdram_cycle;
            run_refreshes = pin_refreshes[0];
            for (n = 1; n <= resets; n = n + 1) begin
                waited = 0;
                while (!(refresh_owed[0] == 7 && step_interval > 0 && step_at > reset_end) && waited < 200000) begin
                    @(posedge sdram_clk);
                    waited = waited + 1;
                end
                if (waited >= 200000) begin
                    fail("channel A never postponed seven refreshes under full load");
                    n = resets;
                end else begin
                    while (sdram_cycle < step_at + step_interval - 40 && refresh_owed[0] == 7)
                        @(posedge sdram_clk);
                    if (n > 1)
                        report_reset(n - 1, owed_at);
                    owed_at = refresh_owed[0];
                    refresh_peak[0] = refresh_debt[0];
                    model_peak[0]   = part_a.debt;
                    #1.3 sdram_hold = 1'b1;
                    #1280 sdram_hold = 1'b0;
                    @(negedge sdram_rst);
                    reset_end = sdram_cycle;
                end
            end
            run_us(70);
            report_reset(resets, owed_at);
            run_cycles    = sdram_cycle - run_start;
            run_refreshes = pin_refreshes[0] - run_refreshes;
            $display("sdram reset run: channel A %0d refreshes in %0d cycles, one per %0d",
                     run_refreshes, run_cycles, run_cycles / (run_refreshes > 0 ? run_refreshes : 1));
            if (run_refreshes < run_cycles / REFRESH_CYCLES - 16)
                fail("refresh average over the reset run below one per 1,875 cycles");
            mode = 0;
            drain(2000);
            check_models("sdram reset run");
        end
    endtask

    // debt peaks from the start of one reset to the start of the next
    task report_reset(input integer number, input integer owed);
        $display("reset %0d: channel A owed %0d, debt peak %0.2f intervals of 1,875 cycles (model %0.2f of 15.625 us)",
                 number, owed, refresh_peak[0] * 1.0 / REFRESH_CYCLES, model_peak[0]);
    endtask

    integer old_lost;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        $display("seed %0d", seed);
        rng = 32'h9e37_79b9 ^ seed;
        forced_bursts[0] = 0;
        forced_bursts[1] = 0;
        clear_state();

        #200 chip_rst = 1'b0;
        $display("SDRAM clock phase %0d degrees, read latency %0d", phase, ctrl_a.READ_LATENCY);
        wait (model_ready[0] && model_ready[1]);
        run_us(5);

        // random traffic with reads right behind writes
        mode = 1; pace = 2;
        run_us(300);
        mode = 0;
        drain(1000);
        check_models("random traffic");

        // full load: postponed refreshes and bandwidth
        bandwidth(2, 200, "128/0 worst mix");
        check_models("worst mix");
        bandwidth(3, 200, "256-byte payloads");
        check_models("256-byte payloads");

        // sdram-domain resets in mid traffic
        sdram_reset_in_burst(1, "sdram reset in write burst");
        sdram_reset_in_burst(0, "sdram reset in read burst");
        if (reissues < 4 || restarts_logged < 4)
            fail("restart not reported");
        sdram_reset_run(16);
        if (reads_lost != 0 || lost_seen != 0)
            fail("payload lost on a short reset");

        // core-domain reset in mid traffic: every stored payload is gone
        mode = 1; pace = 1;
        run_us(40);
        mode = 0;
        core_hold = 1'b1;
        run_us(1);
        clear_state();
        core_hold = 1'b0;
        @(negedge core_rst);
        @(negedge core_clk);
        dummy = queue_write(1, 100, 64);
        for (k = 0; k < 64; k = k + 1)
            slot_stored[k * 64] = 1'b1;
        for (k = 0; k < 64; k = k + 1) begin
            slot_bytes[k * 64] = 64;
            slot_lost[k * 64]  = 1'b1;
        end
        run_us(60);
        old_lost = reads_lost;
        for (k = 0; k < 8; k = k + 1)
            dummy = queue_read(k * 64);
        drain(1000);
        if (reads_lost - old_lost != 8)
            fail("payloads stored before the core reset not reported lost");
        if (!slot_stored[100])
            fail("write after core reset not accepted");
        dummy = queue_read(100);
        mode = 1; pace = 2;
        run_us(100);
        mode = 0;
        drain(1000);
        check_models("core reset");

        if ($test$plusargs("lapse")) begin
            // a reset long enough for refresh to lapse
            for (k = 0; k < 4096; k = k + 1)
                if (slot_stored[k])
                    slot_lost[k] = 1'b1;
            old_lost = reads_lost;
            refresh_gap_expected = 1'b1;
            sdram_hold = 1'b1;
            run_us(100);
            dummy = queue_write(2, 4095, 256);
            dummy = queue_read(4095);
            for (k = 0; k < 32; k = k + 1)
                if (slot_stored[k * 64] && slot_bytes[k * 64] != 0)
                    dummy = queue_read(k * 64);
            repeat (70) run_us(1000);
            sdram_hold = 1'b0;
            @(negedge sdram_rst);
            run_us(150);
            refresh_gap_expected = 1'b0;
            drain(2000);
            if (reads_lost == old_lost)
                fail("no payload reported lost after the lapse");
            if (lapses_logged < 2)
                fail("refresh lapse not logged");
            if (rows_decayed[0] == 0 || rows_decayed[1] == 0)
                fail("model kept its rows through the lapse");
            $display("lapse: %0d reads lost, rows decayed %0d/%0d, refresh gaps %0d/%0d",
                     reads_lost - old_lost, rows_decayed[0], rows_decayed[1], refresh_gaps[0], refresh_gaps[1]);
            mode = 1; pace = 2;
            run_us(100);
            mode = 0;
            drain(1000);
            check_models("refresh lapse");
        end

        check_models("end");
        for (k = 0; k < 2; k = k + 1) begin
            $display("channel %0s margins (ps): command setup %0d hold %0d, write setup %0d hold %0d, read setup %0d hold %0d",
                     k == 0 ? "A" : "B", command_setup_ps[k], command_hold_ps[k], write_setup_ps[k],
                     write_hold_ps[k], read_setup_ps[k], read_hold_ps[k]);
            if (read_setup_ps[k] > 100000 || read_hold_ps[k] > 100000)
                fail("no read word captured inside its window");
        end
        if (failures == 0 && reads_done > 0)
            $display("PASS payload store, %0d reads checked", reads_done);
        else
            $display("FAIL payload store, %0d failures", failures);
        $finish;
    end

endmodule
