`timescale 1ps/1ps

module asic_link #(
    parameter LOOPBACK = 0,
    parameter MATCHER = 0
) (
    output wire       lnk_in_clk,
    output wire       lnk_in_frame,
    output wire [7:0] lnk_in_data,

    input  wire       lnk_out_clk,
    input  wire       lnk_out_frame,
    input  wire [7:0] lnk_out_data,

    // register-port and SDRAM events, carried out by the testbench
    output reg        host_req,
    output reg  [3:0] host_cmd,
    output reg [31:0] host_arg,
    input  wire       host_ack,

    output reg        done,
    output reg        failed
);

    localparam [3:0] FL_IDLE = 4'b0000, FL_SOF = 4'b1111, FL_BODY = 4'b0011,
                     FL_EOF = 4'b1100, FL_MARK = 4'b0001, FL_TRAIN = 4'b1010;
    localparam [31:0] W_MARK = 32'h000000FF, W_FILL = 32'hFF00FF00, W_LOCKED = 32'h00FF00FF;
    localparam [3:0] T_PART = 4'h1, T_END = 4'h2, T_CMPL = 4'h3, T_PAYLOAD = 4'h4,
                     T_LINK = 4'h8, T_NAK = 4'h9, T_SYNC = 4'hA;

    // LOOPBACK and MATCHER deliver received frames to a dump file instead
    // of checking them; MATCHER also grants credit and reports lost state in
    // its first SYNC, as the matcher does after a chip reset
    localparam DUMPING = LOOPBACK || MATCHER;
    localparam integer TOKENS = 1016;
    localparam integer PQ_DEPTH = 512;
    localparam integer HASH = 65536;
    localparam integer MAX_OPS = 1 << 18;

    localparam [3:0] HOST_RESET = 4'd1, HOST_ECC = 4'd2, HOST_STALL = 4'd3, HOST_ADDRESS = 4'd4,
                     HOST_MASK = 4'd5, HOST_WRITE = 4'd6, HOST_READ = 4'd7;
    localparam [3:0] HOST_SWEEP = 4'd8;

    // settings
    integer  seed = 1;
    integer  seed_used;
    real     ppm = 150.0;
    real     ui_ps;
    integer  skew_frac_max = 80;
    integer  drift_ps = 30;
    realtime drop_ps = 3000000.0;
    realtime watchdog_ps = 400000000.0;
    realtime replay_ps = 20000000.0;
    integer  out_skew_ui = 3;
    integer  verbose = 0;
    integer  tokens_off = 0;
    // an injection arms the next append, and the chip may append an
    // unexpected arrival well after its frames are acknowledged (more than
    // 10 us was seen in smoke), so the earlier records are given 40 us
    realtime ecc_settle_ps = 40000000.0;

    // timing stress (+stress=<n>, 0 is off): drawn once per run from n,
    // except the per-event jitter, which is drawn at each event
    integer  stress = 0;
    integer  stress_state = 0;
    realtime start_offset_ps = 0.0;
    integer  gap_chance = 0;
    integer  gap_extra_max = 0;
    integer  drop_jitter_ui = 0;
    integer  outdrop_jitter = 0;
    integer  cut_delay_max_ps = 0;
    integer  drop_min_ps = 3000000;
    integer  drop_max_ps = 3000000;
    integer  event_delay_max_ps = 0;
    realtime out_cut_at = -1.0;

    // measurements, off unless +measure=<file> is given; +pace_ps=<p> starts
    // operation n no earlier than p * n after the first, in place of the
    // case gaps
    integer  measure = 0;
    reg [8*256-1:0] measure_name;
    integer  pace_ps = 0;
    realtime pace_start = -1.0;

    integer  obs;
    integer  stim;
    reg [8*256-1:0] obs_name;
    reg [8*256-1:0] stim_name;

    integer  errors = 0;
    realtime last_progress = 0;

    function integer rand_below(input integer limit);
        integer value;
        begin
            value = $random(seed);
            rand_below = (value & 32'h7FFFFFFF) % limit;
        end
    endfunction

    // stress draws keep their own state, so the lane skews of a seed stay
    // what they are without stress
    function integer stress_draw(input integer low, input integer high);
        integer value;
        begin
            value = $random(stress_state);
            stress_draw = low + (value & 32'h7FFFFFFF) % (high - low + 1);
        end
    endfunction

    task automatic note_error(input [8*80-1:0] what, input integer a, input integer b);
        begin
            errors = errors + 1;
            $display("asic_link: ERROR t=%0t %0s (0x%0h 0x%0h)", $time, what, a, b);
            if (obs != 0)
                $fdisplay(obs, "# error at %0t ps: %0s (0x%0h 0x%0h)", $time, what, a, b);
        end
    endtask

    // zlib CRC-32, register kept inverted
    function [31:0] crc_step(input [31:0] crc, input [31:0] word);
        integer b, k;
        reg [31:0] c;
        begin
            c = crc;
            for (b = 0; b < 4; b = b + 1) begin
                c = c ^ {24'd0, word[8*b +: 8]};
                for (k = 0; k < 8; k = k + 1)
                    c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            end
            crc_step = c;
        end
    endfunction

    function [7:0] payload_byte(input [31:0] msgid, input integer index);
        reg [31:0] value;
        begin
            value = msgid * 7 + index * 13 + (msgid >> 8);
            payload_byte = value[7:0];
        end
    endfunction

    // link state
    reg      rx_locked = 1'b0;
    reg      link_up = 1'b0;
    reg      rx_settled = 1'b0;
    integer  settle_words = 0;
    integer  partner_blocks = 0;
    integer  epoch = 0;
    // sync_seen: the exchange is complete and frames flow (RUN); have_partner:
    // a SYNC of this exchange has arrived, sent back as the seen flag
    reg      sync_seen = 1'b0;
    reg      have_partner = 1'b0;
    reg      restarted_epoch = 1'b0;
    reg      send_sync = 1'b0;
    integer  sync_timer = 0;
    reg      send_nak = 1'b0;
    reg      need_link = 1'b0;
    integer  link_timer = 0;
    integer  restarts = 0;
    reg      core_reset_pending = 1'b0;
    integer  ups = 0;

    // transmit state; counts are unwrapped, the wire carries count mod 4096
    integer  tx_next = 0;
    integer  tx_acked = 0;
    integer  tx_send = 0;
    reg [11:0] credit_limit = 12'd0;
    reg      have_credit = 1'b0;
    realtime ack_time = 0;
    integer  replays = 0;
    integer  timeouts = 0;
    integer  link_events = 0;
    integer  crc_events = 0;
    // the matcher's replay time-outs and transmitter aborts, counted by the
    // testbench where it can see them
    integer  matcher_timeouts = 0;
    integer  matcher_aborts = 0;
    integer  naks_received = 0;
    integer  naks_sent = 0;

    // a NAK from the matcher that repeats the acknowledgement of the one
    // before fails inside the 512-cycle hold-off less 1 us. The margin covers
    // the first NAK held behind a full outbound FIFO and ring (64 beats and
    // up to 8 CRC words, 907 ns on the wire) and the second sent at once, the
    // crossing into the tx domain and 200 ppm between the clocks.
    localparam real NAK_HOLD_PS = 512 * 11111.1 - 1000000.0;
    realtime nak_last_ps = -1.0;
    reg [11:0] nak_last_ack = 12'd0;
    integer  nak_last_epoch = 0;
    integer  nak_repeats = 0;
    realtime nak_repeat_min_ps = -1.0;

    // E outbad: outbound CMPL and PAYLOAD frames taken as bad (1 silent,
    // 2 with a NAK) until the matcher takes the link down, and the sends of
    // the oldest one meanwhile. With a period, only the first arrival of one
    // in every period of the next outbad_left sequence numbers is bad.
    integer  outbad = 0;
    integer  outbad_period = 0;
    integer  outbad_left = 0;
    integer  outbad_index = 0;
    integer  outbad_seen = -1;
    integer  outbad_taken = 0;
    integer  oldest_sends = 0;
    realtime last_out_ps = 0;

    reg [7:0]  rb_type [0:4095];
    integer    rb_len  [0:4095];
    reg [31:0] rb_body [0:4095*24+23];
    integer    rb_op   [0:4095];

    // pending new frames and markers
    reg [7:0]  pq_type [0:PQ_DEPTH-1];
    integer    pq_len  [0:PQ_DEPTH-1];
    integer    pq_gap  [0:PQ_DEPTH-1];
    integer    pq_kind [0:PQ_DEPTH-1];
    integer    pq_op   [0:PQ_DEPTH-1];
    reg        pq_first [0:PQ_DEPTH-1];
    reg        pq_last [0:PQ_DEPTH-1];
    reg [31:0] pq_body [0:PQ_DEPTH*24-1];
    integer    pq_head = 0;
    integer    pq_count = 0;
    reg        pq_gap_taken = 1'b0;
    integer    gap_left = 0;

    // error injection
    integer  crc_left = 0;
    integer  crc_injected = 0;
    integer  crc_period = 1;
    integer  crc_every_left = 0;
    integer  crc_every_index = 0;
    reg      drop_armed = 1'b0;
    integer  drop_ui = 0;
    integer  drop_countdown = 0;
    realtime dead_until = 0;
    reg      tx_dead = 1'b0;
    integer  drops = 0;
    integer  outdrop_left = 0;
    reg      out_cut = 1'b0;
    realtime out_cut_until = 0;
    integer  outdrops = 0;

    // frame being sent
    reg [31:0] txw [0:26];
    integer  tx_len = 0;
    integer  tx_pos = 0;
    reg      tx_in_frame = 1'b0;
    integer  train_pos = 0;
    integer  words_idle = 0;
    integer  tx_op = -1;
    reg      tx_header = 1'b0;
    integer  header_op = -1;

    // receive state
    integer  rx_next = 0;
    reg      nak_outstanding = 1'b0;
    integer  nak_timer = 0;
    reg [3:0] rv_mask = 4'd0;
    integer  crc_errors = 0;
    integer  frames_received = 0;
    integer  duplicates = 0;

    // operations
    integer    op_count = 0;
    reg [31:0] op_handle [0:MAX_OPS-1];
    reg [1:0]  op_slice  [0:MAX_OPS-1];
    reg        op_arrival [0:MAX_OPS-1];
    reg [1:0]  op_state  [0:MAX_OPS-1];
    realtime   op_first_ps  [0:MAX_OPS-1];
    realtime   op_header_ps [0:MAX_OPS-1];
    integer    hash_op   [0:HASH-1];
    integer    tokens    [0:3];
    integer    segment_completions = 0;
    integer    completions = 0;
    integer    final_expected = -1;

    // payload release per slice
    reg [31:0] pl_msgid [0:4*1024-1];
    integer    pl_bytes [0:4*1024-1];
    integer    pl_head  [0:3];
    integer    pl_tail  [0:3];
    reg [7:0]  pl_data  [0:4*512-1];
    integer    pl_fill  [0:3];
    integer    payload_checks = 0;

    // loopback dump
    integer    dump = 0;

    integer out_whole [0:8];
    integer out_frac [0:8];
    wire [8:0] out_pins = out_cut ? 9'd0 : {lnk_out_frame, lnk_out_data};
    wire       out_clock = out_cut ? 1'b0 : lnk_out_clk;
    reg  [8:0] out_sample = 9'd0;
    reg  [31:0] out_delayed [0:8];
    realtime   last_rx_edge = 0;
    // receiver alignment
    reg [63:0] hist [0:8];
    integer    rx_ui = 0;
    integer    last_mark [0:8];
    integer    mark_runs [0:8];
    integer    lane_delay [0:8];
    integer    word_phase = 0;
    integer    rx_state = 0;
    reg [15:0] code_errors = 16'd0;
    integer    block_pos = 0;
    reg [3:0]  al [0:8];
    integer    hunt_ui = 0;
    // received words
    reg [31:0] frame_words [0:31];
    realtime   edge_ps [0:63];
    realtime   word_start_ps = 0;
    realtime   frame_start_ps = 0;
    integer    frame_count = 0;
    reg        in_frame = 1'b0;
    reg [9:0] ui_bits [0:63];
    reg       ui_tick = 1'b0;
    integer   lane_whole [0:9];
    integer   lane_frac [0:9];
    reg clk_level = 1'b0;
    integer  skew [0:9];
    integer  drift [0:9];
    realtime t_ui = 0;
    integer  ui_count = 0;

    integer i;

    // op table lookups, open addressing on the identifier
    function integer hash_of(input [31:0] key, input arrival);
        hash_of = (key[15:0] ^ key[31:16] ^ {15'd0, arrival} * 16'h9E37) & (HASH - 1);
    endfunction

    task automatic op_insert(input integer index);
        integer h, n;
        begin
            h = hash_of(op_handle[index], op_arrival[index]);
            for (n = 0; n < HASH && hash_op[h] >= 0; n = n + 1)
                h = (h + 1) & (HASH - 1);
            hash_op[h] = index;
        end
    endtask

    function integer op_find(input [31:0] key, input arrival);
        integer h, n, found;
        begin
            found = -1;
            h = hash_of(key, arrival);
            for (n = 0; n < HASH && hash_op[h] != -1 && found < 0; n = n + 1) begin
                if (hash_op[h] >= 0 && op_handle[hash_op[h]] == key &&
                    op_arrival[hash_op[h]] == arrival && op_state[hash_op[h]] == 2'd1)
                    found = hash_op[h];
                h = (h + 1) & (HASH - 1);
            end
            op_find = found;
        end
    endfunction

    task automatic op_remove(input integer index);
        integer h, n;
        begin
            h = hash_of(op_handle[index], op_arrival[index]);
            for (n = 0; n < HASH && hash_op[h] != -1; n = n + 1) begin
                if (hash_op[h] == index)
                    hash_op[h] = -2;
                h = (h + 1) & (HASH - 1);
            end
        end
    endtask

    // restart after a SYNC that reports lost state; the operations queued
    // or sent before a core reset are failed, those of the first start are
    // still to come
    task automatic restart_state(input failing);
        integer n;
        begin
            if (failing) begin
                for (n = 0; n < op_count; n = n + 1)
                    if (op_state[n] == 2'd1)
                        op_state[n] = 2'd3;
                for (n = 0; n < HASH; n = n + 1)
                    hash_op[n] = -1;
                for (n = 0; n < 4; n = n + 1)
                    tokens[n] = 0;
                pq_count = 0;
                pq_gap_taken = 1'b0;
                gap_left = 0;
            end
            for (n = 0; n < 4; n = n + 1) begin
                pl_head[n] = 0;
                pl_tail[n] = 0;
                pl_fill[n] = 0;
            end
            tx_next = 0;
            tx_acked = 0;
            tx_send = 0;
            rx_next = 0;
            have_credit = 1'b0;
            nak_outstanding = 1'b0;
            rv_mask = 4'd0;
            restarts = restarts + 1;
        end
    endtask

    // ------------------------------------------------------------------
    // inbound serializer


    // each pin follows the unit-interval tick after its own fraction of a
    // unit interval and shows the bit of a whole number of intervals before.
    // intra-assignment delays are avoided, because Verilator holds the
    // process for the delay instead of scheduling a transport update.
    wire [9:0] pins;

    genvar g;
    generate
        for (g = 0; g < 10; g = g + 1) begin : g_in
            reg     level = 1'b0;
            integer index;
            always @(ui_tick) begin
                index = ui_count;
                #(lane_frac[g]);
                level = ui_bits[(index - lane_whole[g]) % 64][g];
            end
            assign pins[g] = level;
        end
    endgenerate

    assign lnk_in_data = pins[7:0];
    assign lnk_in_frame = pins[8];
    assign lnk_in_clk = pins[9];

    // lanes change on the clock edges (edge aligned), each with its own skew
    // and a slow triangular drift
    task automatic emit_ui(input [8:0] bits);
        integer phase;
        integer n;
        begin
            t_ui = t_ui + ui_ps;
            #(t_ui - $realtime);
            ui_count = ui_count + 1;
            phase = ui_count % 200000;
            phase = phase < 100000 ? phase : 200000 - phase;
            for (n = 0; n < 10; n = n + 1)
                lane_frac[n] = skew[n] + (drift[n] * phase) / 100000;

            if (drop_countdown > 0) begin
                drop_countdown = drop_countdown - 1;
                if (drop_countdown == 0)
                    start_drop;
            end
            if (tx_dead && $realtime >= dead_until)
                tx_dead = 1'b0;
            if (out_cut && $realtime >= out_cut_until)
                out_cut = 1'b0;
            if (out_cut_at >= 0.0 && $realtime >= out_cut_at) begin
                out_cut_at = -1.0;
                cut_outbound;
            end

            if (tx_dead)
                bits = 9'd0;
            else
                clk_level = ~clk_level;
            ui_bits[ui_count % 64] = {clk_level, bits};
            ui_tick = ~ui_tick;
        end
    endtask

    task automatic start_drop;
        begin
            drops = drops + 1;
            tx_dead = 1'b1;
            if (stress != 0)
                drop_ps = stress_draw(drop_min_ps, drop_max_ps);
            dead_until = $realtime + drop_ps;
            if (obs != 0)
                $fdisplay(obs, "# inbound link dropped at %0t ps", $time);
            take_link_down;
        end
    endtask

    task automatic take_link_down;
        begin
            if (link_up && verbose)
                $display("asic_link: link down at %0t", $time);
            if (link_up && measure != 0)
                $fdisplay(measure, "L down %0t", $time);
            if (outbad != 0 && outbad_period != 0) begin
                $fdisplay(obs, "# outbad: link down at %0t ps, %0d frames taken as bad, each resent and delivered",
                          $time, outbad_taken);
                note_error("link down with the acknowledgement advancing after every replay",
                           outbad_taken, outbad_index);
                outbad = 0;
            end else if (outbad != 0) begin
                $fdisplay(obs, "# outbad: link down at %0t ps, oldest frame %0d sent %0d times, %0d frames taken as bad",
                          $time, rx_next % 4096, oldest_sends, outbad_taken);
                if (oldest_sends < 9)
                    note_error("link down before the eighth replay of the oldest outbound frame (frame, sends)",
                               rx_next % 4096, oldest_sends);
                outbad = 0;
            end
            link_up = 1'b0;
            rx_settled = 1'b0;
            partner_blocks = 0;
            sync_seen = 1'b0;
            have_partner = 1'b0;
            send_sync = 1'b0;
            tx_in_frame = 1'b0;
            train_pos = 0;
            in_frame = 1'b0;
            tx_send = tx_acked;
        end
    endtask

    task automatic bring_link_up;
        begin
            link_up = 1'b1;
            ups = ups + 1;
            epoch = epoch + 1;
            rx_settled = 1'b0;
            settle_words = 0;
            sync_seen = 1'b0;
            have_partner = 1'b0;
            restarted_epoch = 1'b0;
            send_sync = 1'b1;
            sync_timer = 0;
            last_progress = $realtime;
            if (verbose)
                $display("asic_link: link up at %0t", $time);
            if (measure != 0)
                $fdisplay(measure, "L up %0t", $time);
        end
    endtask

    function automatic real inbound_skew(input integer dummy);
        integer n;
        real value;
        begin
            inbound_skew = 0.0;
            for (n = 0; n < 9; n = n + 1) begin
                value = lane_whole[n] * ui_ps + lane_frac[n];
                if (value > inbound_skew)
                    inbound_skew = value;
            end
        end
    endfunction

    // build a frame into txw
    // the upper half of frame_type is the auxiliary field
    task automatic load_frame(input [7:0] frame_type, input integer count, input integer seq_number,
                              input integer length);
        reg [31:0] crc;
        integer n;
        begin
            txw[0] = {frame_type[3:0], (frame_type[3:0] < 4'h8) ? seq_number[11:0] : 12'd0,
                      rx_next[11:0] - 12'd1, frame_type[7:4]};
            tx_len = length + 2;
            crc = 32'hFFFFFFFF;
            for (n = 0; n <= length; n = n + 1)
                crc = crc_step(crc, txw[n]);
            txw[length + 1] = ~crc;
            if (frame_type[3:0] < 4'h8 && crc_left > 0) begin
                crc_left = crc_left - 1;
                crc_injected = crc_injected + 1;
                txw[length + 1] = txw[length + 1] ^ 32'h00010000;
            end
            tx_pos = 0;
            tx_in_frame = 1'b1;
            tx_op = -1;
            tx_header = 1'b0;
            if (verbose > 2)
                $display("asic_link: %0t sending %08x %08x", $time, txw[0], txw[1]);
            link_timer = 0;
            need_link = 1'b0;
        end
    endtask

    function automatic window_open(input integer dummy);
        reg [11:0] room;
        begin
            room = credit_limit - tx_next[11:0];
            window_open = (DUMPING || (have_credit && room < 12'd2048)) &&
                          tx_next - tx_acked < 2000;
        end
    endfunction

    // a frame started at once, whatever the link state, when the testbench
    // sees the matcher's rx reset end: the oldest unacknowledged frame again,
    // or a LINK frame; the replay state is left alone
    reg kick_frame = 1'b0;
    integer kicks = 0;

    task automatic start_kick_frame;
        integer n, slot, crc_saved;
        begin
            crc_saved = crc_left;
            crc_left = 0;
            if (tx_acked < tx_next) begin
                slot = tx_acked % 4096;
                for (n = 0; n < rb_len[slot]; n = n + 1)
                    txw[1 + n] = rb_body[slot * 24 + n];
                load_frame(rb_type[slot], 0, tx_acked, rb_len[slot]);
            end else begin
                txw[1] = 32'd0;
                load_frame(T_LINK, 0, 0, 1);
            end
            crc_left = crc_saved;
            kicks = kicks + 1;
            if (obs != 0)
                $fdisplay(obs, "# frame started at %0t ps, at the end of an rx reset", $time);
        end
    endtask

    // E crcevery corrupts first sends only, never a resent frame. Frame k of
    // the count is bad when k mod period equals 7 (k div period) mod period,
    // so the bad frame moves through its group.
    task automatic crc_every_step;
        begin
            if (crc_every_left > 0) begin
                if (crc_every_index % crc_period == (crc_every_index / crc_period * 7) % crc_period) begin
                    txw[tx_len - 1] = txw[tx_len - 1] ^ 32'h00010000;
                    crc_injected = crc_injected + 1;
                end
                crc_every_index = crc_every_index + 1;
                crc_every_left = crc_every_left - 1;
            end
        end
    endtask

    // the next inbound word
    task automatic next_word(output [31:0] word, output [3:0] code);
        integer n, slot;
        begin
            word = 32'd0;
            code = FL_IDLE;

            if (kick_frame) begin
                kick_frame = 1'b0;
                if (!tx_in_frame)
                    start_kick_frame;
            end

            // clock loss on the outbound link
            if (rx_locked && $realtime - last_rx_edge > 20000.0) begin
                rx_locked = 1'b0;
                rx_state = 0;
                if (link_up)
                    take_link_down;
            end

            // timers
            if (link_up) begin
                link_timer = link_timer + 1;
                sync_timer = sync_timer + 1;
                if (!sync_seen && sync_timer >= 400) begin
                    send_sync = 1'b1;
                    sync_timer = 0;
                end
                if (nak_outstanding) begin
                    nak_timer = nak_timer + 1;
                    if (nak_timer > 3000)
                        nak_outstanding = 1'b0;
                end
                if (!rx_settled) begin
                    settle_words = settle_words + 1;
                    if (settle_words > 2048 && !DUMPING)
                        take_link_down;
                end
                if (sync_seen && tx_acked < tx_next && tx_send > tx_acked &&
                    $realtime - ack_time > replay_ps) begin
                    timeouts = timeouts + 1;
                    tx_send = tx_acked;
                    ack_time = $realtime;
                end
            end

            if (tx_in_frame) begin
                // the frame in progress continues below
            end else if (!link_up || train_pos != 0) begin
                // training block; the last word reports the own receiver
                code = train_pos == 0 ? FL_MARK : FL_TRAIN;
                word = train_pos == 0 ? W_MARK : train_pos == 7 ?
                       (rx_locked ? W_LOCKED : W_FILL) : W_FILL;
                train_pos = (train_pos + 1) % 8;
            end else if (send_nak) begin
                txw[1] = 32'd0;
                load_frame(T_NAK, 0, 0, 1);
                send_nak = 1'b0;
                naks_sent = naks_sent + 1;
            end else if (send_sync) begin
                txw[1] = {17'd0, sync_seen, have_partner, MATCHER && restarts == 0, rx_next[11:0]};
                load_frame(T_SYNC, 0, 0, 1);
                send_sync = 1'b0;
            end else if (need_link || link_timer >= 256) begin
                txw[1] = MATCHER ? {20'd0, rx_next[11:0] + 12'd77} : 32'd0;
                load_frame(T_LINK, 0, 0, 1);
            end else if (sync_seen && tx_send < tx_next) begin
                slot = tx_send % 4096;
                for (n = 0; n < rb_len[slot]; n = n + 1)
                    txw[1 + n] = rb_body[slot * 24 + n];
                load_frame(rb_type[slot], 0, tx_send, rb_len[slot]);
                tx_send = tx_send + 1;
                replays = replays + 1;
            end else if (sync_seen && pq_count > 0) begin
                // markers at the head take effect in stream order
                while (pq_count > 0 && pq_kind[pq_head] != 0 &&
                       (pq_kind[pq_head] != 3 || rx_next >= pq_len[pq_head])) begin
                    if (pq_kind[pq_head] == 3)
                        ;
                    else if (pq_kind[pq_head] == 1)
                        crc_left = crc_left + pq_len[pq_head];
                    else if (pq_kind[pq_head] == 4) begin
                        crc_period = pq_len[pq_head];
                        crc_every_left = pq_gap[pq_head];
                        crc_every_index = 0;
                    end else begin
                        drop_armed = 1'b1;
                        drop_ui = pq_len[pq_head];
                        if (stress != 0) begin
                            drop_ui = drop_ui + stress_draw(-drop_jitter_ui, drop_jitter_ui);
                            if (drop_ui < 1)
                                drop_ui = 1;
                            $fdisplay(obs, "# stress: inbound drop after %0d ui (case %0d)", drop_ui,
                                      pq_len[pq_head]);
                        end
                    end
                    pq_head = (pq_head + 1) % PQ_DEPTH;
                    pq_count = pq_count - 1;
                end
                if (pq_count > 0 && !pq_gap_taken) begin
                    gap_left = pq_gap[pq_head];
                    pq_gap_taken = 1'b1;
                end
                if (pace_ps > 0 && pace_start < 0.0 && pq_count > 0 && pq_kind[pq_head] == 0 &&
                    pq_op[pq_head] >= 0)
                    pace_start = $realtime - pq_op[pq_head] * 1.0 * pace_ps;
                if (pq_count == 0 || pq_kind[pq_head] != 0) begin
                    words_idle = words_idle + 1;
                end else if (gap_left > 0) begin
                    gap_left = gap_left - 1;
                end else if (pace_ps > 0 && pq_first[pq_head] && pq_op[pq_head] >= 0 &&
                             $realtime < pace_start + pq_op[pq_head] * 1.0 * pace_ps) begin
                    // paced operation not yet due
                end else if (window_open(0)) begin
                    slot = tx_next % 4096;
                    rb_type[slot] = pq_type[pq_head];
                    rb_len[slot] = pq_len[pq_head];
                    rb_op[slot] = pq_op[pq_head];
                    for (n = 0; n < pq_len[pq_head]; n = n + 1) begin
                        rb_body[slot * 24 + n] = pq_body[pq_head * 24 + n];
                        txw[1 + n] = pq_body[pq_head * 24 + n];
                    end
                    if (tx_acked == tx_next)
                        ack_time = $realtime;
                    load_frame(pq_type[pq_head], 0, tx_next, pq_len[pq_head]);
                    crc_every_step;
                    tx_op = pq_op[pq_head];
                    tx_header = pq_last[pq_head];
                    if (tx_op >= 0 && pq_first[pq_head])
                        op_first_ps[tx_op] = $realtime;
                    tx_next = tx_next + 1;
                    tx_send = tx_next;
                    pq_head = (pq_head + 1) % PQ_DEPTH;
                    pq_count = pq_count - 1;
                    pq_gap_taken = 1'b0;
                    if (drop_armed) begin
                        drop_armed = 1'b0;
                        drop_countdown = drop_ui + 1;
                    end
                end
            end

            if (tx_in_frame) begin
                word = txw[tx_pos];
                code = tx_pos == 0 ? FL_SOF : tx_pos == tx_len - 1 ? FL_EOF : FL_BODY;
                if (tx_header && tx_op >= 0 && tx_pos == tx_len - 2)
                    header_op = tx_op;
                tx_pos = tx_pos + 1;
                if (tx_pos == tx_len)
                    tx_in_frame = 1'b0;
            end
        end
    endtask

    reg [31:0] tx_word_v;
    reg [3:0]  tx_code_v;

    initial begin : serializer
        integer k;
        for (k = 0; k < 64; k = k + 1)
            ui_bits[k] = 10'd0;
        #1;
        wait (ui_ps > 0.0);
        #(start_offset_ps);
        t_ui = $realtime;
        forever begin
            header_op = -1;
            if (tx_dead) begin
                // a dead link sends nothing and trains again afterwards
                kick_frame = 1'b0;
                tx_word_v = 32'd0;
                tx_code_v = FL_IDLE;
            end else
                next_word(tx_word_v, tx_code_v);
            for (k = 0; k < 4; k = k + 1)
                emit_ui({tx_code_v[k], tx_word_v[8*k +: 8]});

            // the last header bit leaves the latest lane one interval later
            if (header_op >= 0)
                op_header_ps[header_op] = t_ui + ui_ps + inbound_skew(0);
        end
    end

    // ------------------------------------------------------------------
    // outbound deserializer

    // board skew: a fraction of a unit interval moves the sampling point of
    // the lane, whole intervals delay its bit stream
    generate
        for (g = 0; g < 9; g = g + 1) begin : g_out
            always @(out_clock) begin
                #(out_frac[g]);
                out_sample[g] = out_pins[g];
            end
        end
    endgenerate

    always @(out_clock) begin : sampler
        integer L, m, rel, min_rel, max_rel, ref_mark, k;
        reg [31:0] word;
        reg [3:0]  code;
        #1250;
        rx_ui = rx_ui + 1;
        last_rx_edge = $realtime;
        edge_ps[rx_ui % 64] = $realtime - 1250;
        for (L = 0; L < 9; L = L + 1) begin
            out_delayed[L] = {out_delayed[L][30:0], out_sample[L]};
            hist[L] = {hist[L][62:0], out_delayed[L][out_whole[L]]};
            if (hist[L][5:0] == 6'b100001) begin
                m = rx_ui - 5;
                mark_runs[L] = (m - last_mark[L] == 32) ? mark_runs[L] + 1 : 1;
                last_mark[L] = m;
            end
        end

        if (rx_state == 0) begin
            // hunt: every lane has shown its mark twice, 32 unit intervals apart
            k = 1;
            for (L = 0; L < 9; L = L + 1)
                if (mark_runs[L] < 2 || rx_ui - last_mark[L] > 40)
                    k = 0;
            if (k) begin
                min_rel = 0;
                max_rel = 0;
                for (L = 0; L < 9; L = L + 1) begin
                    rel = last_mark[L] - last_mark[8];
                    rel = ((rel % 32) + 48) % 32 - 16;
                    lane_delay[L] = rel;
                    if (rel > max_rel) max_rel = rel;
                    if (rel < min_rel) min_rel = rel;
                end
                ref_mark = last_mark[8] + max_rel;
                for (L = 0; L < 9; L = L + 1)
                    lane_delay[L] = max_rel - lane_delay[L];
                word_phase = ref_mark % 4;
                rx_state = 1;
                block_pos = 0;
                code_errors = 16'd0;
                hunt_ui = rx_ui;
                if (verbose > 1)
                    for (L = 0; L < 9; L = L + 1)
                        $display("lane %0d last_mark %0d rx_ui %0d hist %b", L, last_mark[L], rx_ui, hist[L][39:0]);
                if (verbose)
                    $display("asic_link: receiver aligned at %0t, lane delays %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                             $time, lane_delay[0], lane_delay[1], lane_delay[2], lane_delay[3],
                             lane_delay[4], lane_delay[5], lane_delay[6], lane_delay[7], lane_delay[8]);
            end
        end

        if (rx_state != 0) begin
            for (L = 0; L < 9; L = L + 1)
                al[L] = {al[L][2:0], hist[L][lane_delay[L]]};
            if (rx_ui % 4 == (word_phase + 3) % 4) begin
                for (k = 0; k < 4; k = k + 1) begin
                    for (L = 0; L < 8; L = L + 1)
                        word[8*k + L] = al[L][3 - k];
                    code[k] = al[8][3 - k];
                end
                if (verbose > 1 && !rx_locked)
                    $display("asic_link: word %08x code %04b at %0t", word, code, $time);
                // clock edge of the word's first interval at the pins
                word_start_ps = edge_ps[(rx_ui + 64 - 3 - lane_delay[8] - out_whole[8]) % 64];
                rx_word(word, code);
            end
        end
    end


    task automatic lose_lock;
        integer L;
        begin
            rx_locked = 1'b0;
            rx_state = 0;
            for (L = 0; L < 9; L = L + 1)
                mark_runs[L] = 0;
            if (link_up)
                take_link_down;
        end
    endtask

    task automatic rx_word(input [31:0] word, input [3:0] code);
        reg valid, training;
        integer n, bad;
        begin
            valid = code == FL_IDLE || code == FL_SOF || code == FL_BODY || code == FL_EOF ||
                    code == FL_MARK || code == FL_TRAIN;
            training = code == FL_MARK || code == FL_TRAIN;

            // training block decode
            if (code == FL_MARK && word == W_MARK)
                block_pos = 1;
            else if (training && block_pos >= 1 && block_pos <= 6 && code == FL_TRAIN && word == W_FILL)
                block_pos = block_pos + 1;
            else if (training && block_pos == 7 && code == FL_TRAIN &&
                     (word == W_FILL || word == W_LOCKED)) begin
                block_pos = 0;
                if (!rx_locked) begin
                    rx_locked = 1'b1;
                    if (verbose)
                        $display("asic_link: receiver locked at %0t", $time);
                end
                if (!link_up) begin
                    partner_blocks = (word == W_LOCKED || LOOPBACK) ? partner_blocks + 1 : 0;
                    if (partner_blocks >= 16 && rx_locked)
                        bring_link_up;
                end
            end else if (training) begin
                // a block broken off in the middle is an error, the words
                // before the first mark are not
                if (block_pos != 0 || code == FL_MARK)
                    valid = 1'b0;
                block_pos = 0;
            end else
                block_pos = 0;

            code_errors = {code_errors[14:0], !valid};
            bad = 0;
            for (n = 0; n < 16; n = n + 1)
                bad = bad + code_errors[n];
            if (bad >= 4 || (rx_state == 1 && !rx_locked && rx_ui - hunt_ui > 400)) begin
                lose_lock;
            end else if (rx_locked) begin
                // the partner leaves training after it saw us locked
                if (!link_up && !training && code == FL_IDLE && partner_blocks > 0)
                    bring_link_up;
                if (link_up) begin
                    if (!training && valid)
                        rx_settled = 1'b1;
                    else if (code == FL_MARK && rx_settled)
                        take_link_down;
                end
                if (link_up && valid && !training)
                    frame_word(word, code);
            end
        end
    endtask

    task automatic frame_word(input [31:0] word, input [3:0] code);
        begin
            if (code == FL_SOF) begin
                if (in_frame)
                    frame_aborted;
                in_frame = 1'b1;
                frame_start_ps = word_start_ps;
                frame_words[0] = word;
                frame_count = 1;
            end else if (code == FL_BODY && in_frame) begin
                if (frame_count < 26) begin
                    frame_words[frame_count] = word;
                    frame_count = frame_count + 1;
                end else begin
                    in_frame = 1'b0;
                    frame_aborted;
                end
            end else if (code == FL_EOF && in_frame) begin
                frame_words[frame_count] = word;
                frame_count = frame_count + 1;
                in_frame = 1'b0;
                rx_frame;
            end else if (in_frame) begin
                in_frame = 1'b0;
                frame_aborted;
            end
        end
    endtask

    task automatic request_nak;
        begin
            if (!nak_outstanding) begin
                send_nak = 1'b1;
                nak_outstanding = 1'b1;
                nak_timer = 0;
            end
        end
    endtask

    // an aborted frame counts as one with a bad CRC
    task automatic frame_aborted;
        begin
            crc_errors = crc_errors + 1;
            if (obs != 0)
                $fdisplay(obs, "# outbound frame aborted at %0t ps", $time);
            if (sync_seen)
                request_nak;
        end
    endtask

    task automatic take_ack(input [11:0] ack);
        integer delta;
        begin
            delta = (ack - (tx_acked - 1)) & 12'hFFF;
            if (delta > 0 && delta <= tx_next - tx_acked) begin
                tx_acked = tx_acked + delta;
                if (tx_send < tx_acked)
                    tx_send = tx_acked;
                ack_time = $realtime;
                last_progress = $realtime;
            end
        end
    endtask

    task automatic rx_frame;
        reg [31:0] crc;
        reg [3:0]  frame_type;
        reg [11:0] seq_number, ack, offset;
        integer n, length;
        begin
            length = frame_count - 2;
            crc = 32'hFFFFFFFF;
            for (n = 0; n < frame_count - 1; n = n + 1)
                crc = crc_step(crc, frame_words[n]);
            if (length < 1 || ~crc != frame_words[frame_count - 1]) begin
                crc_errors = crc_errors + 1;
                if (obs != 0)
                    $fdisplay(obs, "# outbound frame with a bad CRC or length at %0t ps", $time);
                if (sync_seen)
                    request_nak;
            end else if (outbad != 0 && sync_seen && (frame_words[0][31:28] == T_CMPL ||
                                                      frame_words[0][31:28] == T_PAYLOAD) &&
                         outbad_hit(frame_words[0][27:16])) begin
                take_outbad(frame_words[0][27:16]);
            end else begin
                frames_received = frames_received + 1;
                if (verbose > 2)
                    $display("asic_link: %0t received %08x %08x (%0d words)", $time,
                             frame_words[0], frame_words[1], length);
                frame_type = frame_words[0][31:28];
                seq_number = frame_words[0][27:16];
                ack = frame_words[0][15:4];
                // acknowledgements, NAKs and data count only while running
                if (sync_seen)
                    take_ack(ack);
                case (frame_type)
                    T_LINK: begin
                        credit_limit = frame_words[1][11:0];
                        have_credit = 1'b1;
                        // a frame held in the matcher's FIFO restarts the replay timer
                        if (frame_words[1][20] && sync_seen)
                            ack_time = $realtime;
                        if (frame_words[1][19:16] != rv_mask && !DUMPING) begin
                            rv_mask = frame_words[1][19:16];
                            $fdisplay(obs, "V 0x%0h", rv_mask);
                        end
                    end
                    T_NAK: begin
                        if (sync_seen) begin
                            naks_received = naks_received + 1;
                            nak_spacing(ack);
                            tx_send = tx_acked;
                        end
                    end
                    T_SYNC: rx_sync(frame_words[1]);
                    T_PART, T_END, T_CMPL, T_PAYLOAD: if (sync_seen) begin
                        last_out_ps = $realtime;
                        offset = seq_number - rx_next[11:0];
                        if (offset == 12'd0) begin
                            if (outbad != 0 && outbad_period != 0 && rx_next > outbad_seen)
                                outbad_step;
                            rx_next = rx_next + 1;
                            nak_outstanding = 1'b0;
                            if (rx_next % 16 == 0)
                                need_link = 1'b1;
                            deliver(frame_type, length);
                        end else if (offset >= 12'd2048) begin
                            duplicates = duplicates + 1;
                            need_link = 1'b1;
                        end else
                            request_nak;
                    end
                    default: note_error("outbound frame of unknown type", frame_type, frame_words[0]);
                endcase
                if (outdrop_left > 0) begin
                    outdrop_left = outdrop_left - 1;
                    if (outdrop_left == 0 && cut_delay_max_ps > 0)
                        out_cut_at = $realtime + stress_draw(0, cut_delay_max_ps);
                    else if (outdrop_left == 0)
                        cut_outbound;
                end
            end
        end
    endtask

    // the matcher's hold-off: one NAK for E until E advances or 512 core
    // cycles pass; a link restart starts afresh
    task automatic nak_spacing(input [11:0] ack);
        realtime since;
        begin
            since = $realtime - nak_last_ps;
            if (nak_last_ps >= 0.0 && nak_last_epoch == epoch && ack == nak_last_ack) begin
                if (since < NAK_HOLD_PS) begin
                    $fdisplay(obs, "# NAK for acknowledgement %0d at %0t ps, %0.1f ns after the one before",
                              ack, $time, since / 1000.0);
                    note_error("second NAK for the same acknowledgement inside the hold-off (ack, ns)",
                               ack, $rtoi(since / 1000.0));
                end
                nak_repeats = nak_repeats + 1;
                if (nak_repeat_min_ps < 0.0 || since < nak_repeat_min_ps)
                    nak_repeat_min_ps = since;
            end
            nak_last_ps = $realtime;
            nak_last_ack = ack;
            nak_last_epoch = epoch;
        end
    endtask

    // without a period every frame is bad; with one, the first arrival of
    // sequence number k of the count when k mod period is period - 1
    function automatic outbad_hit(input [11:0] seq_number);
        outbad_hit = outbad_period == 0 ||
                     (seq_number == rx_next[11:0] && rx_next > outbad_seen &&
                      outbad_index % outbad_period == outbad_period - 1);
    endfunction

    task automatic outbad_step;
        begin
            outbad_seen = rx_next;
            outbad_index = outbad_index + 1;
            outbad_left = outbad_left - 1;
            if (outbad_period != 0 && outbad_left == 0) begin
                outbad = 0;
                $fdisplay(obs, "# outbad: %0d of %0d sequence numbers taken as bad at first arrival, ended at %0t ps",
                          outbad_taken, outbad_index, $time);
            end
        end
    endtask

    // a CMPL or PAYLOAD frame taken as bad under E outbad; the matcher must
    // retrain after the eighth replay of the oldest frame, so a ninth stops
    // the run, because nothing after it can be judged
    task automatic take_outbad(input [11:0] seq_number);
        reg nak;
        begin
            nak = outbad == 2;
            outbad_taken = outbad_taken + 1;
            if (outbad_period != 0)
                outbad_step;
            else if (seq_number == rx_next[11:0]) begin
                oldest_sends = oldest_sends + 1;
                if (verbose)
                    $display("asic_link: oldest outbound frame %0d sent %0d times at %0t", seq_number,
                             oldest_sends, $time);
                if (oldest_sends > 9) begin
                    note_error("ninth replay of the oldest outbound frame without a retrain",
                               seq_number, oldest_sends - 1);
                    $fdisplay(obs, "# outbad: frame %0d replayed %0d times, %0d frames taken as bad, link still up",
                              seq_number, oldest_sends - 1, outbad_taken);
                    finish_run(1);
                end
            end
            if (nak)
                request_nak;
        end
    endtask

    // SYNC exchange: a side repeats its SYNC until a SYNC with the seen flag
    // arrives, once it runs answers every SYNC without the running flag, and
    // acts on a state-lost flag once per exchange
    task automatic rx_sync(input [31:0] body);
        integer delta;
        begin
            if (!have_partner || (sync_seen && !body[14]))
                send_sync = 1'b1;
            have_partner = 1'b1;
            if (body[12] && !restarted_epoch && !DUMPING) begin
                if (core_reset_pending) begin
                    $fdisplay(obs, "B core");
                    segment_completions = 0;
                end else if (restarts != 0)
                    note_error("SYNC reports lost state without a core reset", body, 0);
                restart_state(core_reset_pending || restarts != 0);
                core_reset_pending = 1'b0;
                restarted_epoch = 1'b1;
            end
            if (body[13] && !sync_seen) begin
                // run: free what the partner has and resend from its next
                // expected number
                delta = (body[11:0] - tx_acked[11:0]) & 12'hFFF;
                if (delta <= tx_next - tx_acked)
                    tx_acked = tx_acked + delta;
                tx_send = tx_acked;
                sync_seen = 1'b1;
                if (MATCHER)
                    restarts = restarts + 1;
                ack_time = $realtime;
                last_progress = $realtime;
                if (verbose)
                    $display("asic_link: link running at %0t", $time);
            end
        end
    endtask

    // delivered frames
    task automatic deliver(input [3:0] frame_type, input integer length);
        integer n;
        begin
            if (DUMPING) begin
                $fwrite(dump, "F %0d %0d", frame_type, length);
                for (n = 0; n < length; n = n + 1)
                    $fwrite(dump, " %08x", frame_words[1 + n]);
                $fwrite(dump, "\n");
            end else if (frame_type == T_CMPL)
                take_completion(length);
            else if (frame_type == T_PAYLOAD)
                take_payload(frame_words[0][3:0], length);
            else
                note_error("inbound frame type on the outbound link", frame_type, 0);
        end
    endtask

    task automatic take_completion(input integer length);
        reg [31:0] w0, handle, msgid;
        reg [1:0]  slice;
        integer post_op, arrival_op, bytes, q;
        begin
            w0 = frame_words[1];
            handle = frame_words[2];
            msgid = frame_words[3];
            slice = w0[13:12];
            bytes = w0[24:16];
            if (length != 8 || w0[7:0] != 8'h81)
                note_error("completion frame malformed", length, w0);
            $fdisplay(obs, "C %0d %0d %0d %0d %0d 0x%08x 0x%08x 0x%08x 0x%04x 0x%04x 0x%08x %0d",
                      w0[11:8], slice, w0[14], w0[15], bytes, handle, msgid,
                      frame_words[4], frame_words[5][15:0], frame_words[5][31:16],
                      frame_words[6], frame_words[7][15:0]);
            completions = completions + 1;
            segment_completions = segment_completions + 1;
            last_progress = $realtime;

            // each operation ends exactly once
            post_op = handle != 0 ? op_find(handle, 1'b0) : -1;
            arrival_op = msgid != 0 ? op_find(msgid, 1'b1) : -1;
            if (post_op < 0 && arrival_op < 0)
                note_error("completion names no outstanding operation", handle, msgid);
            if (measure != 0) begin
                if (post_op >= 0)
                    measure_end(post_op, 0);
                if (arrival_op >= 0)
                    measure_end(arrival_op, w0[11:8] == 4'd0 && !w0[14]);
            end
            if (post_op >= 0) begin
                op_state[post_op] = 2'd2;
                op_remove(post_op);
            end
            if (arrival_op >= 0) begin
                op_state[arrival_op] = 2'd2;
                op_remove(arrival_op);
                tokens[op_slice[arrival_op]] = tokens[op_slice[arrival_op]] - 1;
                if (op_slice[arrival_op] != slice)
                    note_error("completion on another slice than the arrival", slice, msgid);
            end

            if (bytes != 0) begin
                q = slice * 1024 + pl_tail[slice] % 1024;
                pl_msgid[q] = msgid;
                pl_bytes[q] = bytes;
                pl_tail[slice] = pl_tail[slice] + 1;
            end
        end
    endtask

    // one line per ended operation; an expected hit is an arrival whose
    // completion is MATCH with the unexpected flag clear
    task automatic measure_end(input integer index, input expected_hit);
        $fdisplay(measure, "D %0d %0d %0d %0.0f %0.0f %0.0f %0d", index, op_arrival[index],
                  op_slice[index], op_first_ps[index], op_header_ps[index], frame_start_ps,
                  expected_hit);
    endtask

    task automatic take_payload(input [3:0] aux, input integer length);
        reg [1:0] slice;
        integer n, q, bytes, good;
        reg [31:0] msgid;
        begin
            slice = aux[1:0];
            for (n = 0; n < length * 4; n = n + 1) begin
                if (pl_fill[slice] < 512)
                    pl_data[slice * 512 + pl_fill[slice]] = frame_words[1 + n / 4][8 * (n % 4) +: 8];
                pl_fill[slice] = pl_fill[slice] + 1;
            end
            if (aux[3]) begin
                if (pl_head[slice] == pl_tail[slice]) begin
                    note_error("payload frames without a completion that releases payload", slice, 0);
                    $fdisplay(obs, "P %0d 0x00000000 bad", slice);
                end else begin
                    q = slice * 1024 + pl_head[slice] % 1024;
                    msgid = pl_msgid[q];
                    bytes = pl_bytes[q];
                    pl_head[slice] = pl_head[slice] + 1;
                    good = pl_fill[slice] == ((bytes + 7) / 8) * 8;
                    for (n = 0; n < pl_fill[slice] && n < 512 && good; n = n + 1)
                        if (pl_data[slice * 512 + n] != (n < bytes ? payload_byte(msgid, n) : 8'd0))
                            good = 0;
                    $fdisplay(obs, "P %0d 0x%08x %0s", slice, msgid, good ? "ok" : "bad");
                    if (!good)
                        $fdisplay(obs, "# payload of 0x%08x: %0d bytes received for %0d", msgid,
                                  pl_fill[slice], bytes);
                    payload_checks = payload_checks + 1;
                end
                pl_fill[slice] = 0;
            end
        end
    endtask

    task automatic cut_outbound;
        begin
            outdrops = outdrops + 1;
            out_cut = 1'b1;
            out_cut_until = $realtime + (stress != 0 ? stress_draw(drop_min_ps, drop_max_ps) : drop_ps);
            if (obs != 0)
                $fdisplay(obs, "# outbound link cut at %0t ps", $time);
        end
    endtask

    // ------------------------------------------------------------------
    // case sequencer

    // a busy reset runs beside the sequencer, so calls take turns
    reg host_busy = 1'b0;

    task automatic host_call(input [3:0] command, input [31:0] argument);
        begin
            while (host_busy)
                #10000;
            host_busy = 1'b1;
            host_cmd = command;
            host_arg = argument;
            #1000;
            host_req = ~host_req;
            wait (host_ack == host_req);
            host_busy = 1'b0;
            last_progress = $realtime;
        end
    endtask

    task automatic push_marker(input integer kind, input integer value, input integer extra);
        integer slot;
        begin
            while (pq_count >= PQ_DEPTH - 1)
                #10000;
            slot = (pq_head + pq_count) % PQ_DEPTH;
            pq_kind[slot] = kind;
            pq_len[slot] = value;
            pq_gap[slot] = extra;
            pq_op[slot] = -1;
            pq_first[slot] = 1'b0;
            pq_last[slot] = 1'b0;
            pq_count = pq_count + 1;
        end
    endtask

    // stress values of the run. Every fourth seed moves only the clocks and
    // keeps the events and gaps of the case, because a fault that needs a
    // narrow timing window is found near the case's own timing; the others
    // scale the jitter to 10, 40 or 100 percent of its range.
    task automatic draw_stress;
        integer scale;
        begin
            stress_state = stress * 32'h9E3779B1 + 17;
            scale = stress % 4 == 0 ? 0 : stress % 4 == 1 ? 10 : stress % 4 == 2 ? 40 : 100;
            ppm = stress_draw(-200, 200);
            drift_ps = stress_draw(0, 30);
            start_offset_ps = stress_draw(0, 39999);
            gap_chance = stress_draw(0, 50) * scale / 100;
            gap_extra_max = 1 + stress_draw(0, 23) * scale / 100;
            drop_jitter_ui = stress_draw(0, 400) * scale / 100;
            outdrop_jitter = stress_draw(0, 10) * scale / 100;
            cut_delay_max_ps = stress_draw(0, 400000) * scale / 100;
            drop_min_ps = 3000000 - stress_draw(0, 1500000) * scale / 100;
            drop_max_ps = 3000000 + stress_draw(0, 3000000) * scale / 100;
            event_delay_max_ps = stress_draw(0, 3000000) * scale / 100;
            $display("asic_link: stress %0d: scale %0d %%, ppm %0.0f, lane drift %0d ps, start offset %0.0f ps, gap chance %0d %%, extra gap 1 to %0d words, drop jitter %0d ui, cut jitter %0d frames, cut delay 0 to %0d ps, drop and cut %0d to %0d ps, event delay 0 to %0d ps",
                     stress, scale, ppm, drift_ps, start_offset_ps, gap_chance, gap_extra_max,
                     drop_jitter_ui, outdrop_jitter, cut_delay_max_ps, drop_min_ps, drop_max_ps,
                     event_delay_max_ps);
        end
    endtask

    task automatic stress_delay;
        begin
            if (stress != 0 && event_delay_max_ps > 0)
                #(stress_draw(0, event_delay_max_ps));
        end
    endtask

    // every queued frame sent at least once, so that an event lands in the
    // traffic after the records before it
    task automatic wait_sent;
        begin
            while (pq_count != 0 || !sync_seen)
                #20000;
        end
    endtask

    // the completions of the part so far; once every frame is delivered, a
    // completion that has not come within 150 us is left to the checker
    task automatic wait_completions(input integer count);
        begin
            while (segment_completions < count && $realtime - last_progress < 150000000.0)
                #20000;
            if (segment_completions < count)
                $fdisplay(obs, "# %0d of %0d completions received, no more came within 150 us",
                          segment_completions, count);
        end
    endtask

    // every operation sent so far ended and its payload received, or 150 us
    // without progress
    task automatic wait_ended;
        integer n, open;
        begin
            open = 1;
            while (open && $realtime - last_progress < 150000000.0) begin
                open = 0;
                for (n = 0; n < op_count; n = n + 1)
                    if (op_state[n] == 2'd1)
                        open = 1;
                for (n = 0; n < 4; n = n + 1)
                    if (pl_head[n] != pl_tail[n])
                        open = 1;
                if (open)
                    #100000;
            end
            if (open)
                $fdisplay(obs, "# operations still open, no progress for 150 us");
        end
    endtask

    // every queued frame sent and acknowledged
    task automatic wait_delivered;
        begin
            while (pq_count != 0 || tx_acked != tx_next || !sync_seen)
                #20000;
        end
    endtask

    initial begin : sequencer
        integer gap, arrival, slice, frames, f, n, code, a, b, c, rc, count;
        reg [31:0] handle, w;
        reg [7:0] kind;
        integer frame_type, words, slot;
        realtime settle_start;

        host_req = 1'b0;
        host_cmd = 4'd0;
        host_arg = 32'd0;
        done = 1'b0;
        failed = 1'b0;
        for (n = 0; n < HASH; n = n + 1)
            hash_op[n] = -1;
        for (n = 0; n < 4; n = n + 1) begin
            tokens[n] = 0;
            pl_head[n] = 0;
            pl_tail[n] = 0;
            pl_fill[n] = 0;
        end
        for (n = 0; n < 9; n = n + 1) begin
            hist[n] = 64'd0;
            last_mark[n] = -1000;
            mark_runs[n] = 0;
            lane_delay[n] = 0;
            al[n] = 4'd0;
        end

        if ($value$plusargs("seed=%d", n))
            seed = n;
        seed_used = seed;
        if ($value$plusargs("ppm=%d", n))
            ppm = n;
        if ($value$plusargs("skew_frac=%d", n))
            skew_frac_max = n;
        if ($value$plusargs("verbose=%d", n))
            verbose = n;
        // without a matcher core no completion returns a token
        if ($value$plusargs("tokens_off=%d", n))
            tokens_off = n;
        if ($value$plusargs("ecc_settle_us=%d", n))
            ecc_settle_ps = n * 1.0e6;
        if ($value$plusargs("watchdog_us=%d", n))
            watchdog_ps = n * 1.0e6;
        if ($value$plusargs("pace_ps=%d", n))
            pace_ps = n;
        if ($value$plusargs("measure=%s", measure_name)) begin
            measure = $fopen(measure_name, "w");
            if (measure == 0)
                $fatal(1, "asic_link: cannot open the measurement file");
            $fdisplay(measure, "# measured by asic_link, seed %0d, pace %0d ps", seed, pace_ps);
        end
        if ($value$plusargs("stress=%d", n))
            stress = n;
        if (stress != 0)
            draw_stress;
        ui_ps = 1.0e6 / (600.0 * (1.0 + ppm * 1.0e-6));

        // a few whole unit intervals of skew per lane, a fraction on top
        for (n = 0; n < 10; n = n + 1) begin
            skew[n] = rand_below(4) * 1667 + 167 + (rand_below(skew_frac_max + 1) * 1400) / 100;
            drift[n] = rand_below(2 * drift_ps + 1) - drift_ps;
        end
        skew[9] = 200;
        for (n = 0; n < 10; n = n + 1) begin
            lane_whole[n] = skew[n] / 1667;
            skew[n] = skew[n] % 1667;
            lane_frac[n] = skew[n];
        end
        for (n = 0; n < 9; n = n + 1) begin
            out_whole[n] = rand_below(out_skew_ui + 1);
            out_frac[n] = 533 + rand_below(600);
            out_delayed[n] = 32'd0;
        end

        if (MATCHER) begin
            seed = seed + 7919;
            if (!$value$plusargs("matcher_stim=%s", stim_name))
                $fatal(1, "asic_link: +matcher_stim=<file> missing");
            if (!$value$plusargs("matcher_dump=%s", obs_name))
                $fatal(1, "asic_link: +matcher_dump=<file> missing");
        end else begin
            if (!$value$plusargs("stim=%s", stim_name))
                $fatal(1, "asic_link: +stim=<file> missing");
            if (!$value$plusargs("observed=%s", obs_name))
                $fatal(1, "asic_link: +observed=<file> missing");
        end
        stim = $fopen(stim_name, "r");
        obs = $fopen(obs_name, "w");
        if (stim == 0 || obs == 0)
            $fatal(1, "asic_link: cannot open the stimulus or observed file");
        if (DUMPING)
            dump = obs;
        $fdisplay(obs, "# observed by asic_link, seed %0d, inbound %0.1f ppm", seed_used, ppm);
        if (stress != 0)
            $fdisplay(obs, "# stress %0d", stress);

        rc = $fscanf(stim, " %c", kind);
        while (rc == 1) begin
            last_progress = $realtime;
            if (kind == "M") begin
                rc = $fscanf(stim, " %h %h %h %h %h", gap, arrival, slice, handle, frames);
                if (arrival && !DUMPING && !tokens_off)
                    while (tokens[slice] >= TOKENS)
                        #10000;
                if (!DUMPING) begin
                    op_handle[op_count] = handle;
                    op_slice[op_count] = slice;
                    op_arrival[op_count] = arrival;
                    op_state[op_count] = 2'd1;
                    op_insert(op_count);
                    op_count = op_count + 1;
                    if (arrival)
                        tokens[slice] = tokens[slice] + 1;
                end
                for (f = 0; f < frames; f = f + 1) begin
                    rc = $fscanf(stim, " %c %h %h", kind, frame_type, words);
                    if (rc != 3 || kind != "F")
                        $fatal(1, "asic_link: stimulus out of step at operation %0d", op_count);
                    while (pq_count >= PQ_DEPTH - 1)
                        #10000;
                    slot = (pq_head + pq_count) % PQ_DEPTH;
                    pq_kind[slot] = 0;
                    pq_type[slot] = frame_type;
                    pq_len[slot] = words;
                    pq_gap[slot] = f == 0 && pace_ps == 0 ? gap : 0;
                    if (stress != 0 && stress_draw(0, 99) < gap_chance)
                        pq_gap[slot] = pq_gap[slot] + stress_draw(1, gap_extra_max);
                    pq_op[slot] = DUMPING ? -1 : op_count - 1;
                    pq_first[slot] = f == 0;
                    pq_last[slot] = f == frames - 1;
                    for (n = 0; n < words; n = n + 1) begin
                        rc = $fscanf(stim, " %h", w);
                        pq_body[slot * 24 + n] = w;
                    end
                    pq_count = pq_count + 1;
                end
            end else if (kind == "E") begin
                rc = $fscanf(stim, " %h %h %h %h", code, a, b, c);
                $fdisplay(obs, "# event %0d %0h %0h %0h at %0t ps", code, a, b, c, $time);
                if (code <= 3 || (code == 4 && a != 2 && a != 4) || code == 10 || code == 11)
                    link_events = link_events + 1;
                if (code == 1 || code == 11)
                    crc_events = crc_events + 1;
                case (code)
                    1: push_marker(1, a, 0);
                    2: push_marker(2, a, 0);
                    11: push_marker(4, a, b);
                    3: begin
                        wait_sent;
                        stress_delay;
                        outdrop_left = a;
                        if (stress != 0) begin
                            outdrop_left = a + stress_draw(-outdrop_jitter, outdrop_jitter);
                            if (outdrop_left < 1)
                                outdrop_left = 1;
                            $fdisplay(obs, "# stress: outbound cut after %0d frames (case %0d)",
                                      outdrop_left, a);
                        end
                    end
                    10: begin
                        // the part before complete and acknowledged: every
                        // operation ended and 10 us without an outbound frame
                        wait_delivered;
                        wait_ended;
                        while ($realtime - last_out_ps < 10000000.0)
                            #20000;
                        stress_delay;
                        oldest_sends = 0;
                        outbad_taken = 0;
                        outbad_period = b;
                        outbad_left = c;
                        outbad_index = 0;
                        outbad_seen = -1;
                        outbad = a + 1;
                        $fdisplay(obs, "# outbad from %0t ps", $time);
                    end
                    4: begin
                        wait_sent;
                        stress_delay;
                        // b: 1 quiet, 2 busy, 3 busy with an access in the
                        // first cycle after the reset; bit 8 of the argument
                        // asks the testbench for that access
                        if (a == 3 && !DUMPING) begin
                            if (b == 1) begin
                                // quiet: every completion of the part before is in
                                wait_delivered;
                                wait_completions(c);
                                #2000000;
                            end
                            core_reset_pending = 1'b1;
                            count = restarts;
                            host_call(HOST_RESET, (1 << a) | (b == 3 ? 32'h100 : 32'h0));
                            while (restarts == count)
                                #20000;
                        end else if (b >= 2) begin
                            fork
                                host_call(HOST_RESET, (1 << a) | (b == 3 ? 32'h100 : 32'h0));
                            join_none
                            #1;
                        end else
                            host_call(HOST_RESET, 1 << a);
                    end
                    5: begin
                        wait_delivered;
                        #(ecc_settle_ps);
                        host_call(HOST_ECC, a);
                    end
                    6: begin
                        wait_sent;
                        stress_delay;
                        #(a * 11111);
                    end
                    7: begin
                        wait_sent;
                        stress_delay;
                        host_call(HOST_STALL, a);
                    end
                    8: begin
                        wait_sent;
                        stress_delay;
                        host_call(HOST_ADDRESS, a);
                        host_call(HOST_WRITE, b);
                    end
                    9: begin
                        wait_sent;
                        stress_delay;
                        host_call(HOST_ADDRESS, a);
                        host_call(HOST_MASK, c);
                        host_call(HOST_READ, b);
                    end
                    12: begin
                        wait_sent;
                        stress_delay;
                        host_call(HOST_SWEEP, {a[11:0], b[11:0], c[7:0]});
                    end
                    default: $fatal(1, "asic_link: unknown event %0d", code);
                endcase
            end else if (kind == "W") begin
                rc = $fscanf(stim, " %h", a);
                push_marker(3, a, 0);
            end else if (kind == "Z") begin
                rc = $fscanf(stim, " %h", final_expected);
            end else
                $fatal(1, "asic_link: unknown stimulus record %c", kind);
            rc = $fscanf(stim, " %c", kind);
        end
        $fclose(stim);

        // drain, then wait for stray completions
        wait_delivered;
        if (!DUMPING)
            wait_completions(final_expected);
        settle_start = $realtime;
        #30000000;
        for (n = 0; n < 4 && !DUMPING; n = n + 1)
            $fdisplay(obs, "T %0d %0d", n, tokens[n]);
        finish_run(0);
    end

    task automatic finish_run(input integer watchdog);
        begin
            // a case without CRC errors, drops, cuts or rx, tx and core
            // resets must run on one clean link
            if (link_events == 0 && !DUMPING &&
                (ups > 1 || replays != 0 || timeouts != 0 || naks_sent != 0 || naks_received != 0 ||
                 crc_errors != 0 || duplicates != 0 || matcher_timeouts != 0 || matcher_aborts != 0))
                note_error("replay, time-out, NAK, abort or link loss on a clean link", replays, timeouts);
            // a bad frame is answered by a NAK, so CRC errors alone never
            // wait for the replay timer
            if (link_events != 0 && link_events == crc_events && !DUMPING && timeouts != 0)
                note_error("replay time-out after CRC errors alone", timeouts, crc_events);
            $fdisplay(obs, "# link ups %0d, restarts %0d, frames sent %0d, replayed %0d, timeouts %0d",
                      ups, restarts, tx_next, replays, timeouts);
            $fdisplay(obs, "# NAKs sent %0d received %0d, CRC errors injected %0d, outbound CRC errors and aborts %0d, duplicates %0d",
                      naks_sent, naks_received, crc_injected, crc_errors, duplicates);
            $fdisplay(obs, "# drops %0d, outbound cuts %0d, completions %0d, payload checks %0d, errors %0d",
                      drops, outdrops, completions, payload_checks, errors);
            $fdisplay(obs, "# matcher replay time-outs %0d, transmitter aborts %0d", matcher_timeouts,
                      matcher_aborts);
            if (kicks != 0)
                $fdisplay(obs, "# frames started at the end of an rx reset %0d", kicks);
            if (nak_repeats != 0)
                $fdisplay(obs, "# NAKs repeating the acknowledgement before %0d, closest %0.0f ns apart",
                          nak_repeats, nak_repeat_min_ps / 1000.0);
            if (outbad != 0)
                $fdisplay(obs, "# outbad still held: oldest frame %0d sent %0d times, %0d frames taken as bad, %0d of %0d sequence numbers left",
                          rx_next % 4096, oldest_sends, outbad_taken, outbad_left, outbad_index + outbad_left);
            if (!watchdog)
                $fdisplay(obs, "END");
            if (measure != 0) begin
                $fdisplay(measure, "Z %0d %0d %0d %0.0f %0d %0d %0d", op_count, completions,
                          pace_ps, pace_start, replays, timeouts, watchdog);
                $fclose(measure);
                measure = 0;
            end
            $fflush(obs);
            $fclose(obs);
            obs = 0;
            failed = watchdog || errors != 0;
            done = 1'b1;
        end
    endtask

    // progress watchdog
    initial begin : watchdog
        #1000000;
        forever begin
            #1000000;
            if (obs != 0 && !done)
                $fflush(obs);
            if (!done && $realtime - last_progress > watchdog_ps) begin
                $display("asic_link: no progress for %0t ps: link_up %0d rx_locked %0d sync_seen %0d queued %0d sent %0d acked %0d completions %0d of %0d",
                         $realtime - last_progress, link_up, rx_locked, sync_seen, pq_count,
                         tx_next, tx_acked, segment_completions, final_expected);
                $fdisplay(obs, "# watchdog: no progress since %0t ps, link_up %0d rx_locked %0d sync_seen %0d queued %0d sent %0d acked %0d completions %0d of %0d",
                          last_progress, link_up, rx_locked, sync_seen, pq_count, tx_next,
                          tx_acked, segment_completions, final_expected);
                finish_run(1);
            end
        end
    end

endmodule
