`timescale 1ns / 1ps
`include "tm_defs.vh"

module tb_classifier;

    localparam MAX_MSG = 8192;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    // dut ports
    reg          msg_valid = 1'b0;
    wire         msg_ready;
    reg  [63:0]  msg_data = 64'd0;
    reg          msg_frame_last = 1'b0;
    reg          msg_end = 1'b0;

    wire [3:0]   arr_valid, post_valid;
    reg  [3:0]   arr_ready = 4'd0, post_ready = 4'd0;
    wire [63:0]  arr_seq, post_seq;
    wire [255:0] arr_match, post_match;
    wire [127:0] arr_handle, post_handle, arr_length, post_length;
    wire [3:0]   arr_rendezvous, post_rendezvous;
    wire [35:0]  arr_bytes, post_bytes;
    wire [23:0]  arr_block, post_block;
    wire         arr_delivered_valid;
    wire [1:0]   arr_delivered_slice;

    wire         cmp_valid;
    reg          cmp_ready = 1'b0;
    wire [3:0]   cmp_status;
    wire         cmp_unexpected, cmp_rendezvous, cmp_arrival;
    wire [31:0]  cmp_handle, cmp_msgid, cmp_length;
    wire [63:0]  cmp_match;
    wire [15:0]  cmp_seq;
    wire [8:0]   cmp_bytes;
    wire [1:0]   cmp_source, cmp_slice;
    wire [5:0]   cmp_block;
    wire [11:0]  cmp_slot;

    reg          pb_rd_en [0:1];
    reg  [10:0]  pb_rd_addr [0:1];
    wire [63:0]  pb_rd_data [0:1];
    reg          pb_free_valid [0:1];
    reg  [5:0]   pb_free_block [0:1];

    wire [6:0]   blocks_in_use;
    wire         ev_malformed, ev_block_wait;

    classifier dut (
        .clk(clk), .rst(rst),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_frame_last(msg_frame_last), .msg_end(msg_end),
        .arr_valid(arr_valid), .arr_ready(arr_ready), .arr_seq(arr_seq), .arr_match(arr_match),
        .arr_handle(arr_handle), .arr_length(arr_length), .arr_rendezvous(arr_rendezvous),
        .arr_bytes(arr_bytes), .arr_block(arr_block),
        .post_valid(post_valid), .post_ready(post_ready), .post_seq(post_seq), .post_match(post_match),
        .post_handle(post_handle), .post_length(post_length), .post_rendezvous(post_rendezvous),
        .post_bytes(post_bytes), .post_block(post_block),
        .arr_delivered_valid(arr_delivered_valid), .arr_delivered_slice(arr_delivered_slice),
        .cmp_valid(cmp_valid), .cmp_ready(cmp_ready), .cmp_status(cmp_status),
        .cmp_unexpected(cmp_unexpected), .cmp_rendezvous(cmp_rendezvous), .cmp_handle(cmp_handle),
        .cmp_msgid(cmp_msgid), .cmp_match(cmp_match), .cmp_length(cmp_length), .cmp_seq(cmp_seq),
        .cmp_bytes(cmp_bytes), .cmp_source(cmp_source), .cmp_block(cmp_block), .cmp_slot(cmp_slot),
        .cmp_slice(cmp_slice), .cmp_arrival(cmp_arrival),
        .pb0_rd_en(pb_rd_en[0]), .pb0_rd_addr(pb_rd_addr[0]), .pb0_rd_data(pb_rd_data[0]),
        .pb0_free_valid(pb_free_valid[0]), .pb0_free_block(pb_free_block[0]),
        .pb1_rd_en(pb_rd_en[1]), .pb1_rd_addr(pb_rd_addr[1]), .pb1_rd_data(pb_rd_data[1]),
        .pb1_free_valid(pb_free_valid[1]), .pb1_free_block(pb_free_block[1]),
        .blocks_in_use(blocks_in_use), .ev_malformed(ev_malformed), .ev_block_wait(ev_block_wait)
    );

    // bookkeeping
    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task fail(input [8*96-1:0] what, input integer m);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d msg %0d: %0s", cycle, m, what);
        end
    endtask

    function [7:0] payload_byte(input integer m, input integer i);
        payload_byte = (m * 7 + i * 13 + (m >> 8)) & 8'hFF;
    endfunction

    function [1:0] fold(input [15:0] c);
        fold = c[15:14] ^ c[13:12] ^ c[11:10] ^ c[9:8] ^ c[7:6] ^ c[5:4] ^ c[3:2] ^ c[1:0];
    endfunction

    // message records
    reg  [2:0]  m_kind [0:MAX_MSG-1];     // 0 eager, 1 rendezvous, 2 post, 3 malformed
    reg  [1:0]  m_slice [0:MAX_MSG-1];
    reg  [63:0] m_match [0:MAX_MSG-1];
    reg  [31:0] m_word3 [0:MAX_MSG-1];
    reg  [31:0] m_length [0:MAX_MSG-1];
    reg  [8:0]  m_bytes [0:MAX_MSG-1];
    reg  [7:0]  m_opcode [0:MAX_MSG-1];
    reg  [15:0] m_seq [0:MAX_MSG-1];
    integer     m_sent_end [0:MAX_MSG-1];

    // per queue, message numbers in order
    integer exp_buf [0:8*MAX_MSG-1];
    integer exp_head [0:7];
    integer exp_tail [0:7];
    integer mal_q [$];
    integer seq_model [0:3];
    integer arrivals_expected [0:3];
    integer arrivals_seen [0:3];
    integer delivered_total = 0;
    integer generated = 0;

    // beats to send
    reg [63:0] beat_data [$];
    reg        beat_frame_last [$];
    reg        beat_end [$];

    // phase controls
    integer ready_percent = 70;
    integer hold_max = 0;
    integer idle_percent = 20;
    reg     stall_slice0_posts = 1'b0;
    reg     in_reset = 1'b0;

    integer block_owner [0:63];
    integer blocks_peak = 0;
    integer full_stall_cycles = 0;
    integer last_end_cycle = 0;
    integer pulse_queue = -1;
    integer pulse_cycle = -1;
    integer last_take_cycle = 0;
    reg     read_every_cycle = 1'b0;
    integer write_stall_cycles = 0;

    task push_beat(input [63:0] d, input fl, input e);
        begin
            beat_data.push_back(d);
            beat_frame_last.push_back(fl);
            beat_end.push_back(e);
        end
    endtask

    // variant: 0 good, 1 bad opcode, 2 bytes above 256, 3 beats disagree, 4 wildcard
    // arrival, 5 rendezvous with payload, 6 post with payload, 7 short part frame,
    // 8 message shorter than a header, 9 eager length unlike its bytes
    task make_message(input integer kind, input integer bytes_in, input integer variant,
                      input integer slice_want, input integer wild);
        integer m, b, k, x, beats, parts, end_payload, first_part;
        reg [15:0] ctx, source;
        reg [31:0] tag, word0, word3, length;
        reg [7:0]  opcode;
        reg [63:0] d;
        reg [63:0] header [0:3];
        reg        malformed;
        begin
            m = generated;
            generated = generated + 1;

            ctx = $urandom;
            if (slice_want >= 0)
                ctx[1:0] = ctx[1:0] ^ fold(ctx) ^ slice_want[1:0];
            source = $urandom_range(0, 16'hFFFE);
            tag    = $urandom & 32'h7FFF_FFFF;
            if (kind == 2 && wild[0])
                source = 16'hFFFF;
            if (kind == 2 && wild[1])
                tag = tag | 32'h8000_0000;
            word3  = 32'h1000_0000 + m;
            length = kind == 0 ? bytes_in : $urandom_range(0, 100000);
            if (variant == 9)
                length = bytes_in + $urandom_range(1, 1000);
            opcode = kind == 0 ? `OP_EAGER : kind == 1 ? `OP_RENDEZVOUS : `OP_POST;
            beats  = kind == 0 ? (bytes_in + 7) / 8 : 0;
            malformed = variant != 0;
            if (variant == 8) begin
                kind = 2;
                beats = 0;
            end

            case (variant)
                1: opcode = 8'h33;
                2: beats = (bytes_in + 7) / 8;
                3: beats = beats + (beats == 0 ? 1 : ($urandom_range(0, 1) ? 1 : -1));
                4: if ($urandom_range(0, 1)) source = 16'hFFFF; else tag = tag | 32'h8000_0000;
                5: beats = $urandom_range(1, 12);
                6: beats = $urandom_range(1, 12);
                default: ;
            endcase

            // reserved bits carry noise, which must be ignored
            word0 = {$urandom_range(0, 127), bytes_in[8:0], 8'd0, opcode};
            word0[15:8] = $urandom;
            if (kind != 0 && variant != 5)
                word0[24:16] = kind == 2 ? $urandom : 9'd0;
            if (kind == 1 && variant == 5)
                word0[24:16] = 9'd0;
            header[0] = {tag, word0};
            header[1] = {word3, ctx, source};
            header[2] = {$urandom, length};
            header[3] = {$urandom, $urandom};

            m_kind[m]    = malformed ? 3 : kind;
            m_slice[m]   = fold(ctx);
            m_match[m]   = {ctx, source, tag};
            m_word3[m]   = word3;
            m_length[m]  = length;
            m_bytes[m]   = kind == 0 ? word0[24:16] : 9'd0;
            m_opcode[m]  = opcode;

            parts = beats > 8 ? (beats - 1) / 8 : 0;
            end_payload = beats - 8 * parts;
            first_part = variant == 7 ? 7 : 8;
            if (variant == 7 && parts == 0) begin
                parts = 1;
                end_payload = 0;
                beats = 7;
            end

            b = 0;
            for (k = 0; k < parts; k = k + 1) begin : part_frames
                integer j, n;
                n = (k == 0) ? first_part : 8;
                for (j = 0; j < n; j = j + 1) begin
                    d = 64'd0;
                    for (x = 0; x < 8; x = x + 1)
                        if (8 * b + x < bytes_in)
                            d[8*x +: 8] = payload_byte(m, 8 * b + x);
                    push_beat(d, j == n - 1, 1'b0);
                    b = b + 1;
                end
            end
            for (k = 0; k < end_payload; k = k + 1) begin
                d = 64'd0;
                for (x = 0; x < 8; x = x + 1)
                    if (8 * b + x < bytes_in)
                        d[8*x +: 8] = payload_byte(m, 8 * b + x);
                push_beat(d, 1'b0, 1'b0);
                b = b + 1;
            end
            if (variant == 8) begin
                push_beat(header[2], 1'b0, 1'b0);
                push_beat(header[3], 1'b1, 1'b1);
                m_kind[m]   = 3;
                m_opcode[m] = 8'h00;
                m_match[m]  = 64'd0;
                m_word3[m]  = 32'd0;
                m_slice[m]  = 2'd0;
            end else begin
                for (k = 0; k < 4; k = k + 1)
                    push_beat(header[k], k == 3, k == 3);
            end

            if (m_kind[m] == 3) begin
                m_seq[m] = seq_model[m_slice[m]];
                mal_q.push_back(m);
                if (m_opcode[m] != `OP_POST)
                    arrivals_expected[m_slice[m]] = arrivals_expected[m_slice[m]] + 1;
            end else begin
                m_seq[m] = seq_model[m_slice[m]];
                seq_model[m_slice[m]] = (seq_model[m_slice[m]] + 1) & 16'hFFFF;
                exp_buf[MAX_MSG * {kind == 2, m_slice[m]} + exp_tail[{kind == 2, m_slice[m]}] % MAX_MSG] = m;
                exp_tail[{kind == 2, m_slice[m]}] = exp_tail[{kind == 2, m_slice[m]}] + 1;
                if (kind != 2)
                    arrivals_expected[m_slice[m]] = arrivals_expected[m_slice[m]] + 1;
            end
        end
    endtask

    task random_message(input integer slice_want, input integer malformed_percent);
        integer kind, bytes, pick;
        begin
            kind = $urandom_range(0, 2);
            pick = $urandom_range(0, 9);
            bytes = pick == 0 ? 0 : pick == 1 ? 8 : pick == 2 ? 64 : pick == 3 ? 256 :
                    pick <= 5 ? $urandom_range(1, 63) : $urandom_range(65, 256);
            if ($urandom_range(0, 99) < malformed_percent) begin
                pick = $urandom_range(1, 9);
                case (pick)
                    2: make_message(0, $urandom_range(257, 300), 2, slice_want, 0);
                    3: make_message(0, bytes, 3, slice_want, 0);
                    4: make_message($urandom_range(0, 1), bytes, 4, slice_want, 0);
                    5: make_message(1, 0, 5, slice_want, 0);
                    6: make_message(2, 0, 6, slice_want, 0);
                    7: make_message(0, $urandom_range(1, 256), 7, slice_want, 0);
                    9: make_message(0, bytes, 9, slice_want, 0);
                    default: make_message(kind, bytes, pick, slice_want, 0);
                endcase
            end else begin
                make_message(kind, bytes, 0, slice_want, $urandom_range(0, 3));
            end
        end
    endtask

    // message driver
    always @(posedge clk) begin
        if (msg_valid && msg_ready && msg_end)
            last_end_cycle = cycle;
        if (msg_valid && msg_ready) begin
            void'(beat_data.pop_front());
            void'(beat_frame_last.pop_front());
            void'(beat_end.pop_front());
        end
        if (in_reset) begin
            msg_valid <= 1'b0;
        end else if (!(msg_valid && !msg_ready)) begin
            if (beat_data.size() != 0 && $urandom_range(0, 99) >= idle_percent) begin
                msg_valid      <= 1'b1;
                msg_data       <= beat_data[0];
                msg_frame_last <= beat_frame_last[0];
                msg_end        <= beat_end[0];
            end else begin
                msg_valid <= 1'b0;
            end
        end
        if (msg_valid && !msg_ready && blocks_in_use == 7'd64)
            full_stall_cycles = full_stall_cycles + 1;
        if (msg_valid && !msg_ready && !msg_end && blocks_in_use < 7'd60)
            write_stall_cycles = write_stall_cycles + 1;
        if (blocks_in_use > blocks_peak)
            blocks_peak = blocks_in_use;
    end

    // block readers, port 0 and port 1
    integer rd_job [0:2*MAX_MSG-1];
    integer rd_block [0:2*MAX_MSG-1];
    integer rd_head [0:1];
    integer rd_tail [0:1];
    integer rd_msg [0:1], rd_beat [0:1], rd_beats [0:1], rd_hold [0:1], rd_cur_block [0:1];
    reg     rd_busy [0:1];
    reg     chk_valid [0:1];
    reg [63:0] chk_expect [0:1];
    reg [63:0] chk_expect_late [0:1];
    integer chk_msg [0:1];
    integer chk_msg_late [0:1];

    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : reader
            integer byte_index;
            initial begin
                rd_busy[p] = 1'b0;
                rd_head[p] = 0;
                rd_tail[p] = 0;
                pb_rd_en[p] = 1'b0;
                pb_rd_addr[p] = 11'd0;
                pb_free_valid[p] = 1'b0;
                pb_free_block[p] = 6'd0;
                chk_valid[p] = 1'b0;
            end
            always @(posedge clk) begin
                if (chk_valid[p] && pb_rd_data[p] !== chk_expect_late[p])
                    fail("payload data read back differs", chk_msg_late[p]);
                chk_valid[p] <= pb_rd_en[p];
                chk_expect_late[p] <= chk_expect[p];
                chk_msg_late[p] <= chk_msg[p];
                pb_rd_en[p] <= 1'b0;
                pb_free_valid[p] <= 1'b0;
                if (in_reset) begin
                    rd_busy[p] = 1'b0;
                    rd_head[p] = rd_tail[p];
                end else if (!rd_busy[p]) begin
                    if (rd_head[p] != rd_tail[p]) begin
                        rd_msg[p]       = rd_job[MAX_MSG * p + rd_head[p] % MAX_MSG];
                        rd_cur_block[p] = rd_block[MAX_MSG * p + rd_head[p] % MAX_MSG];
                        rd_head[p]      = rd_head[p] + 1;
                        rd_beat[p]      = 0;
                        rd_beats[p]     = (m_bytes[rd_msg[p]] + 7) / 8;
                        rd_hold[p]      = hold_max == 0 ? 0 : $urandom_range(0, hold_max);
                        rd_busy[p]      = 1'b1;
                    end
                end else if (rd_beat[p] < rd_beats[p]) begin
                    if (read_every_cycle || $urandom_range(0, 3) != 0) begin
                        pb_rd_en[p]   <= 1'b1;
                        pb_rd_addr[p] <= {rd_cur_block[p][5:0], rd_beat[p][4:0]};
                        chk_msg[p]    <= rd_msg[p];
                        for (byte_index = 0; byte_index < 8; byte_index = byte_index + 1)
                            chk_expect[p][8*byte_index +: 8] <= (8 * rd_beat[p] + byte_index < m_bytes[rd_msg[p]]) ?
                                                       payload_byte(rd_msg[p], 8 * rd_beat[p] + byte_index) : 8'd0;
                        rd_beat[p] = rd_beat[p] + 1;
                    end
                end else if (rd_hold[p] > 0) begin
                    rd_hold[p] = rd_hold[p] - 1;
                end else begin
                    pb_free_valid[p] <= 1'b1;
                    pb_free_block[p] <= rd_cur_block[p][5:0];
                    block_owner[rd_cur_block[p]] = -1;
                    rd_busy[p] = 1'b0;
                end
            end
        end
    endgenerate

    // operation consumers
    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : consumer
            wire        valid  = q < 4 ? arr_valid[q % 4] : post_valid[q % 4];
            wire [15:0] seq    = q < 4 ? arr_seq[16*(q%4) +: 16] : post_seq[16*(q%4) +: 16];
            wire [63:0] match  = q < 4 ? arr_match[64*(q%4) +: 64] : post_match[64*(q%4) +: 64];
            wire [31:0] handle = q < 4 ? arr_handle[32*(q%4) +: 32] : post_handle[32*(q%4) +: 32];
            wire [31:0] length = q < 4 ? arr_length[32*(q%4) +: 32] : post_length[32*(q%4) +: 32];
            wire        rdv    = q < 4 ? arr_rendezvous[q%4] : post_rendezvous[q%4];
            wire [8:0]  bytes  = q < 4 ? arr_bytes[9*(q%4) +: 9] : post_bytes[9*(q%4) +: 9];
            wire [5:0]  block  = q < 4 ? arr_block[6*(q%4) +: 6] : post_block[6*(q%4) +: 6];
            wire        ready  = q < 4 ? arr_ready[q % 4] : post_ready[q % 4];
            integer m, port;

            always @(posedge clk) begin
                if (valid && ready) begin
                    last_take_cycle = cycle;
                    if (exp_head[q] == exp_tail[q]) begin
                        fail("operation with nothing expected", -1);
                    end else begin
                        m = exp_buf[MAX_MSG * q + exp_head[q] % MAX_MSG];
                        exp_head[q] = exp_head[q] + 1;
                        delivered_total = delivered_total + 1;
                        if (seq !== m_seq[m])            fail("sequence number", m);
                        if (match !== m_match[m])        fail("match word", m);
                        if (handle !== m_word3[m])       fail("handle or message id", m);
                        if (length !== m_length[m])      fail("length", m);
                        if (rdv !== (m_kind[m] == 1))    fail("rendezvous flag", m);
                        if (bytes !== m_bytes[m])        fail("payload bytes", m);
                        if (m_kind[m] == 2 && block !== 6'd0) fail("post block not zero", m);
                        if (m_kind[m] == 0 && m_bytes[m] != 0) begin
                            if (block_owner[block] != -1)
                                fail("block handed out twice", m);
                            block_owner[block] = m;
                            port = $urandom_range(0, 1);
                            rd_job[MAX_MSG * port + rd_tail[port] % MAX_MSG] = m;
                            rd_block[MAX_MSG * port + rd_tail[port] % MAX_MSG] = block;
                            rd_tail[port] = rd_tail[port] + 1;
                        end
                    end
                end
                if (q == pulse_queue && q < 4)
                    arr_ready[q % 4] <= cycle == pulse_cycle - 1;
                else if (q == pulse_queue)
                    post_ready[q % 4] <= cycle == pulse_cycle - 1;
                else if (q < 4)
                    arr_ready[q % 4] <= $urandom_range(0, 99) < ready_percent;
                else
                    post_ready[q % 4] <= !(q == 4 && stall_slice0_posts) && $urandom_range(0, 99) < ready_percent;
            end
        end
    endgenerate

    // malformed completions
    integer mm;
    always @(posedge clk) begin
        if (cmp_valid && cmp_ready) begin
            last_take_cycle = cycle;
            if (mal_q.size() == 0) begin
                fail("malformed completion with nothing expected", -1);
            end else begin
                mm = mal_q.pop_front();
                delivered_total = delivered_total + 1;
                if (cmp_status !== `ST_MALFORMED || cmp_unexpected !== 1'b0 ||
                    cmp_bytes !== 9'd0 || cmp_source !== `SRC_NONE)
                    fail("malformed completion constants", mm);
                if (cmp_match !== m_match[mm])   fail("malformed match word", mm);
                if (cmp_length !== m_length[mm]) fail("malformed length", mm);
                if (cmp_slice !== m_slice[mm])   fail("malformed slice", mm);
                if (cmp_seq !== m_seq[mm])       fail("malformed sequence number", mm);
                if (cmp_rendezvous !== (m_opcode[mm] == `OP_RENDEZVOUS)) fail("malformed rendezvous flag", mm);
                if (cmp_arrival !== (m_opcode[mm] != `OP_POST))
                    fail("malformed arrival flag", mm);
                if (cmp_msgid !== (m_opcode[mm] == `OP_POST ? 32'd0 : m_word3[mm]))
                    fail("malformed message id", mm);
                if (cmp_handle !== (m_opcode[mm] == `OP_POST ? m_word3[mm] : 32'd0))
                    fail("malformed handle", mm);
            end
        end
        cmp_ready <= $urandom_range(0, 99) < ready_percent;
        if (rst && cycle > 1 && (msg_ready !== 1'b0 || arr_valid !== 4'd0 || post_valid !== 4'd0 || cmp_valid !== 1'b0))
            fail("a port is active during reset", cycle);
        if (arr_delivered_valid)
            arrivals_seen[arr_delivered_slice] = arrivals_seen[arr_delivered_slice] + 1;
    end

    task wait_drained(input integer limit);
        integer start, k, outstanding;
        begin
            start = cycle;
            outstanding = 1;
            while (outstanding != 0 && cycle - start < limit) begin
                @(posedge clk);
                outstanding = beat_data.size() + mal_q.size() + (rd_tail[0] - rd_head[0]) +
                              (rd_tail[1] - rd_head[1]) + rd_busy[0] + rd_busy[1];
                for (k = 0; k < 8; k = k + 1)
                    outstanding = outstanding + exp_tail[k] - exp_head[k];
            end
            repeat (20) @(posedge clk);
            if (outstanding != 0)
                fail("time-out with messages outstanding", outstanding);
        end
    endtask

    integer n, s, phase_start, others_delivered, seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        for (n = 0; n < 64; n = n + 1)
            block_owner[n] = -1;
        for (n = 0; n < 8; n = n + 1) begin
            exp_head[n] = 0;
            exp_tail[n] = 0;
        end
        for (n = 0; n < 4; n = n + 1) begin
            seq_model[n] = 0;
            arrivals_expected[n] = 0;
            arrivals_seen[n] = 0;
        end
        repeat (5) @(posedge clk);
        rst <= 1'b0;

        // every size and kind, light back-pressure
        $display("phase 1: sizes and kinds");
        for (n = 0; n <= 256; n = n + 1)
            make_message(0, n, 0, -1, 0);
        make_message(1, 0, 0, -1, 0);
        for (n = 0; n < 4; n = n + 1)
            make_message(2, 0, 0, -1, n);
        for (n = 1; n <= 9; n = n + 1)
            make_message(n == 5 ? 1 : n == 6 ? 2 : 0, n == 2 ? 280 : 100, n, -1, 0);
        for (n = 0; n < 1500; n = n + 1)
            random_message(-1, 10);
        wait_drained(200000);

        // payload buffer full
        $display("phase 2: payload buffer full");
        hold_max = 1500;
        idle_percent = 0;
        for (n = 0; n < 150; n = n + 1)
            make_message(0, $urandom_range(1, 256), 0, -1, 0);
        for (n = 0; n < 100; n = n + 1)
            random_message(-1, 5);
        wait_drained(400000);
        hold_max = 0;
        if (blocks_peak != 64)
            fail("buffer never filled", blocks_peak);
        if (full_stall_cycles == 0)
            fail("no back-pressure seen with a full buffer", 0);

        // one slice stalls, the others continue
        $display("phase 3: slice 0 backlog");
        idle_percent = 10;
        stall_slice0_posts = 1'b1;
        phase_start = delivered_total;
        for (n = 0; n < 64; n = n + 1)
            if (n % 3 == 0)
                make_message(2, 0, 0, 0, 0);
            else
                make_message($urandom_range(0, 2), $urandom_range(0, 64), 0, 1 + n % 3, 0);
        others_delivered = 0;
        s = cycle;
        while (delivered_total - phase_start < 42 && cycle - s < 20000)
            @(posedge clk);
        if (delivered_total - phase_start < 42)
            fail("other slices blocked behind slice 0", delivered_total - phase_start);
        stall_slice0_posts = 1'b0;
        wait_drained(100000);

        // heavy random traffic with slow consumers
        $display("phase 4: random traffic, slow consumers");
        ready_percent = 25;
        hold_max = 40;
        for (n = 0; n < 1200; n = n + 1)
            random_message(-1, 8);
        wait_drained(600000);

        for (n = 0; n < 4; n = n + 1)
            if (arrivals_seen[n] != arrivals_expected[n])
                fail("delivered arrivals differ from the count expected", n);
        if (blocks_in_use != 7'd0)
            fail("blocks still in use at the end", blocks_in_use);

        // core reset in mid-traffic, then traffic from the first cycle after it
        $display("phase 5: reset in mid-traffic");
        ready_percent = 50;
        hold_max = 200;
        for (n = 0; n < 200; n = n + 1)
            random_message(-1, 5);
        repeat ($urandom_range(300, 600)) @(posedge clk);
        in_reset = 1'b1;
        rst <= 1'b1;
        repeat (2) @(posedge clk);
        beat_data.delete();
        beat_frame_last.delete();
        beat_end.delete();
        mal_q.delete();
        for (n = 0; n < 8; n = n + 1)
            exp_head[n] = exp_tail[n];
        for (n = 0; n < 64; n = n + 1)
            block_owner[n] = -1;
        for (n = 0; n < 4; n = n + 1) begin
            seq_model[n] = 0;
            arrivals_expected[n] = 0;
            arrivals_seen[n] = 0;
        end
        repeat (4) @(posedge clk);
        for (n = 0; n < 300; n = n + 1)
            random_message(-1, 5);
        in_reset = 1'b0;
        rst <= 1'b0;
        wait_drained(200000);
        for (n = 0; n < 4; n = n + 1)
            if (arrivals_seen[n] != arrivals_expected[n])
                fail("delivered arrivals after reset differ from the count expected", n);
        if (blocks_in_use != 7'd0)
            fail("blocks still in use after the reset phase", blocks_in_use);

        // an idle classifier offers each operation two cycles after its
        // msg_end beat is taken, on its stream or on the completion port
        $display("phase 6: latency through an idle classifier");
        ready_percent = 100;
        idle_percent = 0;
        hold_max = 0;
        for (n = 0; n < 200; n = n + 1) begin
            random_message(-1, 10);
            wait_drained(2000);
            if (last_take_cycle - last_end_cycle != 2)
                fail("operation not offered two cycles after its message end", last_take_cycle - last_end_cycle);
        end

        // posts of one slice back to back against a slow consumer, so that
        // headers often reach the queue while its last entry is being moved
        // to the output register
        $display("phase 7: one stream, back to back");
        ready_percent = 30;
        for (n = 0; n < 3000; n = n + 1)
            make_message(2, 0, 0, 2, 0);
        wait_drained(100000);

        // one entry waits behind a full output register; the consumer takes
        // once, at every offset around the next header of that stream, which
        // must not pass the entry while it moves to the output register
        $display("phase 8: header against a refill in flight");
        ready_percent = 100;
        for (n = 0; n < 12; n = n + 1) begin
            pulse_queue = 6;
            pulse_cycle = -1;
            make_message(2, 0, 0, 2, 0);
            make_message(2, 0, 0, 2, 0);
            repeat (30) @(posedge clk);
            s = cycle;
            pulse_cycle = s + n;
            make_message(2, 0, 0, 2, 0);
            repeat (30) @(posedge clk);
            pulse_queue = -1;
            wait_drained(2000);
        end

        // payload beats are never held up by reads on either port
        $display("phase 9: payload writes against reads on both ports");
        read_every_cycle = 1'b1;
        write_stall_cycles = 0;
        for (n = 0; n < 400; n = n + 1)
            make_message(0, $urandom_range(64, 256), 0, -1, 0);
        wait_drained(200000);
        if (write_stall_cycles != 0)
            fail("payload beats held up by buffer reads", write_stall_cycles);
        read_every_cycle = 1'b0;

        $display("messages %0d, delivered %0d, peak blocks %0d, full-buffer stall cycles %0d",
                 generated, delivered_total, blocks_peak, full_stall_cycles);
        if (errors == 0)
            $display("PASS tb_classifier");
        else
            $display("FAIL tb_classifier: %0d errors", errors);
        $finish;
    end

endmodule
