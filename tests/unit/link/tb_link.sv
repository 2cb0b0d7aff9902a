`timescale 1ps/1ps
`include "tm_defs.vh"

// Loopback of link_tx into link_rx through a wire model with per-lane skew,
// edge jitter, bit errors and a link drop. The transmitter runs from its
// own reference 300 ppm fast against the one that makes the core clock.
module tb_link;

    localparam integer MAX_FRAMES = 4096;
    localparam integer UI_PS = 1667;

    // references and clocks
    reg ref_asic = 1'b0;
    reg ref_board = 1'b0;

    always #19994 ref_asic = ~ref_asic;
    always #20000 ref_board = ~ref_board;

    wire tx_eclk, tx_sclk, tx_pll_lock;
    wire core_clk, core_pll_lock;

    tm_clocks asic_clocks (
        .ref_clk_25(ref_asic),
        .core_clk(), .ctrl_clk(), .core_pll_lock(),
        .sdram_clk(), .sdram_clk_shift(), .sdram_pll_lock(),
        .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_pll_lock(tx_pll_lock));

    tm_clocks board_clocks (
        .ref_clk_25(ref_board),
        .core_clk(core_clk), .ctrl_clk(), .core_pll_lock(core_pll_lock),
        .sdram_clk(), .sdram_clk_shift(), .sdram_pll_lock(),
        .tx_eclk(), .tx_sclk(), .tx_pll_lock());

    reg  chip_rst = 1'b0;
    reg  core_reset = 1'b0;
    reg  tx_reset = 1'b0;
    wire core_rst, tx_rst;

    reset_sync core_rst_sync (.clk(core_clk), .arst(chip_rst || !core_pll_lock || core_reset), .rst(core_rst));
    reset_sync tx_rst_sync (.clk(tx_sclk), .arst(chip_rst || !tx_pll_lock || tx_reset), .rst(tx_rst));

    // core-side signals
    reg         txf_valid = 1'b0;  // driven at the falling edge
    wire        txf_ready;
    reg  [63:0] txf_data = 64'd0;
    reg         txf_last = 1'b0;
    reg         txf_half = 1'b0;
    reg         tx_train = 1'b1;
    reg         rx_retrain = 1'b0;

    wire        rxf_valid;
    reg         rxf_ready = 1'b1;
    wire [63:0] rxf_data;
    wire        rxf_last, rxf_half, rxf_credit_free;
    wire        ack_valid, nak_valid, sync_valid;
    wire [11:0] ack_seq;
    wire [31:0] sync_word;
    wire        rx_link_up, rx_locked, rx_discard_full;
    wire        ev_crc_error, ev_discard_full, ev_frame_abort;

    wire        out_clk, out_frame;
    wire [7:0]  out_data;
    wire        in_clk, in_frame;
    wire [7:0]  in_data;

    link_tx u_tx (
        .chip_rst(chip_rst),
        .core_clk(core_clk), .core_rst(core_rst),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .tx_train(tx_train), .tx_rx_locked(rx_locked),
        .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
        .lnk_out_clk(out_clk), .lnk_out_frame(out_frame), .lnk_out_data(out_data));

    link_rx u_rx (
        .chip_rst(chip_rst),
        .lnk_in_clk(in_clk), .lnk_in_frame(in_frame), .lnk_in_data(in_data),
        .rx_sclk(), .rx_rst(),
        .core_clk(core_clk), .core_rst(core_rst),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_half(rxf_half), .rxf_credit_free(rxf_credit_free),
        .ack_valid(ack_valid), .ack_seq(ack_seq), .nak_valid(nak_valid),
        .sync_valid(sync_valid), .sync_word(sync_word),
        .rx_retrain(rx_retrain), .rx_link_up(rx_link_up), .rx_locked(rx_locked),
        .rx_discard_full(rx_discard_full),
        .ev_crc_error(ev_crc_error), .ev_discard_full(ev_discard_full),
        .ev_frame_abort(ev_frame_abort));

    // wire model, lanes 0 to 7 data, 8 frame, 9 clock, skew up to 8 UI
    integer skew_ps [0:9];
    initial begin
        skew_ps[0] = 0;     skew_ps[1] = 5200;  skew_ps[2] = 11900; skew_ps[3] = 1900;
        skew_ps[4] = 8400;  skew_ps[5] = 13300; skew_ps[6] = 3700;  skew_ps[7] = 10100;
        skew_ps[8] = 6500;  skew_ps[9] = 700;
    end

    reg  [9:0] glitch = 10'd0;
    reg        drop = 1'b0;
    wire [9:0] launch = {out_clk, out_frame, out_data} ^ glitch;
    reg  [9:0] landed = 10'd0;

    wire [9:0] landed_lane;

    genvar lane;
    generate
        for (lane = 0; lane < 10; lane = lane + 1) begin : g_wire
            tb_wire_lane wire_lane (.a(launch[lane]), .delay_ps(skew_ps[lane]), .z(landed_lane[lane]));
        end
    endgenerate

    always @(landed_lane)
        landed = landed_lane;

    assign {in_clk, in_frame, in_data} = drop ? 10'd0 : landed;

    // link layer stand-in: train while the receiver is down
    always @(posedge core_clk)
        tx_train <= !rx_link_up;

    // frame records
    reg  [31:0] sent_word [0:MAX_FRAMES-1][0:25];
    integer     sent_len [0:MAX_FRAMES-1];
    reg         sent_fifo [0:MAX_FRAMES-1];
    reg         must_skip [0:MAX_FRAMES-1];
    reg         must_drop [0:MAX_FRAMES-1];
    reg  [1:0]  may_skip [0:MAX_FRAMES-1];
    realtime    wire_time [0:MAX_FRAMES-1];
    realtime    sent_time [0:MAX_FRAMES-1];
    integer     cut_frames = 0;
    integer     reset_aborts = 0;
    integer     sent = 0;
    reg         skip_next = 1'b0;
    reg         drop_next = 1'b0;
    integer     errors = 0;
    reg  [11:0] ack_counter = 12'd0;
    reg  [11:0] last_good_ack = 12'd0;
    integer     naks_sent = 0;
    reg  [31:0] syncs [0:255];
    integer     syncs_sent = 0;

    // loss windows by wire time: 1 FIFO stall, 2 link drop
    realtime stall_from = -1.0, stall_to = -1.0;
    realtime drop_from = -1.0, drop_to = -1.0;
    realtime reset_from = -1.0, reset_to = -1.0;

    function [31:0] body_word(input integer frame, input integer index);
        body_word = (frame * 32'h9E3779B1) ^ (index * 32'h85EBCA77) ^ 32'h5A5A0000;
    endfunction

    // inputs change at the falling edge, so the design samples them cleanly
    // The writer stands for the link layer, so a core reset makes it drop
    // the frame it is writing, exactly as the reset link layer would.
    reg writer_cut = 1'b0;

    task automatic put_beat(input [63:0] data, input last, input half);
        begin
            @(negedge core_clk);
            txf_data  = data;
            txf_last  = last;
            txf_half  = half;
            txf_valid = !core_rst && !writer_cut;
            #1;
            while (txf_valid && !txf_ready) begin
                @(negedge core_clk);
                if (core_rst) begin
                    writer_cut = 1'b1;
                    txf_valid = 1'b0;
                end
                #1;
            end
            if (txf_valid)
                @(posedge core_clk);
        end
    endtask

    task automatic send_frame(input [3:0] frame_type, input integer body, input [31:0] first_body);
        integer n, i;
        reg [31:0] w [0:25];
        begin
            n = sent;
            ack_counter = ack_counter + 12'd1;
            w[0] = {frame_type, n[11:0], ack_counter, 4'h0};
            for (i = 1; i <= body; i = i + 1)
                w[i] = (i == 1) ? first_body : body_word(n, i);
            sent_len[n]  = body + 1;
            sent_fifo[n] = !(frame_type == `FT_LINK || frame_type == `FT_NAK || frame_type == `FT_SYNC);
            must_skip[n] = skip_next;
            must_drop[n] = drop_next;
            skip_next    = 1'b0;
            may_skip[n]  = 2'd0;
            for (i = 0; i <= body; i = i + 1)
                sent_word[n][i] = w[i];
            if (frame_type == `FT_NAK)
                naks_sent = naks_sent + 1;
            if (frame_type == `FT_SYNC) begin
                syncs[syncs_sent] = first_body;
                syncs_sent = syncs_sent + 1;
            end
            sent = sent + 1;
            writer_cut = core_rst;
            for (i = 0; i <= body; i = i + 2) begin
                put_beat({(i + 1 <= body) ? w[i + 1] : 32'd0, w[i]}, i + 2 > body, i + 1 > body);
                if (i == 0)
                    first_take = $realtime;
                if (i == pause_at) begin
                    @(negedge core_clk);
                    txf_valid = 1'b0;
                    repeat (40) @(posedge core_clk);
                end
            end
            @(negedge core_clk);
            txf_valid = 1'b0;
            if (writer_cut)
                cut_frames = cut_frames + 1;
            writer_cut = 1'b0;
            sent_time[n] = $realtime;
        end
    endtask

    // idle latency from the first beat taken to SOF in the output register,
    // and frames that ran dry in the transmitter
    realtime first_take = 0.0;
    integer  pause_at = -1;
    reg      measure_idle = 1'b0;
    realtime idle_min = 1.0e9, idle_max = 0.0;
    integer  dry_frames = 0;
    integer  thin_starts = 0;
    reg [5:0] ring_fill;

    always @(posedge tx_sclk) begin
        if (measure_idle && u_tx.out_code == `FL_SOF) begin
            if ($realtime - first_take < idle_min)
                idle_min = $realtime - first_take;
            if ($realtime - first_take > idle_max)
                idle_max = $realtime - first_take;
        end
        if (u_tx.dry)
            dry_frames = dry_frames + 1;
        ring_fill = u_tx.ring_wr - u_tx.ring_rd;
        if (u_tx.start_frame && !u_tx.beat_end && ring_fill < 2)
            thin_starts = thin_starts + 1;
    end

    // wire-side monitor: frame number and time of each SOF, error injection
    integer wire_frames = 0;
    integer body_index = 0;
    integer hit_frame = -1;
    integer hit_lane = 0;
    reg     hit_request = 1'b0;
    integer crc_injected = 0;
    integer abort_injected = 0;

    always @(posedge tx_sclk) begin
        hit_request <= 1'b0;
        if (u_tx.out_code == `FL_SOF) begin
            wire_time[wire_frames] = $realtime;
            wire_frames = wire_frames + 1;
            body_index = 0;
        end else if (u_tx.out_code == `FL_BODY) begin
            body_index = body_index + 1;
            if (wire_frames - 1 == hit_frame && body_index == 3)
                hit_request <= 1'b1;
        end
    end

    always @(posedge hit_request) begin
        #12000;
        glitch[hit_lane] = 1'b1;
        #(UI_PS);
        glitch[hit_lane] = 1'b0;
    end

    task automatic corrupt_next(input integer lane_to_hit);
        begin
            hit_lane  = lane_to_hit;
            hit_frame = sent;
            skip_next = 1'b1;
            if (lane_to_hit == 8)
                abort_injected = abort_injected + 1;
            else
                crc_injected = crc_injected + 1;
        end
    endtask

    // receive side checker
    reg  [31:0] got [0:25];
    integer     got_len = 0;
    integer     expect_next = 0;
    integer     delivered = 0;
    integer     skipped_crc = 0, skipped_stall = 0, skipped_drop = 0, skipped_reset = 0;
    integer     credits = 0;
    integer     crc_events = 0, discard_events = 0, discard_port = 0, abort_events = 0;
    integer     acks = 0, naks = 0, syncs_got = 0;

    function automatic integer same_frame(input integer n);
        integer i;
        begin
            same_frame = sent_len[n] == got_len;
            for (i = 0; i < 26; i = i + 1)
                if (i < got_len && sent_word[n][i] !== got[i])
                    same_frame = 0;
        end
    endfunction

    function automatic integer window_of(input integer n);
        begin
            window_of = 0;
            if (wire_time[n] >= stall_from && stall_to >= 0.0 && wire_time[n] <= stall_to)
                window_of = 1;
            if (wire_time[n] >= drop_from && drop_to >= 0.0 && wire_time[n] <= drop_to)
                window_of = 2;
            if (sent_time[n] >= reset_from && reset_to >= 0.0 && sent_time[n] <= reset_to)
                window_of = 3;
        end
    endfunction

    task automatic check_frame;
        integer found;
        begin
            found = 0;
            while (!found && expect_next < sent) begin
                if (!sent_fifo[expect_next]) begin
                    expect_next = expect_next + 1;
                end else if (same_frame(expect_next) && !must_skip[expect_next] && !must_drop[expect_next]) begin
                    found = 1;
                    expect_next = expect_next + 1;
                end else if (must_drop[expect_next]) begin
                    skipped_stall = skipped_stall + 1;
                    expect_next = expect_next + 1;
                end else if (must_skip[expect_next]) begin
                    skipped_crc = skipped_crc + 1;
                    expect_next = expect_next + 1;
                end else if (window_of(expect_next) == 1) begin
                    skipped_stall = skipped_stall + 1;
                    expect_next = expect_next + 1;
                end else if (window_of(expect_next) == 2) begin
                    skipped_drop = skipped_drop + 1;
                    expect_next = expect_next + 1;
                end else if (window_of(expect_next) == 3) begin
                    skipped_reset = skipped_reset + 1;
                    expect_next = expect_next + 1;
                end else begin
                    $display("%t ERROR frame %0d missing or wrong (got %0d words, %08x %08x)",
                             $realtime, expect_next, got_len, got[0], got[1]);
                    errors = errors + 1;
                    expect_next = expect_next + 1;
                end
            end
            if (!found) begin
                $display("%t ERROR unexpected frame %08x", $realtime, got[0]);
                errors = errors + 1;
            end
            delivered = delivered + 1;
        end
    endtask

    always @(posedge core_clk) begin
        if (core_rst)
            got_len = 0;
        if (rxf_valid && rxf_ready) begin
            if (got_len > 24) begin
                $display("%t ERROR frame longer than 25 words", $realtime);
                errors = errors + 1;
                got_len = 0;
            end
            got[got_len] = rxf_data[31:0];
            got_len = got_len + 1;
            if (!(rxf_last && rxf_half)) begin
                got[got_len] = rxf_data[63:32];
                got_len = got_len + 1;
            end else if (rxf_data[63:32] != 32'd0) begin
                $display("%t ERROR half beat with data in bits 63:32", $realtime);
                errors = errors + 1;
            end
            if (rxf_last) begin
                check_frame;
                got_len = 0;
            end
        end
        if (rxf_credit_free)
            credits = credits + 1;
        if (ev_crc_error)
            crc_events = crc_events + 1;
        if (ev_discard_full)
            discard_events = discard_events + 1;
        if (rx_discard_full)
            discard_port = discard_port + 1;
        if (ev_frame_abort)
            abort_events = abort_events + 1;
        if (ack_valid) begin
            acks = acks + 1;
            if (ack_seq - last_good_ack > 12'd2047) begin
                $display("%t ERROR acknowledgement went back from %0d to %0d", $realtime, last_good_ack, ack_seq);
                errors = errors + 1;
            end
            last_good_ack = ack_seq;
        end
        if (nak_valid)
            naks = naks + 1;
        if (sync_valid) begin
            while (syncs_got < syncs_sent && syncs[syncs_got] != sync_word)
                syncs_got = syncs_got + 1;
            if (syncs_got == syncs_sent) begin
                $display("%t ERROR unknown or out-of-order SYNC word %08x", $realtime, sync_word);
                errors = errors + 1;
            end else
                syncs_got = syncs_got + 1;
        end
    end

    task automatic wait_up(input integer limit_us);
        integer t;
        begin
            t = 0;
            while (!rx_link_up && t < limit_us * 10) begin
                #100000;
                t = t + 1;
            end
            if (!rx_link_up) begin
                $display("%t ERROR link did not come up within %0d us", $realtime, limit_us);
                $display("FAIL");
                $fatal(1);
            end
            $display("%t link up, shifts %h", $realtime, u_rx.train.shift);
        end
    endtask

    task automatic settle_core(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1)
                @(posedge core_clk);
        end
    endtask

    task automatic check(input integer ok, input [8*64-1:0] what);
        begin
            if (!ok) begin
                $display("ERROR %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    integer i, j, k;
    reg trace = 1'b0;

    initial begin
        trace = $test$plusargs("trace");
        if (trace)
            repeat (8) begin
                #20000000;
                $display("%t probe: core lock %b tx lock %b seq %0d rx_rst %b chip %b core_rst %b tx_rst %b out_clk %b in_clk %b",
                         $realtime, core_pll_lock, tx_pll_lock, u_rx.ctrl.seq, u_rx.rx_rst, chip_rst,
                         core_rst, tx_rst, out_clk, in_clk);
            end
    end

    always @(u_rx.train.state)
        if (trace)
            $display("%t rx train state %0d tap %0d locked %b up %b seq %0d", $realtime,
                     u_rx.train.state, u_rx.train.tap, u_rx.train.locked, u_rx.train.up, u_rx.ctrl.seq);

    always @(posedge u_rx.rx_sclk)
        if (trace && u_rx.train.state == 4'd5 && u_rx.train.count == 8'd1)
            $display("%t eyes: len %0d %0d %0d %0d %0d %0d %0d %0d %0d end %0d %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
                     u_rx.train.g_lane[0].best_len, u_rx.train.g_lane[1].best_len, u_rx.train.g_lane[2].best_len,
                     u_rx.train.g_lane[3].best_len, u_rx.train.g_lane[4].best_len, u_rx.train.g_lane[5].best_len,
                     u_rx.train.g_lane[6].best_len, u_rx.train.g_lane[7].best_len, u_rx.train.g_lane[8].best_len,
                     u_rx.train.g_lane[0].best_end, u_rx.train.g_lane[1].best_end, u_rx.train.g_lane[2].best_end,
                     u_rx.train.g_lane[3].best_end, u_rx.train.g_lane[4].best_end, u_rx.train.g_lane[5].best_end,
                     u_rx.train.g_lane[6].best_end, u_rx.train.g_lane[7].best_end, u_rx.train.g_lane[8].best_end);

    always @(posedge u_rx.rx_sclk)
        if (trace && u_rx.train.state == 4'd3 && u_rx.train.tap[3:0] == 4'd0)
            $display("%t tap %0d clean %b offsets %h raw %h", $realtime, u_rx.train.tap, u_rx.train.clean,
                     u_rx.train.offset, u_rx.raw);
    integer downs = 0;
    realtime t_down = 0.0;
    reg up_seen = 1'b0;

    always @(posedge core_clk) begin
        up_seen <= rx_link_up;
        if (!up_seen && rx_link_up && drop_from > 0.0 && drop_to < 0.0)
            drop_to = $realtime;
        if (up_seen && !rx_link_up) begin
            downs = downs + 1;
            t_down = $realtime;
        end
    end

    initial begin
        for (i = 0; i < MAX_FRAMES; i = i + 1)
            wire_time[i] = 0.0;
        // a rising edge, so four-state simulators see the reset
        #100;
        chip_rst = 1'b1;
        #1000000;
        chip_rst = 1'b0;

        wait_up(400);
        @(posedge core_clk);

        // every body length, every type
        for (k = 0; k < 2; k = k + 1)
            for (i = 1; i <= 24; i = i + 1) begin
                send_frame(4'h1 + ((i + k) % 4), i, body_word(sent, 1));
                if (i % 6 == 0)
                    send_frame(`FT_LINK, 1, 32'h0003_0123 + i);
            end
        send_frame(`FT_SYNC, 1, 32'h0000_1001);
        send_frame(`FT_NAK, 1, 32'h0);
        send_frame(4'h2, 5, body_word(sent, 1));
        settle_core(400);
        $display("%t phase 1: %0d frames delivered", $realtime, delivered);

        // bit errors on a data lane and on the frame lane
        for (i = 0; i < 6; i = i + 1) begin
            send_frame(4'h1, 8, body_word(sent, 1));
            corrupt_next(i < 4 ? i * 2 : 8);
            send_frame(4'h2, 10, body_word(sent, 1));
            send_frame(4'h1, 3, body_word(sent, 1));
            settle_core(200);
        end
        settle_core(400);
        $display("%t phase 2: crc events %0d, abort events %0d", $realtime, crc_events, abort_events);

        // inbound FIFO full: the core stops reading, SYNC still gets through
        @(negedge core_clk);
        rxf_ready = 1'b0;
        stall_from = $realtime;
        for (i = 0; i < 110; i = i + 1) begin
            send_frame(4'h1, 24, body_word(sent, 1));
            if (i % 20 == 10)
                send_frame(`FT_SYNC, 1, 32'h0000_2000 + i);
        end
        // with the FIFO this full, even a one-beat frame finds no room for 13
        drop_next = 1'b1;
        for (i = 0; i < 10; i = i + 1) begin
            drop_next = 1'b1;
            send_frame(4'h2, 1, body_word(sent, 1));
        end
        drop_next = 1'b0;
        settle_core(600);
        check(syncs_got == syncs_sent, "SYNC held up behind a full frame FIFO");
        check(discard_events > 0, "no frame discarded with the FIFO full");
        stall_to = $realtime + 500000.0;
        @(negedge core_clk);
        rxf_ready = 1'b1;
        settle_core(3000);
        $display("%t phase 3: discards %0d", $realtime, discard_events);

        // link drop in the middle of a frame, then retrain
        fork
            for (i = 0; i < 40; i = i + 1)
                send_frame(4'h2, 20, body_word(sent, 1));
            begin
                wait (u_tx.state == 2'd1);
                drop_from = $realtime - 200000.0;
                drop = 1'b1;
                #3000000;
                drop = 1'b0;
            end
        join
        wait (downs == 1);
        wait_up(400);
        for (i = 0; i < 30; i = i + 1)
            send_frame(4'h1 + (i % 4), 1 + (i % 24), body_word(sent, 1));
        send_frame(`FT_SYNC, 1, 32'h0000_3001);
        settle_core(1000);
        $display("%t phase 4: down at %t, %0d frames lost with the drop", $realtime, t_down, skipped_drop);
        check(downs == 1, "link went down more than once for one drop");

        // an idle transmitter puts a CMPL frame's SOF in its output register
        // 8 to 9 tx cycles and 1 core cycle after the first beat is taken
        // (300 ppm fast); 64 frames of 5 beats start at every ring position
        measure_idle = 1'b1;
        for (i = 0; i < 64; i = i + 1) begin
            settle_core(60 + i);
            send_frame(`FT_CMPL, 8, body_word(sent, 1));
        end
        settle_core(100);
        measure_idle = 1'b0;
        $display("%t idle transmitter: first beat to SOF %0.1f to %0.1f ns", $realtime, idle_min / 1000.0, idle_max / 1000.0);
        check(idle_max <= 9 * 6667 + 11111, "idle transmitter slower than 9 tx cycles and 1 core cycle");
        check(idle_min >= 8 * 6660 + 11111, "frame started before its second beat could be in the ring");
        check(dry_frames == 0, "a frame ran dry in the transmitter");
        check(thin_starts == 0, "a frame started with one of several beats in the ring");

        // a writer that pauses inside a frame breaks the link layer's rule;
        // the frame runs dry and must be aborted on the wire, not sent
        pause_at = 2;
        skip_next = 1'b1;
        abort_injected = abort_injected + 1;
        send_frame(4'h2, 20, body_word(sent, 1));
        pause_at = -1;
        for (i = 0; i < 4; i = i + 1)
            send_frame(`FT_CMPL, 8, body_word(sent, 1));
        settle_core(200);
        check(dry_frames == 1, "a frame paused by its writer did not run dry once");

        // retrain on request
        @(negedge core_clk);
        rx_retrain = 1'b1;
        @(negedge core_clk);
        rx_retrain = 1'b0;
        settle_core(8);
        check(!rx_link_up, "rx_retrain did not take the link down");
        wait_up(400);
        for (i = 0; i < 10; i = i + 1)
            send_frame(4'h3, 2 * i + 1, body_word(sent, 1));
        send_frame(`FT_LINK, 1, 32'h0001_0777);
        settle_core(1500);

        // core domain reset alone in the middle of traffic: the receiver
        // stays trained, and frames handed over around the reset may be lost
        // but none arrives damaged
        reset_from = $realtime - 3000000.0;
        j = discard_events;
        reset_aborts = abort_events;
        fork
            for (i = 0; i < 30; i = i + 1)
                send_frame(4'h1 + (i % 4), 6 + (i % 19), body_word(sent, 1));
            begin
                wait (u_tx.state == 2'd1);
                settle_core(40);
                core_reset = 1'b1;
                #300000;
                core_reset = 1'b0;
                wait (!core_rst);
                reset_to = $realtime + 1000000.0;
            end
        join
        check(rx_link_up, "a core reset took the link down");
        j = discard_events - j;

        // a frame the flush cuts after its start is aborted on the wire, and
        // is lost with the reset like the others it cuts
        reset_aborts = abort_events - reset_aborts;
        check(reset_aborts <= cut_frames, "a core reset aborted more frames than it cut");
        abort_injected = abort_injected + reset_aborts;
        k = abort_events;
        for (i = 0; i < 10; i = i + 1)
            send_frame(4'h2, 3 + i, body_word(sent, 1));
        settle_core(1500);
        $display("%t phase 6: core reset, %0d frames cut at the writer, %0d lost", $realtime,
                 cut_frames, skipped_reset);

        // tx domain reset alone in the middle of traffic: the frame on the
        // wire is cut and counted as aborted, and the link stays up
        reset_from = $realtime;
        reset_to = -1.0;
        fork
            for (i = 0; i < 30; i = i + 1)
                send_frame(4'h1 + (i % 4), 10 + (i % 15), body_word(sent, 1));
            begin
                wait (u_tx.state == 2'd1);
                settle_core(3);
                tx_reset = 1'b1;
                #200000;
                tx_reset = 1'b0;
                wait (!tx_rst);
                reset_to = $realtime;
            end
        join
        for (i = 0; i < 10; i = i + 1)
            send_frame(4'h3, 1 + i, body_word(sent, 1));
        send_frame(`FT_LINK, 1, 32'h0001_0888);
        settle_core(1500);
        check(rx_link_up, "a tx reset took the link down");
        check(abort_events - k == 1, "a tx reset did not abort exactly the frame on the wire");
        abort_injected = abort_injected + (abort_events - k);
        $display("%t phase 7: tx reset, %0d frames lost in all", $realtime, skipped_reset);

        // results
        check(expect_next == sent || !sent_fifo[sent - 1], "not every frame was accounted for");
        check(skipped_crc == crc_injected + abort_injected - (abort_events - k) - reset_aborts,
              "corrupted frames delivered");
        check(crc_events == crc_injected, "CRC error count differs from errors injected");
        check(abort_events == abort_injected, "abort count differs from frame-lane errors injected");
        check(skipped_stall == discard_events - j, "frames missing in the stall differ from discards");
        check(discard_port == discard_events, "rx_discard_full and ev_discard_full disagree");
        check(credits == delivered, "credit pulses differ from frames read");
        check(last_good_ack == ack_counter, "last acknowledgement not delivered");
        check(naks >= 1 && naks <= naks_sent, "NAK not delivered");
        check(syncs_got == syncs_sent, "last SYNC not delivered");
        check(skipped_drop <= 8, "too many frames lost with the drop");

        $display("frames sent %0d delivered %0d, crc %0d/%0d, abort %0d/%0d, discard %0d, drop loss %0d",
                 sent, delivered, crc_events, crc_injected, abort_events, abort_injected,
                 discard_events, skipped_drop);
        $display("acks %0d naks %0d syncs %0d/%0d credits %0d", acks, naks, syncs_got, syncs_sent, credits);
        if (errors == 0)
            $display("PASS");
        else begin
            $display("FAIL %0d errors", errors);
            $fatal(1);
        end
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL timeout");
        $fatal(1);
    end

endmodule

// transport delay with up to 80 ps of jitter on every edge
module tb_wire_lane (
    input  wire    a,
    input  integer delay_ps,
    output reg     z
);

    reg     pending_value [0:63];
    integer pending_time [0:63];
    integer head = 0;
    integer tail = 0;

    initial z = 1'b0;

    always @(a) begin
        pending_value[tail] = a;
        pending_time[tail] = $time + delay_ps + $urandom_range(80);
        tail = (tail + 1) % 64;
    end

    always begin
        wait (head != tail);
        if (pending_time[head] > $time)
            #(pending_time[head] - $time);
        z = pending_value[head];
        head = (head + 1) % 64;
    end

endmodule
