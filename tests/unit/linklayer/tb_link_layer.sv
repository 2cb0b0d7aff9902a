`timescale 1ns/1ps
`include "tm_defs.vh"

module tb_link_layer;

    reg clk = 0;
    reg rst = 1;
    always #5.5 clk = ~clk;

    // case settings
    string  case_name;
    integer n_in;            // inbound frames to deliver
    integer loss_in, loss_out;   // frame loss per 1,000
    integer asic_timeout;
    integer msg_stall;       // classifier stall per 1,000 cycles
    integer payload_frames;  // PAYLOAD frames per inbound message end
    integer retrain_at, retrain2_at, reset_at;
    integer last_beat_drop_at;   // link lost as an accepted frame's last beat is read
    integer stall_from, stall_until;   // classifier stopped, ASIC must not time out
    integer clean_case;      // no loss, retrain or reset: no replay of any kind
    integer overlong_at;     // one CMPL of 9 body beats, cut at 8 on its way out
    integer idle_payload_test;  // every third PAYLOAD frame offered to an idle link layer
    integer overlong_n = -1;
    integer watermark_test;
    integer ack_range_at;    // cycle of one acknowledgement outside the window
    integer bad_frame_k;     // inbound frame that fails its CRC, noticed by the receiver
    integer bad_frame_times; // copies of that frame that fail
    integer bad_frame_seen = 0;
    integer bad_frame_done = 0;
    integer bad_in;          // inbound frames per 1,000 that fail their CRC, all noticed
    integer out_bad_until;   // the ASIC takes every CMPL and PAYLOAD as bad until this cycle
    integer out_bad_nak;     // and answers each with a NAK
    integer limit_cycles;

    // DUT
    wire        rxf_ready, rx_retrain, txf_valid, txf_last, txf_half, tx_train, tx_rx_locked;
    wire [63:0] txf_data;
    reg         rxf_valid;
    reg  [63:0] rxf_data;
    reg         rxf_last, rxf_half;
    reg         ack_valid, nak_valid, sync_valid;
    reg         rx_bad_frame;
    reg  [11:0] ack_seq;
    reg  [31:0] sync_word;
    reg         rx_link_up, rx_locked;
    reg         txf_ready;
    wire        msg_valid, msg_frame_last, msg_end;
    wire [63:0] msg_data;
    reg         msg_ready;
    reg         ob_valid, ob_last;
    reg  [63:0] ob_data;
    reg  [3:0]  ob_type, ob_aux;
    wire        ob_ready;
    reg         cmp_sent_valid, cmp_sent_arrival;
    reg  [1:0]  cmp_sent_slice;
    reg         arr_delivered_valid;
    reg  [1:0]  arr_delivered_slice;
    reg  [10:0] high_watermark, low_watermark;
    reg  [15:0] replay_timeout;
    wire        link_up;
    wire [10:0] tok0, tok1, tok2, tok3;
    wire [3:0]  rendezvous_state;
    wire        ev_nak_sent, ev_nak_received, ev_replay, ev_retrain, ev_duplicate, ev_seq_gap;
    wire        err_valid;
    wire [7:0]  err_code;
    wire [31:0] err_info;

    link_layer dut (
        .clk(clk), .rst(rst),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data), .rxf_last(rxf_last),
        .rxf_half(rxf_half), .rxf_credit_free(1'b0),
        .ack_valid(ack_valid), .ack_seq(ack_seq), .nak_valid(nak_valid),
        .sync_valid(sync_valid), .sync_word(sync_word),
        .rx_link_up(rx_link_up), .rx_locked(rx_locked), .rx_retrain(rx_retrain),
        .rx_bad_frame(rx_bad_frame),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data), .txf_last(txf_last),
        .txf_half(txf_half), .tx_train(tx_train), .tx_rx_locked(tx_rx_locked), .tx_retrain(1'b0),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_frame_last(msg_frame_last), .msg_end(msg_end),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_data(ob_data), .ob_last(ob_last),
        .ob_type(ob_type), .ob_aux(ob_aux),
        .cmp_sent_valid(cmp_sent_valid), .cmp_sent_slice(cmp_sent_slice), .cmp_sent_arrival(cmp_sent_arrival),
        .arr_delivered_valid(arr_delivered_valid), .arr_delivered_slice(arr_delivered_slice),
        .high_watermark(high_watermark), .low_watermark(low_watermark), .replay_timeout(replay_timeout),
        .link_up(link_up),
        .tokens_in_use_0(tok0), .tokens_in_use_1(tok1), .tokens_in_use_2(tok2), .tokens_in_use_3(tok3),
        .rendezvous_state(rendezvous_state),
        .ev_nak_sent(ev_nak_sent), .ev_nak_received(ev_nak_received), .ev_replay(ev_replay),
        .ev_retrain(ev_retrain), .ev_duplicate(ev_duplicate), .ev_seq_gap(ev_seq_gap),
        .err_valid(err_valid), .err_code(err_code), .err_info(err_info));

    integer cycle = 0;
    integer errors = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail(input string what);
        begin
            errors = errors + 1;
            if (errors < 10)
                $display("FAIL %s cycle %0d: %s", case_name, cycle, what);
        end
    endtask

    // frame contents
    localparam MAXF = 8192;
    integer in_len  [0:MAXF-1];   // body beats of inbound frame k
    integer in_end  [0:MAXF-1];
    integer out_len [0:MAXF-1];   // body beats of outbound frame n
    integer out_type[0:MAXF-1];
    integer out_aux [0:MAXF-1];

    function [31:0] in_word(input integer k, input integer i);
        in_word = {k[15:0], 8'hA5, i[7:0]};
    endfunction
    function [31:0] out_word(input integer n, input integer i);
        out_word = {n[15:0], 8'h5A, i[7:0]};
    endfunction

    // link state seen by both ends
    integer line_down_until = 0;
    integer lock_at = 300;
    integer asic_phase = 0;          // 0 train, 1 sync, 2 run
    integer asic_lost = 0;
    integer asic_have = 0;
    wire    line_ok = cycle >= line_down_until;

    // training: the DUT's receiver comes up some time after the line is
    // clean and the ASIC is not training, and drops on a retrain request
    always @(posedge clk) begin
        if (!line_ok || rx_retrain) begin
            rx_link_up <= 0;
            rx_locked  <= 0;
            lock_at    <= cycle + 150;
        end else if (cycle >= lock_at) begin
            rx_locked  <= 1;
            rx_link_up <= (asic_phase != 0 || !tx_train) ? 1'b1 : 1'b1;
        end
    end

    // wires: queues of frames in flight
    integer iw_type[$], iw_seq[$], iw_ack[$], iw_word[$], iw_k[$], iw_time[$];
    integer ow_type[$], ow_seq[$], ow_ack[$], ow_word[$], ow_time[$];
    integer wire_delay = 20;

    // ASIC transmit state
    integer a_base_k = 0, a_next_k = 0, a_send_k = 0;
    integer a_base_seq = 0;
    integer a_limit = 4095;
    integer a_have_credit = 0;
    integer a_timer = 0;
    integer a_timeouts = 0;
    integer a_dup = 0;
    integer a_busy_until = 0;
    integer a_link_timer = 0;
    integer a_sync_timer = 0;
    integer a_sync_answer = 0;
    integer a_nak_pending = 0, a_nak_sent = 0;
    integer a_partner_expect = 0;
    integer a_partner_seen = 0;
    // ASIC receive state
    integer a_exp_seq = 0;
    integer a_exp_n = 0;

    function integer seq_of(input integer k);
        seq_of = (a_base_seq + (k - a_base_k)) & 4095;
    endfunction

    function integer in_credit(input integer limit, input integer s);
        in_credit = ((limit - s) & 4095) < 2048;
    endfunction

    // matcher outbound frames generated so far, and the classifier model
    integer ob_made = 0;         // outbound frames created
    integer ob_fed_n = 0;        // next frame to feed on ob
    integer ob_beat = 0;
    integer ob_epoch_n = 0;      // first frame number of the current numbering
    integer cls_k = 0;           // next inbound frame expected by the classifier
    integer cls_beat = 0;
    integer delivered_in = 0;
    integer delivered_out = 0;

    // tokens
    integer tok_model [0:3];
    integer rv_model  [0:3];
    integer pend_cmp[$];         // slices of arrivals waiting for their completion
    integer cmp_gap = 0;

    // rx FIFO model (whole frames, 1,024 beats)
    integer rf_k[$], rf_seq[$], rf_ack[$];
    integer rf_beats = 0;
    integer rf_beat = 0;
    integer max_credit_excess = 0;

    // events
    integer n_nak_sent = 0, n_nak_recv = 0, n_replay = 0, n_retrain = 0, n_dup = 0, n_gap = 0, n_err = 0;
    integer n_discard_full = 0, n_lost_in = 0, n_lost_out = 0, n_bad_in = 0;
    integer n_ack_range = 0;
    integer n_out_bad = 0;
    integer n_ob_error = 0;
    reg     ack_range_sent = 0;
    reg     [11:0] ack_range_base;
    always @(posedge clk) if (!rst) begin
        n_nak_sent <= n_nak_sent + ev_nak_sent;
        n_nak_recv <= n_nak_recv + ev_nak_received;
        n_replay   <= n_replay + ev_replay;
        n_retrain  <= n_retrain + ev_retrain;
        n_dup      <= n_dup + ev_duplicate;
        n_gap      <= n_gap + ev_seq_gap;
        if (ack_range_sent && dut.outbound.base_seq == ack_range_base + 12'd2049)
            fail("acknowledgement outside the window was applied");
        if (err_valid && err_code == 8'h20 && ack_range_sent) begin
            n_ack_range <= n_ack_range + 1;
        end else if (err_valid && err_code == 8'h23 && overlong_at != 0) begin
            n_ob_error <= n_ob_error + 1;
        end else if (err_valid && err_code != 8'h24) begin
            n_err <= n_err + 1;
            fail($sformatf("error log entry %02x info %08x", err_code, err_info));
        end
    end

    // rxf port, driven between clock edges because queues do not wake an
    // always @(*) block
    reg [31:0] head_seq, head_ack;
    // last-beat drop: the last beat of an accepted frame is held back while
    // the link goes down, and offered in the first cycle outside RUN
    reg last_beat_hold = 0;
    reg last_beat_done = 0;

    always @(negedge clk) begin
        if (last_beat_drop_at != 0 && !last_beat_done && cycle >= last_beat_drop_at) begin
            if (!last_beat_hold && rf_k.size() > 0 && rf_beat == in_len[rf_k[0]] && dut.inbound.rx_accept) begin
                last_beat_hold = 1;
                line_down_until = cycle + 400;
            end else if (last_beat_hold && dut.phase == 0) begin
                last_beat_hold = 0;
                last_beat_done = 1;
            end
        end

        rxf_valid = rf_k.size() > 0 && !last_beat_hold;
        rxf_data  = 64'd0;
        rxf_last  = 0;
        rxf_half  = 0;
        if (rxf_valid) begin
            head_seq = rf_seq[0];
            head_ack = rf_ack[0];
            if (rf_beat == 0)
                rxf_data = {in_word(rf_k[0], 0),
                            in_end[rf_k[0]] ? `FT_MSG_END : `FT_MSG_PART, head_seq[11:0], head_ack[11:0], 4'd0};
            else
                rxf_data = {in_word(rf_k[0], 2 * rf_beat), in_word(rf_k[0], 2 * rf_beat - 1)};
            rxf_last = rf_beat == in_len[rf_k[0]];
            rxf_half = rxf_last;
            if (rxf_last)
                rxf_data[63:32] = 32'd0;
        end
    end

    always @(posedge clk) begin
        if (rxf_valid && rxf_ready && rf_k.size() > 0) begin
            if (rxf_last) begin
                rf_beats = rf_beats - (in_len[rf_k[0]] + 1);
                void'(rf_k.pop_front()); void'(rf_seq.pop_front()); void'(rf_ack.pop_front());
                rf_beat <= 0;
            end else begin
                rf_beat <= rf_beat + 1;
            end
        end
    end

    // classifier model
    always @(posedge clk) begin
        arr_delivered_valid <= 0;
        msg_ready <= ($urandom % 1000) >= msg_stall && !(payload_frames > 0 && ob_made - ob_fed_n > 40)
                     && !(cycle >= stall_from && cycle < stall_until);
        if (msg_valid && msg_ready) begin
            if (msg_data !== {in_word(cls_k, 2 * cls_beat + 1), in_word(cls_k, 2 * cls_beat)})
                fail($sformatf("inbound frame %0d beat %0d data %016x", cls_k, cls_beat, msg_data));
            if (msg_frame_last !== (cls_beat == in_len[cls_k] - 1))
                fail($sformatf("inbound frame %0d frame_last at beat %0d", cls_k, cls_beat));
            if (msg_end !== (msg_frame_last && in_end[cls_k] != 0))
                fail($sformatf("inbound frame %0d msg_end", cls_k));
            if (msg_frame_last) begin
                if (in_end[cls_k]) begin
                    // every even message end is an arrival of slice k % 4
                    if (cls_k % 2 == 0) begin
                        arr_delivered_valid <= 1;
                        arr_delivered_slice <= cls_k % 4;
                        tok_model[cls_k % 4] = tok_model[cls_k % 4] + 1;
                        pend_cmp.push_back(cls_k % 4);
                    end else begin
                        pend_cmp.push_back(-1);
                    end
                    // completion and payload frames for this message
                    out_type[ob_made] = `FT_CMPL; out_len[ob_made] = 4; out_aux[ob_made] = 0;
                    if (overlong_at != 0 && overlong_n < 0 && cycle >= overlong_at) begin
                        out_len[ob_made] = 9;
                        overlong_n = ob_made;
                    end
                    ob_made = ob_made + 1;
                    for (int p = 0; p < payload_frames; p++) begin
                        out_type[ob_made] = `FT_PAYLOAD;
                        out_len[ob_made]  = (p == payload_frames - 1) ? 1 + (cls_k % 8) : 8;
                        out_aux[ob_made]  = {p == payload_frames - 1, 1'b0, cls_k[1:0]};
                        ob_made = ob_made + 1;
                    end
                end
                cls_k = cls_k + 1;
                cls_beat = 0;
                delivered_in = delivered_in + 1;
            end else begin
                cls_beat = cls_beat + 1;
            end
        end
    end

    // completion builder model: ob frames, and cmp_sent for each CMPL
    always @(negedge clk) begin
        // the overlong CMPL waits for an idle link layer, so it goes cut-through,
        // and so does every third PAYLOAD frame in the idle payload test
        ob_valid = ob_fed_n < ob_made && !rst
                   && !((ob_fed_n == overlong_n
                         || (idle_payload_test && out_type[ob_fed_n] == `FT_PAYLOAD && ob_fed_n % 3 == 0))
                        && ob_beat == 0
                        && !(dut.outbound.wstate == 0 && dut.outbound.line_idle && !txf_valid));
        ob_type  = out_type[ob_fed_n];
        ob_aux   = out_aux[ob_fed_n];
        ob_last  = ob_beat == out_len[ob_fed_n] - 1;
        ob_data  = {out_word(ob_fed_n, 2 * ob_beat + 1), out_word(ob_fed_n, 2 * ob_beat)};
    end

    always @(posedge clk) begin
        cmp_sent_valid <= 0;
        if (ob_valid && ob_ready) begin
            if (ob_beat == 0 && out_type[ob_fed_n] == `FT_CMPL && pend_cmp.size() > 0) begin
                // hold completions back in the watermark case so tokens build up
                if (!(watermark_test && cycle < 3000)) begin
                    cmp_sent_valid   <= pend_cmp[0] >= 0;
                    cmp_sent_slice   <= pend_cmp[0] >= 0 ? pend_cmp[0] : 0;
                    cmp_sent_arrival <= 1;
                    if (pend_cmp[0] >= 0)
                        tok_model[pend_cmp[0]] = tok_model[pend_cmp[0]] - 1;
                    void'(pend_cmp.pop_front());
                end
            end
            if (ob_last) begin
                ob_fed_n = ob_fed_n + 1;
                ob_beat = 0;
            end else begin
                ob_beat = ob_beat + 1;
            end
        end
        if (watermark_test && cycle >= 3000 && pend_cmp.size() > 0 && cmp_gap == 0 && !(ob_valid && ob_ready)) begin
            cmp_sent_valid   <= pend_cmp[0] >= 0;
            cmp_sent_slice   <= pend_cmp[0] >= 0 ? pend_cmp[0] : 0;
            cmp_sent_arrival <= 1;
            if (pend_cmp[0] >= 0)
                tok_model[pend_cmp[0]] = tok_model[pend_cmp[0]] - 1;
            void'(pend_cmp.pop_front());
        end
        cmp_gap = (cmp_gap + 1) % 7;
    end

    // outbound latency: cycles from a frame's first beat offered on ob to its
    // first beat on txf; a CMPL or PAYLOAD frame offered to an idle link
    // layer must take at most 2
    localparam IDLE_CYCLES = 2;
    // with every committed frame read out, a frame waits only for the
    // pipeline, a control frame and the cycles the outbound FIFO is full,
    // so it takes at most 6 more than those
    localparam SETTLING_CYCLES = 6;
    integer offer_cycle [0:MAXF-1];
    integer offer_idle  [0:MAXF-1];
    integer offer_settling [0:MAXF-1];
    integer offer_stalls [0:MAXF-1];
    integer txf_stalls = 0;
    integer settling_seen = 0, settling_worst = 0;
    integer entry_seen  [0:MAXF-1];
    integer cmpl_latency[$];
    integer idle_latency[$];
    integer idle_payloads = 0;
    always @(negedge clk)
        if (!rst && ob_valid && ob_beat == 0 && offer_cycle[ob_fed_n] < 0) begin
            offer_cycle[ob_fed_n] = cycle;
            offer_idle[ob_fed_n]  = dut.outbound.wstate == 0 && dut.outbound.line_idle && !txf_valid;
            offer_settling[ob_fed_n] = dut.outbound.wstate == 0 && dut.outbound.line_settling
                                       && !offer_idle[ob_fed_n];
            offer_stalls[ob_fed_n] = txf_stalls;
        end
    always @(posedge clk)
        if (!rst && txf_valid && txf_ready
            && (txf_data[31:28] == `FT_CMPL || txf_data[31:28] == `FT_PAYLOAD)) begin : entry
            integer n, wait_cycles;
            n = txf_data[63:48];
            if (n < ob_made && !entry_seen[n] && offer_cycle[n] >= 0) begin
                entry_seen[n] = 1;
                wait_cycles = cycle - offer_cycle[n];
                if (out_type[n] == `FT_CMPL)
                    cmpl_latency.push_back(wait_cycles);
                if (offer_idle[n]) begin
                    if (out_type[n] == `FT_CMPL)
                        idle_latency.push_back(wait_cycles);
                    else
                        idle_payloads = idle_payloads + 1;
                    if (wait_cycles > IDLE_CYCLES && txf_ready_seen_since(offer_cycle[n]))
                        fail($sformatf("idle %s frame %0d took %0d cycles to the outbound FIFO",
                                       out_type[n] == `FT_CMPL ? "CMPL" : "PAYLOAD", n, wait_cycles));
                end
                if (offer_settling[n]) begin
                    wait_cycles = wait_cycles - (txf_stalls - offer_stalls[n]);
                    settling_seen = settling_seen + 1;
                    if (wait_cycles > settling_worst)
                        settling_worst = wait_cycles;
                    if (wait_cycles > SETTLING_CYCLES)
                        fail($sformatf("%s frame %0d offered behind no committed frame took %0d cycles to the outbound FIFO besides its stalls",
                                       out_type[n] == `FT_CMPL ? "CMPL" : "PAYLOAD", n, wait_cycles));
                end
            end
        end

    // a stalled outbound FIFO excuses the idle bound
    integer txf_stall_cycle = -1;
    always @(posedge clk)
        if (txf_valid && !txf_ready) begin
            txf_stall_cycle = cycle;
            txf_stalls = txf_stalls + 1;
        end
    function automatic integer txf_ready_seen_since(input integer from);
        txf_ready_seen_since = txf_stall_cycle < from;
    endfunction

    // minimum, median and maximum by counting, since Icarus has no sort()
    function automatic string latency_summary(input integer dummy);
        integer count [0:1023];
        integer low, high, median, seen, k;
        for (k = 0; k < 1024; k++) count[k] = 0;
        low = 1023; high = 0;
        foreach (cmpl_latency[i]) begin
            k = cmpl_latency[i] > 1023 ? 1023 : cmpl_latency[i];
            count[k] = count[k] + 1;
            if (k < low) low = k;
            if (k > high) high = k;
        end
        seen = 0; median = -1;
        for (k = 0; k < 1024; k++) begin
            seen = seen + count[k];
            if (median < 0 && seen > cmpl_latency.size() / 2) median = k;
        end
        if (cmpl_latency.size() == 0)
            latency_summary = "no CMPL";
        else
            latency_summary = $sformatf("CMPL to txf min %0d median %0d max %0d over %0d, %0d offered idle, %0d PAYLOAD offered idle, %0d frames offered behind no committed frame, at most %0d cycles",
                                        low, median, high, cmpl_latency.size(), idle_latency.size(), idle_payloads,
                                        settling_seen, settling_worst);
    endfunction

    // token and rendezvous check against the DUT's own inputs
    integer tok_seen [0:3];
    always @(posedge clk)
        if (rst) begin
            for (int s = 0; s < 4; s++) tok_seen[s] = 0;
        end else if (dut.restart_pulse) begin
            for (int s = 0; s < 4; s++) tok_seen[s] = 0;
        end else begin
            if (arr_delivered_valid) tok_seen[arr_delivered_slice] = tok_seen[arr_delivered_slice] + 1;
            if (cmp_sent_valid && cmp_sent_arrival && tok_seen[cmp_sent_slice] > 0)
                tok_seen[cmp_sent_slice] = tok_seen[cmp_sent_slice] - 1;
        end
    always @(negedge clk)
        if (!rst) begin
            if (tok0 != tok_seen[0] || tok1 != tok_seen[1] || tok2 != tok_seen[2] || tok3 != tok_seen[3])
                fail($sformatf("tokens %0d %0d %0d %0d, model %0d %0d %0d %0d",
                               tok0, tok1, tok2, tok3, tok_seen[0], tok_seen[1], tok_seen[2], tok_seen[3]));
            for (int s = 0; s < 4; s++)
                if (rendezvous_state[s] !== rv_model[s][0])
                    fail($sformatf("rendezvous bit %0d is %0d, tokens %0d", s, rendezvous_state[s], tok_seen[s]));
            for (int s = 0; s < 4; s++) begin
                if (dut.restart_pulse) rv_model[s] = 0;
                else if (tok_seen[s] > high_watermark) rv_model[s] = 1;
                else if (tok_seen[s] < low_watermark) rv_model[s] = 0;
            end
        end
    integer rv_seen = 0;
    always @(posedge clk)
        if (!rst && reset_at == 0) begin
            for (int s = 0; s < 4; s++)
                if (rendezvous_state[s] !== rv_model[s][0] && cycle > 20)
                    ;
            if (rendezvous_state != 0)
                rv_seen <= 1;
        end

    // transmitter model: frames from txf go onto the outbound wire
    integer tx_words[$];
    integer tx_discard = 0;
    // a DUT reset cuts the frame being written; the transmitter drops the
    // beats up to the next last beat
    always @(posedge clk) begin
        txf_ready <= ($urandom % 10) != 0;
        if (rst) begin
            tx_words.delete();
            tx_discard = 1;
        end else if (txf_valid && txf_ready && tx_discard) begin
            if (txf_last) tx_discard = 0;
        end else if (txf_valid && txf_ready) begin
            tx_words.push_back(txf_data[31:0]);
            if (!txf_half)
                tx_words.push_back(txf_data[63:32]);
            if (txf_last) begin
                check_outbound_frame();
                tx_words.delete();
            end
        end
    end

    // Replays of the frame the ASIC waits for, counted as they go onto the
    // wire: at most 8 while the link is up, and where the ASIC takes every
    // outbound frame as bad the link retrains only after 8.
    integer stuck_replays = 0, stuck_worst = 0;
    reg     stuck_sent = 0;
    reg     link_up_seen = 0, retrain_seen = 0;
    always @(posedge clk) begin
        link_up_seen <= link_up;
        if (ev_retrain)
            retrain_seen <= 1;
        if (link_up && !link_up_seen) begin
            if (out_bad_until != 0 && retrain_seen && stuck_replays < 8)
                fail($sformatf("link retrained after %0d replays of the frame the ASIC waits for", stuck_replays));
            retrain_seen <= 0;
            stuck_replays = 0;
        end
    end

    task check_outbound_frame();
        integer t, s, n, body;
        reg [31:0] ctrl;
        begin
            ctrl = tx_words[0];
            t = ctrl[31:28];
            s = ctrl[27:16];
            body = tx_words.size() - 1;
            if (t == `FT_CMPL || t == `FT_PAYLOAD) begin
                n = a_exp_n + ((((s - a_exp_seq) & 4095) ^ 2048) - 2048);
                if (n < ob_epoch_n || n >= ob_made)
                    fail($sformatf("outbound seq %0d names frame %0d outside 0..%0d", s, n, ob_made - 1));
                else begin
                    if (t != out_type[n] || ctrl[3:0] != out_aux[n]
                        || body != 2 * (n == overlong_n ? 8 : out_len[n]))
                        fail($sformatf("outbound frame %0d type %0d aux %0d words %0d", n, t, ctrl[3:0], body));
                    for (int i = 0; i < body; i++)
                        if (tx_words[1 + i] != out_word(n, i))
                            fail($sformatf("outbound frame %0d word %0d = %08x", n, i, tx_words[1 + i]));
                end
            end else if (t == `FT_LINK || t == `FT_NAK || t == `FT_SYNC) begin
                if (body != 1)
                    fail("control frame length");
            end else begin
                fail($sformatf("outbound frame type %0d", t));
            end
            if ((t == `FT_CMPL || t == `FT_PAYLOAD) && s == a_exp_seq && !tx_train && line_ok && asic_phase != 0) begin
                if (stuck_sent)
                    stuck_replays = stuck_replays + 1;
                stuck_sent = 1;
                if (stuck_replays > stuck_worst)
                    stuck_worst = stuck_replays;
                if (stuck_replays > 8)
                    fail($sformatf("frame with seq %0d replayed %0d times without progress or a retrain", s, stuck_replays));
            end
            if (!tx_train && line_ok && asic_phase != 0) begin
                ow_type.push_back(t); ow_seq.push_back(s); ow_ack.push_back(ctrl[15:4]);
                ow_word.push_back(tx_words.size() > 1 ? tx_words[1] : 0);
                ow_time.push_back(cycle + wire_delay);
            end
        end
    endtask

    // ASIC
    task automatic asic_send(input integer t, input integer s, input integer w, input integer k);
        begin
            iw_type.push_back(t); iw_seq.push_back(s); iw_ack.push_back((a_exp_seq - 1) & 4095);
            iw_word.push_back(w); iw_k.push_back(k); iw_time.push_back(cycle + wire_delay);
        end
    endtask

    task asic_free(input integer ack);
        integer d;
        begin
            d = ((ack + 1) - a_base_seq) & 4095;
            if (d > a_next_k - a_base_k) begin
                fail($sformatf("matcher acknowledged seq %0d beyond %0d", ack, seq_of(a_next_k) - 1));
            end else if (d > 0) begin
                a_base_k = a_base_k + d;
                a_base_seq = (a_base_seq + d) & 4095;
                a_timer = 0;
                if (a_send_k < a_base_k) a_send_k = a_base_k;
            end
        end
    endtask

    task asic_restart_tx();
        begin
            // the ASIC renumbers its unacknowledged frames and sends them again
            a_base_seq = 0;
            a_send_k = a_base_k;
            a_limit = 4095;
            a_exp_seq = 0;
            a_exp_n = ob_made;
            ob_epoch_n = ob_made;
            cls_k = a_base_k;
            cls_beat = 0;
            a_nak_sent = 0;
        end
    endtask

    // inbound wire and receiver
    // a lost frame is noticed by the receiver as a bad CRC or an abort every
    // other time, and vanishes unseen otherwise
    always @(posedge clk) begin
        ack_valid <= 0; nak_valid <= 0; sync_valid <= 0; rx_bad_frame <= 0;
        if (!line_ok || asic_phase == 0 || tx_train) begin
            iw_type.delete(); iw_seq.delete(); iw_ack.delete(); iw_word.delete(); iw_k.delete(); iw_time.delete();
        end else if (iw_time.size() > 0 && iw_time[0] <= cycle) begin
            if (iw_k[0] == bad_frame_k && !bad_frame_done && iw_type[0] != `FT_SYNC && rx_link_up) begin
                bad_frame_seen = bad_frame_seen + 1;
                bad_frame_done = bad_frame_seen == bad_frame_times;
                $display("%s: frame %0d fails, copy %0d, at cycle %0d, expected %0d, NAK hold-off count %0d",
                         case_name, bad_frame_k, bad_frame_seen, cycle, dut.expected, dut.nak_timer);
                n_bad_in = n_bad_in + 1;
                rx_bad_frame <= 1;
            end else if (bad_in != 0 && rx_link_up && ($urandom % 1000) < bad_in) begin
                n_bad_in = n_bad_in + 1;
                rx_bad_frame <= 1;
            end else if (($urandom % 1000) < loss_in || !rx_link_up) begin
                n_lost_in = n_lost_in + 1;
                if (rx_link_up && $urandom % 2) begin
                    n_bad_in = n_bad_in + 1;
                    rx_bad_frame <= 1;
                end
            end else begin
                ack_valid <= 1;
                ack_seq   <= iw_ack[0];
                if (iw_type[0] == `FT_NAK)
                    nak_valid <= 1;
                if (iw_type[0] == `FT_SYNC) begin
                    sync_valid <= 1;
                    sync_word  <= iw_word[0];
                end
                if (iw_type[0] == `FT_MSG_PART || iw_type[0] == `FT_MSG_END) begin
                    if (rf_beats + 13 > 1024) begin
                        n_discard_full = n_discard_full + 1;
                    end else begin
                        rf_k.push_back(iw_k[0]); rf_seq.push_back(iw_seq[0]); rf_ack.push_back(iw_ack[0]);
                        rf_beats = rf_beats + in_len[iw_k[0]] + 1;
                    end
                end
            end
            void'(iw_type.pop_front()); void'(iw_seq.pop_front()); void'(iw_ack.pop_front());
            void'(iw_word.pop_front()); void'(iw_k.pop_front()); void'(iw_time.pop_front());
        end else if (ack_range_at != 0 && cycle >= ack_range_at && !ack_range_sent && link_up
                     && dut.outbound.base_seq != dut.outbound.next_seq) begin
            // in a cycle without a frame, so no real acknowledgement is lost
            ack_valid      <= 1;
            ack_seq        <= dut.outbound.base_seq + 12'd2048;
            ack_range_sent <= 1;
            ack_range_base <= dut.outbound.base_seq;
        end
    end

    // ASIC protocol
    always @(posedge clk) begin
        if (rst) begin
        end else begin
            // training
            if (!line_ok || tx_train || !rx_link_up) begin
                if (asic_phase != 0) begin
                    asic_phase = 0;
                    asic_have = 0;
                    a_partner_seen = 0;
                    a_sync_answer = 0;
                    a_nak_pending = 0;
                    a_nak_sent = 0;
                    ow_type.delete(); ow_seq.delete(); ow_ack.delete(); ow_word.delete(); ow_time.delete();
                end
            end else if (asic_phase == 0) begin
                asic_phase = 1;
                a_sync_timer = 0;
            end

            // outbound wire into the ASIC receiver
            if (ow_time.size() > 0 && ow_time[0] <= cycle) begin
                if (($urandom % 1000) < loss_out) begin
                    n_lost_out = n_lost_out + 1;
                end else if (asic_phase != 0) begin
                    asic_receive(ow_type[0], ow_seq[0], ow_ack[0], ow_word[0]);
                end
                void'(ow_type.pop_front()); void'(ow_seq.pop_front()); void'(ow_ack.pop_front());
                void'(ow_word.pop_front()); void'(ow_time.pop_front());
            end

            // replay timer
            if (asic_phase == 2 && a_send_k > a_base_k) begin
                a_timer = a_timer + 1;
                if (a_timer > asic_timeout) begin
                    a_send_k = a_base_k;
                    a_timer = 0;
                    a_timeouts = a_timeouts + 1;
                end
            end

            // transmit, one frame at a time on the wire
            a_link_timer = a_link_timer + 1;
            a_sync_timer = a_sync_timer + 1;
            if (asic_phase != 0 && cycle >= a_busy_until) begin
                if (asic_phase == 1 && a_sync_timer >= 64) begin
                    asic_send(`FT_SYNC, 0, {18'd0, asic_have[0], asic_lost[0], a_exp_seq[11:0]}, 0);
                    a_sync_timer = 0;
                    a_busy_until = cycle + 2;
                end else if (asic_phase == 2 && a_nak_pending) begin
                    asic_send(`FT_NAK, 0, 0, 0);
                    a_nak_pending = 0;
                    a_busy_until = cycle + 2;
                end else if (asic_phase == 2 && a_sync_answer) begin
                    asic_send(`FT_SYNC, 0, {17'd0, 1'b1, 1'b1, 1'b0, a_exp_seq[11:0]}, 0);
                    a_sync_answer = 0;
                    a_busy_until = cycle + 2;
                end else if (asic_phase == 2 && a_link_timer >= 200) begin
                    asic_send(`FT_LINK, 0, 0, 0);
                    a_link_timer = 0;
                    a_busy_until = cycle + 2;
                end else if (asic_phase == 2 && a_send_k < n_in && in_credit(a_limit, seq_of(a_send_k))
                             && a_send_k - a_base_k < 200) begin
                    asic_send(in_end[a_send_k] ? `FT_MSG_END : `FT_MSG_PART, seq_of(a_send_k), 0, a_send_k);
                    a_busy_until = cycle + in_len[a_send_k] + 2;
                    if (a_send_k >= a_next_k) a_next_k = a_send_k + 1;
                    a_send_k = a_send_k + 1;
                end
            end
        end
    end

    task asic_receive(input integer t, input integer s, input integer ack, input integer w);
        integer d;
        begin
            if (t == `FT_SYNC) begin
                if (asic_phase == 1) begin
                    if (w[12] && !asic_have) begin
                        // the matcher lost its state
                        asic_restart_tx();
                    end
                    asic_have = 1;
                    a_partner_expect = w[11:0];
                    if (w[13]) begin
                        d = (a_partner_expect - a_base_seq) & 4095;
                        if (d > a_next_k - a_base_k)
                            fail($sformatf("SYNC expects %0d, ASIC base %0d next %0d", a_partner_expect, a_base_seq, seq_of(a_next_k)));
                        else
                            asic_free((a_partner_expect - 1) & 4095);
                        a_send_k = a_base_k;
                        asic_phase = 2;
                        asic_lost = 0;
                    end
                end else if (asic_phase == 2) begin
                    if (!w[13])
                        fail("SYNC without seen while the ASIC runs");
                    if (!w[14])
                        a_sync_answer = 1;
                end
            end else if (asic_phase == 2 && cycle < out_bad_until && (t == `FT_CMPL || t == `FT_PAYLOAD)) begin
                n_out_bad = n_out_bad + 1;
                if (out_bad_nak)
                    a_nak_pending = 1;
            end else if (asic_phase == 2) begin
                asic_free(ack);
                if (t == `FT_NAK) begin
                    a_send_k = a_base_k;
                end else if (t == `FT_LINK) begin
                    if (!in_credit(w[11:0], a_limit) && a_limit != 4095)
                        fail($sformatf("credit limit moved back from %0d to %0d", a_limit, w[11:0]));
                    if (((w[11:0] - a_exp_seq) & 4095) > 2047 && 0)
                        ;
                    a_limit = w[11:0];
                    rv_seen = rv_seen | (w[19:16] != 0);
                    if (w[20])
                        a_timer = 0;
                end else if (t == `FT_CMPL || t == `FT_PAYLOAD) begin
                    if (s == a_exp_seq) begin
                        stuck_replays = 0;
                        stuck_sent = 0;
                        a_exp_seq = (a_exp_seq + 1) & 4095;
                        a_exp_n = a_exp_n + 1;
                        delivered_out = delivered_out + 1;
                        a_nak_sent = 0;
                    end else if (((s - a_exp_seq) & 4095) >= 2048) begin
                        a_dup = a_dup + 1;
                    end else begin
                        if (!a_nak_sent) begin
                            a_nak_pending = 1;
                            a_nak_sent = 1;
                        end
                    end
                end
            end
        end
    endtask

    // the ASIC never sends beyond the last credit limit it was given
    always @(posedge clk)
        if (iw_type.size() > 0 && (iw_type[iw_type.size() - 1] == `FT_MSG_PART || iw_type[iw_type.size() - 1] == `FT_MSG_END))
            if (!in_credit(a_limit, iw_seq[iw_seq.size() - 1]))
                fail("ASIC frame beyond its credit");

    // credit never passes the matcher's expected + window
    always @(posedge clk)
        if (link_up && asic_phase == 2 && a_limit != 4095) begin
            if (((a_limit - dut.expected) & 4095) > 78 && ((a_limit - dut.expected) & 4095) < 2048)
                fail($sformatf("credit limit %0d beyond expected %0d + window", a_limit, dut.expected));
        end

    // NAK rate: one per expected number until it advances or the hold-off of
    // 512 cycles passes; a retrain or restart clears it. The number is the
    // one the NAK carries, taken as the control slot loads it.
    integer last_nak_cycle = -1;
    reg [11:0] last_nak_expected = 0;
    always @(posedge clk)
        if (rst || !link_up || dut.restart_pulse) begin
            last_nak_cycle = -1;
        end else if (dut.nak_taken) begin
            if (last_nak_cycle >= 0 && dut.expected == last_nak_expected && cycle - last_nak_cycle < 512)
                fail($sformatf("NAK for %0d again after %0d cycles", last_nak_expected, cycle - last_nak_cycle));
            last_nak_cycle = cycle;
            last_nak_expected = dut.expected;
        end

    // SYNC answers: while it runs the DUT answers each SYNC without the
    // running flag once and never one with it; the exchange SYNC it had
    // queued when it entered RUN may still go
    integer sync_owed = 0;
    integer sync_stray = 0;
    integer run_cycles = 0;
    always @(posedge clk)
        if (!rst) begin
            run_cycles = link_up ? run_cycles + 1 : 0;
            if (sync_valid && link_up && !sync_word[14])
                sync_owed = sync_owed + 1;
            if (dut.sync_taken && dut.run) begin
                if (dut.sync_body[14] !== 1'b1 || dut.sync_body[13] !== 1'b1)
                    fail($sformatf("SYNC sent in RUN with body %08x", dut.sync_body));
                if (sync_owed > 0)
                    sync_owed = sync_owed - 1;
                else if (run_cycles > 4)
                    fail("SYNC sent in RUN without a SYNC to answer");
            end
            if (!link_up)
                sync_owed = 0;
        end

    // a running partner's SYNCs and an exchange SYNC, sent while both run
    integer sync_script_at;
    always @(posedge clk)
        if (sync_script_at != 0 && asic_phase == 2 && link_up && cycle >= sync_script_at
            && sync_stray < 6 && cycle % 300 == 0) begin
            asic_send(`FT_SYNC, 0, {17'd0, sync_stray != 4, 1'b1, 1'b0, a_exp_seq[11:0]}, 0);
            sync_stray = sync_stray + 1;
        end

    // scripted events
    always @(posedge clk) begin
        if (retrain_at != 0 && cycle == retrain_at) line_down_until <= cycle + 400;
        if (retrain2_at != 0 && cycle == retrain2_at) line_down_until <= cycle + 400;
    end

    initial begin
        if (!$value$plusargs("case=%s", case_name)) case_name = "basic";
        n_in = 600; loss_in = 0; loss_out = 0; asic_timeout = 4000; msg_stall = 0; payload_frames = 0;
        retrain_at = 0; retrain2_at = 0; reset_at = 0; last_beat_drop_at = 0;
        sync_script_at = 0; stall_from = 0; stall_until = 0; clean_case = 0; idle_payload_test = 0; overlong_at = 0; watermark_test = 0; ack_range_at = 0; limit_cycles = 200000;
        bad_frame_k = -1; bad_frame_times = 1; bad_in = 0; out_bad_until = 0; out_bad_nak = 0;
        high_watermark = 768; low_watermark = 512; replay_timeout = 2048;
        if (case_name == "basic") clean_case = 1;
        else if (case_name == "idle_payload") begin payload_frames = 1; idle_payload_test = 1; clean_case = 1; end
        else if (case_name == "loss") begin loss_in = 30; loss_out = 30; end
        else if (case_name == "duplicates") begin asic_timeout = 60; replay_timeout = 100; end
        else if (case_name == "credit_exhaustion") begin msg_stall = 950; n_in = 400; clean_case = 1; end
        else if (case_name == "r5_burst") begin payload_frames = 4; n_in = 400; retrain_at = 3000; loss_out = 5; end
        else if (case_name == "retrain_mid_frame") begin retrain_at = 4000; retrain2_at = 9001; loss_in = 10; end
        else if (case_name == "retrain_last_beat") begin last_beat_drop_at = 3000; end
        else if (case_name == "sync_answer") begin sync_script_at = 3000; clean_case = 1; end
        else if (case_name == "overlong_cmpl") begin overlong_at = 3000; clean_case = 1; end
        else if (case_name == "core_stall") begin stall_from = 2000; stall_until = 8000; clean_case = 1; end
        else if (case_name == "reset_sync_lost") begin reset_at = 6000; end
        else if (case_name == "reset_with_outstanding") begin reset_at = 5000; msg_stall = 900; loss_in = 10; end
        else if (case_name == "watermark") begin watermark_test = 1; high_watermark = 12; low_watermark = 6; n_in = 400; clean_case = 1; end
        else if (case_name == "ack_range") begin ack_range_at = 3000; clean_case = 1; end
        else if (case_name == "bad_last_frame") begin bad_frame_k = 599; asic_timeout = 20000; end
        // one inbound frame in twenty fails its CRC
        else if (case_name == "bad_frame_stream") begin bad_in = 50; n_in = 2000; end
        // the ASIC takes every outbound frame as bad, silently or with a NAK
        else if (case_name == "outbound_bad_silent") begin out_bad_until = 20000; replay_timeout = 300; end
        else if (case_name == "outbound_bad_nak") begin out_bad_until = 20000; out_bad_nak = 1; replay_timeout = 300; end
        else if (case_name == "bad_frame_stall") begin bad_frame_k = 300; stall_from = 2000; stall_until = 12000; asic_timeout = 20000; end
        // the last frame fails again when it is resent after the NAK
        else if (case_name == "bad_frame_resent") begin bad_frame_k = 599; bad_frame_times = 2; asic_timeout = 20000; end
        // the last of 70 frames fails while the classifier holds the other
        // 69 in the FIFO, so the go-back copies overflow it
        else if (case_name == "bad_frame_held_fifo") begin
            n_in = 70; bad_frame_k = 69; stall_from = 1; stall_until = 12000; asic_timeout = 20000;
        end
        else begin $display("FAIL unknown case %s", case_name); $finish; end

        // inbound frames: messages of 0 to 3 PART frames and an END frame
        begin
            integer k, parts;
            k = 0;
            while (k < MAXF) begin
                parts = $urandom % 4;
                for (int p = 0; p < parts && k < MAXF; p++) begin
                    in_len[k] = 8; in_end[k] = 0; k = k + 1;
                end
                if (k < MAXF) begin
                    in_len[k] = 4 + ($urandom % 9); in_end[k] = 1; k = k + 1;
                end
            end
        end
        for (int s = 0; s < 4; s++) begin tok_model[s] = 0; rv_model[s] = 0; end
        for (int n = 0; n < MAXF; n++) begin offer_cycle[n] = -1; offer_idle[n] = 0; entry_seen[n] = 0; end

        rst = 1;
        repeat (5) @(posedge clk);
        rst <= 0;

        if (reset_at != 0) begin
            wait (cycle == reset_at);
            rst <= 1;
            repeat (3) @(posedge clk);
            rst <= 0;
        end
    end

    // an in-progress outbound frame of the completion builder model restarts
    // after a DUT reset, and the rx FIFO is flushed by the read-side reset
    always @(posedge clk)
        if (rst) begin
            ob_beat = 0;
            rf_k.delete(); rf_seq.delete(); rf_ack.delete(); rf_beats = 0; rf_beat <= 0;
        end

    // end of case
    always @(posedge clk) begin
        if (cls_k >= n_in && a_base_k >= n_in && pend_cmp.size() == 0 && ob_fed_n == ob_made && a_exp_n == ob_made && cycle > 2000
            && dut.outbound.base_seq == dut.outbound.next_seq) begin
            if (watermark_test && !rv_seen)
                fail("rendezvous state never set");
            if (watermark_test && rendezvous_state != 0)
                fail("rendezvous state not cleared after the completions");
            if (clean_case && (a_timeouts != 0 || a_dup != 0 || n_nak_sent != 0 || n_nak_recv != 0
                               || n_dup != 0 || n_gap != 0 || n_retrain != 0))
                fail($sformatf("clean link: ASIC time-outs %0d duplicates %0d, DUT NAKs %0d/%0d duplicates %0d gaps %0d retrains %0d",
                               a_timeouts, a_dup, n_nak_sent, n_nak_recv, n_dup, n_gap, n_retrain));
            if (overlong_at != 0 && (overlong_n < 0 || n_ob_error != 1))
                fail($sformatf("overlong CMPL %0d logged %0d frame errors", overlong_n, n_ob_error));
            if (stall_until != 0 && a_timeouts != 0)
                fail($sformatf("ASIC replay timer expired %0d times while the classifier stalled", a_timeouts));
            if (sync_script_at != 0 && (sync_stray != 6 || sync_owed != 0))
                fail($sformatf("%0d scripted SYNCs sent, %0d answers owed", sync_stray, sync_owed));
            if (last_beat_drop_at != 0 && !last_beat_done)
                fail("the link was never lost at a last beat");
            if (out_bad_until != 0 && (n_retrain == 0 || n_out_bad == 0))
                fail($sformatf("%0d outbound frames taken as bad, %0d retrains", n_out_bad, n_retrain));
            if (ack_range_at != 0 && n_ack_range != 1)
                fail($sformatf("%0d ACK range entries for one acknowledgement outside the window", n_ack_range));
            // a bad frame is answered by a NAK, never left to the ASIC's timer
            if (bad_frame_k >= 0 && (!bad_frame_done || n_nak_sent == 0 || a_timeouts != 0))
                fail($sformatf("bad frame %0d failed %0d of %0d times: NAKs %0d, ASIC time-outs %0d",
                               bad_frame_k, bad_frame_seen, bad_frame_times, n_nak_sent, a_timeouts));
            if (errors == 0) $write("PASS "); else $write("FAIL ");
            $display("%s: cycles %0d in %0d out %0d naks %0d/%0d replays %0d retrains %0d dup %0d gap %0d lost %0d/%0d bad %0d full %0d errors %0d",
                     case_name, cycle, cls_k, a_exp_n, n_nak_sent, n_nak_recv,
                     n_replay, n_retrain, n_dup, n_gap, n_lost_in, n_lost_out, n_bad_in, n_discard_full, errors);
            $display("%s: %s", case_name, latency_summary(0));
            $display("%s: at most %0d replays of the frame the ASIC waits for, %0d outbound frames taken as bad",
                     case_name, stuck_worst, n_out_bad);
            if (idle_latency.size() == 0 && case_name == "basic")
                $display("FAIL %s: no CMPL frame was offered to an idle link layer", case_name);
            if (settling_seen == 0 && case_name == "basic")
                $display("FAIL %s: no frame was offered behind only the pipeline or a control frame", case_name);
            if (idle_payloads == 0 && idle_payload_test)
                $display("FAIL %s: no PAYLOAD frame was offered to an idle link layer", case_name);
            $finish;
        end
        if (cycle > limit_cycles) begin
            $display("FAIL %s: timeout at cycle %0d, in %0d/%0d, ASIC base %0d send %0d next %0d limit %0d, out %0d/%0d fed %0d phase %0d/%0d rf %0d",
                     case_name, cycle, cls_k, n_in, a_base_k, a_send_k, a_next_k, a_limit, a_exp_n, ob_made, ob_fed_n, dut.phase, asic_phase, rf_k.size());
            $finish;
        end
    end

endmodule
