module tm_top (
    input  wire        ref_clk_25,
    input  wire        board_rst_n,

    input  wire        lnk_in_clk,
    input  wire        lnk_in_frame,
    input  wire [7:0]  lnk_in_data,

    output wire        lnk_out_clk,
    output wire        lnk_out_frame,
    output wire [7:0]  lnk_out_data,

    output wire        sda_clk,
    output wire        sda_cke,
    output wire        sda_cs_n,
    output wire        sda_ras_n,
    output wire        sda_cas_n,
    output wire        sda_we_n,
    output wire [1:0]  sda_ba,
    output wire [11:0] sda_addr,
    output wire [3:0]  sda_dqm,
    inout  wire [31:0] sda_dq,

    output wire        sdb_clk,
    output wire        sdb_cke,
    output wire        sdb_cs_n,
    output wire        sdb_ras_n,
    output wire        sdb_cas_n,
    output wire        sdb_we_n,
    output wire [1:0]  sdb_ba,
    output wire [11:0] sdb_addr,
    output wire [3:0]  sdb_dqm,
    inout  wire [31:0] sdb_dq,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        alert_n,

    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    // clocks and resets
    wire core_clk, ctrl_clk, sdram_clk, sdram_clk_shift, tx_eclk, tx_clk, rx_clk;
    wire core_pll_lock, sdram_pll_lock, tx_pll_lock;
    wire chip_rst, core_rst, ctrl_rst, sdram_rst, tx_rst, rx_rst;
    wire sdram_chip_rst;
    wire [4:0] soft_reset_req;

    tm_clocks #(.SDRAM_CLOCK_PHASE(180)) clocks (
        .ref_clk_25(ref_clk_25),
        .core_clk(core_clk), .ctrl_clk(ctrl_clk), .core_pll_lock(core_pll_lock),
        .sdram_clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift), .sdram_pll_lock(sdram_pll_lock),
        .tx_eclk(tx_eclk), .tx_sclk(tx_clk), .tx_pll_lock(tx_pll_lock));

    tm_resets resets (
        .ref_clk(ref_clk_25), .board_rst_n(board_rst_n),
        .core_clk(core_clk), .ctrl_clk(ctrl_clk), .sdram_clk(sdram_clk), .tx_clk(tx_clk),
        .pll_core_lock(core_pll_lock), .pll_sdram_lock(sdram_pll_lock), .pll_tx_lock(tx_pll_lock),
        .soft_reset_req(soft_reset_req),
        .chip_rst(chip_rst), .tx_rst(tx_rst), .sdram_rst(sdram_rst), .sdram_chip_rst(sdram_chip_rst),
        .core_rst(core_rst), .ctrl_rst(ctrl_rst));

    // a soft reset of rx retrains the receiver through its own reset control,
    // which keeps the rx reset tied to the forwarded clock; a core reset
    // reaches it through core_rst
    wire soft_rx_core;
    wire link_rx_retrain;

    sync_bit soft_rx_sync (.clk(core_clk), .rst(chip_rst), .d(soft_reset_req[0]), .q(soft_rx_core));

    // local reset stages, one per unit, so that no reset net with thousands of
    // loads spans the die; every stage releases one cycle after its root
    wire rx_core_rst, tx_core_rst, tx_local_rst, link_rst, classify_rst, completions_rst;
    wire channel_a_rst, channel_b_rst, registers_rst;

    reset_stage rx_core_reset     (.clk(core_clk),  .arst(core_rst),  .rst(rx_core_rst));
    reset_stage tx_core_reset     (.clk(core_clk),  .arst(core_rst),  .rst(tx_core_rst));
    reset_stage tx_reset          (.clk(tx_clk),    .arst(tx_rst),    .rst(tx_local_rst));
    reset_stage link_reset        (.clk(core_clk),  .arst(core_rst),  .rst(link_rst));
    reset_stage classify_reset    (.clk(core_clk),  .arst(core_rst),  .rst(classify_rst));
    reset_stage completions_reset (.clk(core_clk),  .arst(core_rst),  .rst(completions_rst));
    reset_stage channel_a_reset   (.clk(sdram_clk), .arst(sdram_rst), .rst(channel_a_rst));
    reset_stage channel_b_reset   (.clk(sdram_clk), .arst(sdram_rst), .rst(channel_b_rst));
    reset_stage registers_reset   (.clk(core_clk),  .arst(core_rst),  .rst(registers_rst));

    // link receiver
    wire        rxf_valid, rxf_ready, rxf_last, rxf_half, rxf_credit_free;
    wire [63:0] rxf_data;
    wire        ack_valid, nak_valid, sync_valid;
    wire [11:0] ack_seq;
    wire [31:0] sync_word;
    wire        rx_link_up, rx_locked, rx_discard_full, rx_bad_frame;
    wire        ev_crc_error, ev_discard_full, ev_frame_abort;

    link_rx receiver (
        .chip_rst(chip_rst),
        .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame), .lnk_in_data(lnk_in_data),
        .rx_sclk(rx_clk), .rx_rst(rx_rst),
        .core_clk(core_clk), .core_rst(rx_core_rst),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_half(rxf_half), .rxf_credit_free(rxf_credit_free),
        .ack_valid(ack_valid), .ack_seq(ack_seq), .nak_valid(nak_valid),
        .sync_valid(sync_valid), .sync_word(sync_word),
        .rx_retrain(link_rx_retrain | soft_rx_core),
        .rx_link_up(rx_link_up), .rx_locked(rx_locked), .rx_discard_full(rx_discard_full),
        .rx_bad_frame(rx_bad_frame),
        .ev_crc_error(ev_crc_error), .ev_discard_full(ev_discard_full), .ev_frame_abort(ev_frame_abort));

    // link transmitter
    wire        txf_valid, txf_ready, txf_last, txf_half;
    wire [63:0] txf_data;
    wire        tx_train, tx_rx_locked;
    reg         tx_train_q;

    // the training flag goes to the transmitter from a flip-flop; its decode
    // also feeds the outbound logic and had been placed at the transmitter
    always @(posedge core_clk or posedge link_rst)
        if (link_rst)
            tx_train_q <= 1'b1;
        else
            tx_train_q <= tx_train;

    link_tx transmitter (
        .chip_rst(chip_rst),
        .core_clk(core_clk), .core_rst(tx_core_rst),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .tx_train(tx_train_q), .tx_rx_locked(tx_rx_locked),
        .tx_eclk(tx_eclk), .tx_sclk(tx_clk), .tx_rst(tx_local_rst),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data));

    // link layer; a tx reset takes the link down like a lost receiver
    wire        tx_rst_core;

    sync_bit #(.RESET_VALUE(1)) tx_rst_sync (.clk(core_clk), .rst(chip_rst), .d(tx_rst), .q(tx_rst_core));

    wire        link_err_valid;
    wire [7:0]  link_err_code;
    wire [31:0] link_err_info;
    wire        msg_valid, msg_ready, msg_frame_last, msg_end;
    wire [63:0] msg_data;
    wire        ob_valid, ob_ready, ob_last;
    wire [63:0] ob_data;
    wire [3:0]  ob_type, ob_aux;
    wire        cmp_sent_valid, cmp_sent_arrival;
    wire [1:0]  cmp_sent_slice;
    wire        arr_delivered_valid;
    wire [1:0]  arr_delivered_slice;
    wire [10:0] high_watermark, low_watermark;
    wire [15:0] replay_timeout;
    wire        link_up;
    wire [10:0] tokens_in_use_0, tokens_in_use_1, tokens_in_use_2, tokens_in_use_3;
    wire [3:0]  rendezvous_state;
    wire        ev_nak_sent, ev_nak_received, ev_replay, ev_retrain, ev_duplicate, ev_seq_gap;

    link_layer link (
        .clk(core_clk), .rst(link_rst),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_half(rxf_half), .rxf_credit_free(rxf_credit_free),
        .ack_valid(ack_valid), .ack_seq(ack_seq), .nak_valid(nak_valid),
        .sync_valid(sync_valid), .sync_word(sync_word),
        .rx_link_up(rx_link_up), .rx_retrain(link_rx_retrain), .rx_bad_frame(rx_bad_frame),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .tx_train(tx_train), .tx_rx_locked(tx_rx_locked), .rx_locked(rx_locked), .tx_retrain(tx_rst_core),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_frame_last(msg_frame_last), .msg_end(msg_end),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_data(ob_data), .ob_last(ob_last),
        .ob_type(ob_type), .ob_aux(ob_aux),
        .cmp_sent_valid(cmp_sent_valid), .cmp_sent_slice(cmp_sent_slice), .cmp_sent_arrival(cmp_sent_arrival),
        .arr_delivered_valid(arr_delivered_valid), .arr_delivered_slice(arr_delivered_slice),
        .high_watermark(high_watermark), .low_watermark(low_watermark), .replay_timeout(replay_timeout),
        .link_up(link_up),
        .tokens_in_use_0(tokens_in_use_0), .tokens_in_use_1(tokens_in_use_1),
        .tokens_in_use_2(tokens_in_use_2), .tokens_in_use_3(tokens_in_use_3),
        .rendezvous_state(rendezvous_state),
        .ev_nak_sent(ev_nak_sent), .ev_nak_received(ev_nak_received), .ev_replay(ev_replay),
        .ev_retrain(ev_retrain), .ev_duplicate(ev_duplicate), .ev_seq_gap(ev_seq_gap),
        .err_valid(link_err_valid), .err_code(link_err_code), .err_info(link_err_info));

    // classifier
    wire [3:0]   arr_valid, arr_ready, arr_rendezvous;
    wire [63:0]  arr_seq;
    wire [255:0] arr_match;
    wire [127:0] arr_handle, arr_length;
    wire [35:0]  arr_bytes;
    wire [23:0]  arr_block;
    wire [3:0]   post_valid, post_ready, post_rendezvous;
    wire [63:0]  post_seq;
    wire [255:0] post_match;
    wire [127:0] post_handle, post_length;
    wire [35:0]  post_bytes;
    wire [23:0]  post_block;

    wire         cls_cmp_valid, cls_cmp_ready, cls_cmp_unexpected, cls_cmp_rendezvous, cls_cmp_arrival;
    wire [3:0]   cls_cmp_status;
    wire [31:0]  cls_cmp_handle, cls_cmp_msgid, cls_cmp_length;
    wire [63:0]  cls_cmp_match;
    wire [15:0]  cls_cmp_seq;
    wire [8:0]   cls_cmp_bytes;
    wire [1:0]   cls_cmp_source, cls_cmp_slice;
    wire [5:0]   cls_cmp_block;
    wire [11:0]  cls_cmp_slot;

    wire         pb0_rd_en, pb1_rd_en, pb0_free_valid, pb1_free_valid;
    wire [10:0]  pb0_rd_addr, pb1_rd_addr;
    wire [63:0]  pb0_rd_data, pb1_rd_data;
    wire [5:0]   pb0_free_block, pb1_free_block;
    wire [6:0]   blocks_in_use;
    wire         ev_malformed, ev_block_wait;

    // messages cross from the link layer to the classifier in a register
    wire        cls_msg_valid, cls_msg_ready, cls_msg_frame_last, cls_msg_end;
    wire [63:0] cls_msg_data;

    stream_register #(.WIDTH(66)) message_in (
        .clk(core_clk), .rst(classify_rst), .flush(1'b0),
        .in_valid(msg_valid), .in_ready(msg_ready), .in_data({msg_frame_last, msg_end, msg_data}),
        .out_valid(cls_msg_valid), .out_ready(cls_msg_ready),
        .out_data({cls_msg_frame_last, cls_msg_end, cls_msg_data}));

    classifier classify (
        .clk(core_clk), .rst(classify_rst),
        .msg_valid(cls_msg_valid), .msg_ready(cls_msg_ready), .msg_data(cls_msg_data),
        .msg_frame_last(cls_msg_frame_last), .msg_end(cls_msg_end),
        .arr_valid(arr_valid), .arr_ready(arr_ready), .arr_seq(arr_seq), .arr_match(arr_match),
        .arr_handle(arr_handle), .arr_length(arr_length), .arr_rendezvous(arr_rendezvous),
        .arr_bytes(arr_bytes), .arr_block(arr_block),
        .post_valid(post_valid), .post_ready(post_ready), .post_seq(post_seq), .post_match(post_match),
        .post_handle(post_handle), .post_length(post_length), .post_rendezvous(post_rendezvous),
        .post_bytes(post_bytes), .post_block(post_block),
        .arr_delivered_valid(arr_delivered_valid), .arr_delivered_slice(arr_delivered_slice),
        .cmp_valid(cls_cmp_valid), .cmp_ready(cls_cmp_ready), .cmp_status(cls_cmp_status),
        .cmp_unexpected(cls_cmp_unexpected), .cmp_rendezvous(cls_cmp_rendezvous),
        .cmp_handle(cls_cmp_handle), .cmp_msgid(cls_cmp_msgid), .cmp_match(cls_cmp_match),
        .cmp_length(cls_cmp_length), .cmp_seq(cls_cmp_seq), .cmp_bytes(cls_cmp_bytes),
        .cmp_source(cls_cmp_source), .cmp_block(cls_cmp_block), .cmp_slot(cls_cmp_slot),
        .cmp_slice(cls_cmp_slice), .cmp_arrival(cls_cmp_arrival),
        .pb0_rd_en(pb0_rd_en), .pb0_rd_addr(pb0_rd_addr), .pb0_rd_data(pb0_rd_data),
        .pb0_free_valid(pb0_free_valid), .pb0_free_block(pb0_free_block),
        .pb1_rd_en(pb1_rd_en), .pb1_rd_addr(pb1_rd_addr), .pb1_rd_data(pb1_rd_data),
        .pb1_free_valid(pb1_free_valid), .pb1_free_block(pb1_free_block),
        .blocks_in_use(blocks_in_use), .ev_malformed(ev_malformed), .ev_block_wait(ev_block_wait));

    // Every stream between a slice and a middle-band unit crosses in two
    // buffers, one beside each end, so that valid, data and ready all leave
    // and land on flip-flops. The near buffers live outside the slice[k]
    // names to keep them out of the slices' floorplan regions.
    wire [3:0]   send_arr_valid, send_arr_ready;
    wire [159:0] send_arr_data [0:3];
    wire [3:0]   send_post_valid, send_post_ready;
    wire [143:0] send_post_data [0:3];

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : to_slice
            stream_buffer #(.WIDTH(160)) arrival (
                .clk(core_clk), .rst(classify_rst),
                .in_valid(arr_valid[s]), .in_ready(arr_ready[s]),
                .in_data({arr_seq[16*s +: 16], arr_match[64*s +: 64], arr_handle[32*s +: 32],
                          arr_length[32*s +: 32], arr_rendezvous[s], arr_bytes[9*s +: 9], arr_block[6*s +: 6]}),
                .out_valid(send_arr_valid[s]), .out_ready(send_arr_ready[s]), .out_data(send_arr_data[s]));

            stream_buffer #(.WIDTH(144)) post (
                .clk(core_clk), .rst(classify_rst),
                .in_valid(post_valid[s]), .in_ready(post_ready[s]),
                .in_data({post_seq[16*s +: 16], post_match[64*s +: 64], post_handle[32*s +: 32],
                          post_length[32*s +: 32]}),
                .out_valid(send_post_valid[s]), .out_ready(send_post_ready[s]), .out_data(send_post_data[s]));
        end
    endgenerate

    // match slices
    wire [3:0]   cmp_valid, cmp_ready, cmp_unexpected, cmp_rendezvous;
    wire [15:0]  cmp_status;
    wire [127:0] cmp_handle, cmp_msgid, cmp_length;
    wire [255:0] cmp_match;
    wire [63:0]  cmp_seq;
    wire [35:0]  cmp_bytes;
    wire [7:0]   cmp_source;
    wire [23:0]  cmp_block;
    wire [47:0]  cmp_slot;

    wire [3:0]   pw_valid, pw_ready;
    wire [23:0]  pw_block;
    wire [47:0]  pw_slot;
    wire [35:0]  pw_bytes;
    wire [3:0]   store_pw_valid, store_pw_ready;
    wire [23:0]  store_pw_block;
    wire [47:0]  store_pw_slot;
    wire [35:0]  store_pw_bytes;

    wire [3:0]   slot_free_valid;
    wire [11:0]  slot_free_slot;

    wire [3:0]   ev_post, ev_arrival, ev_match_expected, ev_match_unexpected;
    wire [3:0]   ev_post_refused, ev_ecc_corrected, ev_ecc_double, ev_compact_row;
    wire [47:0]  prq_count;
    wire [43:0]  umq_count;
    wire [35:0]  prq_free_rows, umq_free_rows;
    wire [3:0]   slice_err_valid;
    wire [31:0]  slice_err_code;
    wire [127:0] slice_err_info;

    wire         scrub_enable, ecc_inject_store, ecc_inject_sticky;
    wire [15:0]  scrub_interval;
    wire [3:0]   ecc_inject_valid;
    wire [6:0]   ecc_inject_bit;

    wire [3:0]   slice_cmp_valid, slice_cmp_ready;
    wire [210:0] slice_cmp_data [0:3];

    generate
        for (s = 0; s < 4; s = s + 1) begin : slice
            wire slice_rst;

            reset_stage reset (.clk(core_clk), .arst(core_rst), .rst(slice_rst));

            // the slice orders its two streams by sequence number, not by arrival
            wire         in_arr_valid, in_arr_ready, in_arr_rendezvous;
            wire [15:0]  in_arr_seq;
            wire [63:0]  in_arr_match;
            wire [31:0]  in_arr_handle, in_arr_length;
            wire [8:0]   in_arr_bytes;
            wire [5:0]   in_arr_block;
            wire         in_post_valid, in_post_ready;
            wire [15:0]  in_post_seq;
            wire [63:0]  in_post_match;
            wire [31:0]  in_post_handle, in_post_length;

            stream_buffer #(.WIDTH(160)) arrival_in (
                .clk(core_clk), .rst(slice_rst),
                .in_valid(send_arr_valid[s]), .in_ready(send_arr_ready[s]), .in_data(send_arr_data[s]),
                .out_valid(in_arr_valid), .out_ready(in_arr_ready),
                .out_data({in_arr_seq, in_arr_match, in_arr_handle, in_arr_length, in_arr_rendezvous,
                           in_arr_bytes, in_arr_block}));

            stream_buffer #(.WIDTH(144)) post_in (
                .clk(core_clk), .rst(slice_rst),
                .in_valid(send_post_valid[s]), .in_ready(send_post_ready[s]), .in_data(send_post_data[s]),
                .out_valid(in_post_valid), .out_ready(in_post_ready),
                .out_data({in_post_seq, in_post_match, in_post_handle, in_post_length}));

            // slot frees and register settings land on flip-flops in the slice
            wire         free_valid, inject_valid, inject_store, inject_sticky, scrub_on;
            wire [11:0]  free_slot;
            wire [6:0]   inject_bit;
            wire [15:0]  scrub_period;

            register_stage #(.WIDTH(40)) settings (
                .clk(core_clk), .rst(slice_rst),
                .d({slot_free_valid[s], slot_free_slot, ecc_inject_valid[s], ecc_inject_store, ecc_inject_sticky,
                    ecc_inject_bit, scrub_enable, scrub_interval}),
                .q({free_valid, free_slot, inject_valid, inject_store, inject_sticky,
                    inject_bit, scrub_on, scrub_period}));

            wire         out_cmp_valid, out_cmp_ready, out_cmp_unexpected, out_cmp_rendezvous;
            wire [3:0]   out_cmp_status;
            wire [31:0]  out_cmp_handle, out_cmp_msgid, out_cmp_length;
            wire [63:0]  out_cmp_match;
            wire [15:0]  out_cmp_seq;
            wire [8:0]   out_cmp_bytes;
            wire [1:0]   out_cmp_source;
            wire [5:0]   out_cmp_block;
            wire [11:0]  out_cmp_slot;

            match_slice #(.SLICE_ID(s)) engine (
                .clk(core_clk), .rst(slice_rst),
                .arr_valid(in_arr_valid), .arr_ready(in_arr_ready), .arr_seq(in_arr_seq),
                .arr_match(in_arr_match), .arr_handle(in_arr_handle),
                .arr_length(in_arr_length), .arr_rendezvous(in_arr_rendezvous),
                .arr_bytes(in_arr_bytes), .arr_block(in_arr_block),
                .post_valid(in_post_valid), .post_ready(in_post_ready), .post_seq(in_post_seq),
                .post_match(in_post_match), .post_handle(in_post_handle),
                .post_length(in_post_length), .post_rendezvous(post_rendezvous[s]),
                .post_bytes(post_bytes[9*s +: 9]), .post_block(post_block[6*s +: 6]),
                .cmp_valid(out_cmp_valid), .cmp_ready(out_cmp_ready), .cmp_status(out_cmp_status),
                .cmp_unexpected(out_cmp_unexpected), .cmp_rendezvous(out_cmp_rendezvous),
                .cmp_handle(out_cmp_handle), .cmp_msgid(out_cmp_msgid),
                .cmp_match(out_cmp_match), .cmp_length(out_cmp_length),
                .cmp_seq(out_cmp_seq), .cmp_bytes(out_cmp_bytes),
                .cmp_source(out_cmp_source), .cmp_block(out_cmp_block),
                .cmp_slot(out_cmp_slot),
                .pw_valid(pw_valid[s]), .pw_ready(pw_ready[s]), .pw_block(pw_block[6*s +: 6]),
                .pw_slot(pw_slot[12*s +: 12]), .pw_bytes(pw_bytes[9*s +: 9]),
                .slot_free_valid(free_valid), .slot_free_slot(free_slot),
                .ev_post(ev_post[s]), .ev_arrival(ev_arrival[s]),
                .ev_match_expected(ev_match_expected[s]), .ev_match_unexpected(ev_match_unexpected[s]),
                .ev_post_refused(ev_post_refused[s]), .ev_ecc_corrected(ev_ecc_corrected[s]),
                .ev_ecc_double(ev_ecc_double[s]), .ev_compact_row(ev_compact_row[s]),
                .prq_count(prq_count[12*s +: 12]), .umq_count(umq_count[11*s +: 11]),
                .prq_free_rows(prq_free_rows[9*s +: 9]), .umq_free_rows(umq_free_rows[9*s +: 9]),
                .scrub_enable(scrub_on), .scrub_interval(scrub_period),
                .ecc_inject_valid(inject_valid), .ecc_inject_store(inject_store),
                .ecc_inject_word(1'b0), .ecc_inject_bit(inject_bit), .ecc_inject_sticky(inject_sticky),
                .err_valid(slice_err_valid[s]), .err_code(slice_err_code[8*s +: 8]),
                .err_info(slice_err_info[32*s +: 32]));

            stream_buffer #(.WIDTH(211)) completion_out (
                .clk(core_clk), .rst(slice_rst),
                .in_valid(out_cmp_valid), .in_ready(out_cmp_ready),
                .in_data({out_cmp_status, out_cmp_unexpected, out_cmp_rendezvous, out_cmp_handle, out_cmp_msgid,
                          out_cmp_match, out_cmp_length, out_cmp_seq, out_cmp_bytes, out_cmp_source,
                          out_cmp_block, out_cmp_slot}),
                .out_valid(slice_cmp_valid[s]), .out_ready(slice_cmp_ready[s]), .out_data(slice_cmp_data[s]));

            // payload writes cross to the payload store in registers, because
            // the slices sit in the quadrants and the store in the middle band
            handshake_register #(.WIDTH(27)) payload_write (
                .clk(core_clk), .rst(slice_rst),
                .in_valid(pw_valid[s]), .in_ready(pw_ready[s]),
                .in_data({pw_block[6*s +: 6], pw_slot[12*s +: 12], pw_bytes[9*s +: 9]}),
                .out_valid(store_pw_valid[s]), .out_ready(store_pw_ready[s]),
                .out_data({store_pw_block[6*s +: 6], store_pw_slot[12*s +: 12], store_pw_bytes[9*s +: 9]}));
        end
    endgenerate

    // far ends of the completion streams, beside the completion builder
    generate
        for (s = 0; s < 4; s = s + 1) begin : from_slice
            stream_buffer #(.WIDTH(211)) completion (
                .clk(core_clk), .rst(completions_rst),
                .in_valid(slice_cmp_valid[s]), .in_ready(slice_cmp_ready[s]), .in_data(slice_cmp_data[s]),
                .out_valid(cmp_valid[s]), .out_ready(cmp_ready[s]),
                .out_data({cmp_status[4*s +: 4], cmp_unexpected[s], cmp_rendezvous[s], cmp_handle[32*s +: 32],
                           cmp_msgid[32*s +: 32], cmp_match[64*s +: 64], cmp_length[32*s +: 32],
                           cmp_seq[16*s +: 16], cmp_bytes[9*s +: 9], cmp_source[2*s +: 2],
                           cmp_block[6*s +: 6], cmp_slot[12*s +: 12]}));
        end
    endgenerate

    // completion builder
    wire        pr_valid, pr_ready, prd_valid, prd_last, prd_lost;
    wire [11:0] pr_slot;
    wire [8:0]  pr_bytes;
    wire [63:0] prd_data;
    wire [4:0]  slot_reads_in_use;

    completion_builder completions (
        .clk(core_clk), .rst(completions_rst),
        .cmp_valid(cmp_valid), .cmp_ready(cmp_ready), .cmp_status(cmp_status),
        .cmp_unexpected(cmp_unexpected), .cmp_rendezvous(cmp_rendezvous),
        .cmp_handle(cmp_handle), .cmp_msgid(cmp_msgid), .cmp_match(cmp_match),
        .cmp_length(cmp_length), .cmp_seq(cmp_seq), .cmp_bytes(cmp_bytes),
        .cmp_source(cmp_source), .cmp_block(cmp_block), .cmp_slot(cmp_slot),
        .cls_cmp_valid(cls_cmp_valid), .cls_cmp_ready(cls_cmp_ready), .cls_cmp_status(cls_cmp_status),
        .cls_cmp_unexpected(cls_cmp_unexpected), .cls_cmp_rendezvous(cls_cmp_rendezvous),
        .cls_cmp_handle(cls_cmp_handle), .cls_cmp_msgid(cls_cmp_msgid), .cls_cmp_match(cls_cmp_match),
        .cls_cmp_length(cls_cmp_length), .cls_cmp_seq(cls_cmp_seq), .cls_cmp_bytes(cls_cmp_bytes),
        .cls_cmp_source(cls_cmp_source), .cls_cmp_block(cls_cmp_block), .cls_cmp_slot(cls_cmp_slot),
        .cls_cmp_slice(cls_cmp_slice), .cls_cmp_arrival(cls_cmp_arrival),
        .pr_valid(pr_valid), .pr_ready(pr_ready), .pr_slot(pr_slot), .pr_bytes(pr_bytes),
        .prd_valid(prd_valid), .prd_data(prd_data), .prd_last(prd_last), .prd_lost(prd_lost),
        .pb_rd_en(pb0_rd_en), .pb_rd_addr(pb0_rd_addr), .pb_rd_data(pb0_rd_data),
        .pb_free_valid(pb0_free_valid), .pb_free_block(pb0_free_block),
        .slot_free_valid(slot_free_valid), .slot_free_slot(slot_free_slot),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_data(ob_data), .ob_last(ob_last),
        .ob_type(ob_type), .ob_aux(ob_aux),
        .cmp_sent_valid(cmp_sent_valid), .cmp_sent_slice(cmp_sent_slice), .cmp_sent_arrival(cmp_sent_arrival),
        .slot_reads_in_use(slot_reads_in_use));

    // payload store and sdram channels
    wire        a_cmd_valid, a_cmd_ready, a_cmd_running, a_ret_valid, a_ret_running;
    wire [32:0] a_cmd_data, a_ret_data;
    wire [9:0]  a_ret_free;
    wire        b_cmd_valid, b_cmd_ready, b_cmd_running, b_ret_valid, b_ret_running;
    wire [32:0] b_cmd_data, b_ret_data;
    wire [9:0]  b_ret_free;
    wire        ev_payload_write, ev_payload_read, ev_payload_lost, ev_sdram_reissue;
    wire        payload_err_valid;
    wire [7:0]  payload_err_code;
    wire [31:0] payload_err_info;

    payload_store payload (
        .chip_rst(chip_rst), .clk(core_clk), .rst(core_rst),
        .sdram_clk(sdram_clk), .sdram_rst(sdram_rst),
        .pw_valid(store_pw_valid), .pw_ready(store_pw_ready), .pw_block(store_pw_block),
        .pw_slot(store_pw_slot), .pw_bytes(store_pw_bytes),
        .pb_rd_en(pb1_rd_en), .pb_rd_addr(pb1_rd_addr), .pb_rd_data(pb1_rd_data),
        .pb_free_valid(pb1_free_valid), .pb_free_block(pb1_free_block),
        .pr_valid(pr_valid), .pr_ready(pr_ready), .pr_slot(pr_slot), .pr_bytes(pr_bytes),
        .prd_valid(prd_valid), .prd_data(prd_data), .prd_last(prd_last), .prd_lost(prd_lost),
        .ev_payload_write(ev_payload_write), .ev_payload_read(ev_payload_read),
        .ev_payload_lost(ev_payload_lost), .ev_sdram_reissue(ev_sdram_reissue),
        .err_valid(payload_err_valid), .err_code(payload_err_code), .err_info(payload_err_info),
        .a_cmd_valid(a_cmd_valid), .a_cmd_ready(a_cmd_ready), .a_cmd_data(a_cmd_data),
        .a_cmd_running(a_cmd_running), .a_ret_valid(a_ret_valid), .a_ret_data(a_ret_data),
        .a_ret_free(a_ret_free), .a_ret_running(a_ret_running),
        .b_cmd_valid(b_cmd_valid), .b_cmd_ready(b_cmd_ready), .b_cmd_data(b_cmd_data),
        .b_cmd_running(b_cmd_running), .b_ret_valid(b_ret_valid), .b_ret_data(b_ret_data),
        .b_ret_free(b_ret_free), .b_ret_running(b_ret_running));

    sdram_ctrl channel_a (
        .clk(sdram_clk), .rst(channel_a_rst), .chip_rst(sdram_chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_data(a_cmd_data), .cmd_running(a_cmd_running),
        .ret_valid(a_ret_valid), .ret_data(a_ret_data), .ret_free(a_ret_free), .ret_running(a_ret_running),
        .init_done(), .refresh_owed(), .refresh_forced(),
        .sd_clk(sda_clk), .sd_cke(sda_cke), .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n),
        .sd_we_n(sda_we_n), .sd_ba(sda_ba), .sd_addr(sda_addr), .sd_dqm(sda_dqm), .sd_dq(sda_dq));

    sdram_ctrl channel_b (
        .clk(sdram_clk), .rst(channel_b_rst), .chip_rst(sdram_chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_data(b_cmd_data), .cmd_running(b_cmd_running),
        .ret_valid(b_ret_valid), .ret_data(b_ret_data), .ret_free(b_ret_free), .ret_running(b_ret_running),
        .init_done(), .refresh_owed(), .refresh_forced(),
        .sd_clk(sdb_clk), .sd_cke(sdb_cke), .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n),
        .sd_we_n(sdb_we_n), .sd_ba(sdb_ba), .sd_addr(sdb_addr), .sd_dqm(sdb_dqm), .sd_dq(sdb_dq));

    // registers
    wire        creg_req, creg_write, creg_ack, creg_ready;
    wire [11:0] creg_addr;
    wire [31:0] creg_wdata, creg_rdata;
    wire        log_pending, log_overflow;

    core_regs registers (
        .core_clk(core_clk), .core_rst(registers_rst), .chip_rst(chip_rst),
        .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_ack(creg_ack), .creg_rdata(creg_rdata), .creg_ready(creg_ready),
        .log_pending(log_pending), .log_overflow(log_overflow),
        .ev_post(ev_post), .ev_arrival(ev_arrival), .ev_match_expected(ev_match_expected),
        .ev_match_unexpected(ev_match_unexpected), .ev_post_refused(ev_post_refused),
        .ev_ecc_corrected(ev_ecc_corrected), .ev_ecc_double(ev_ecc_double), .ev_compact_row(ev_compact_row),
        .ev_crc_error(ev_crc_error), .ev_discard_full(ev_discard_full), .ev_frame_abort(ev_frame_abort),
        .ev_nak_sent(ev_nak_sent), .ev_nak_received(ev_nak_received), .ev_replay(ev_replay),
        .ev_retrain(ev_retrain), .ev_duplicate(ev_duplicate), .ev_seq_gap(ev_seq_gap),
        .ev_payload_write(ev_payload_write), .ev_payload_read(ev_payload_read),
        .ev_payload_lost(ev_payload_lost), .ev_sdram_reissue(ev_sdram_reissue),
        .link_up(link_up),
        .tokens_in_use_0(tokens_in_use_0), .tokens_in_use_1(tokens_in_use_1),
        .tokens_in_use_2(tokens_in_use_2), .tokens_in_use_3(tokens_in_use_3),
        .rendezvous_state(rendezvous_state),
        .prq_count(prq_count), .umq_count(umq_count),
        .prq_free_rows(prq_free_rows), .umq_free_rows(umq_free_rows),
        .pb_blocks_in_use(blocks_in_use),
        .err_valid({2'b00, link_err_valid, payload_err_valid, slice_err_valid}),
        .err_code({16'd0, link_err_code, payload_err_code, slice_err_code}),
        .err_info({64'd0, link_err_info, payload_err_info, slice_err_info}),
        .high_watermark(high_watermark), .low_watermark(low_watermark), .replay_timeout(replay_timeout),
        .scrub_enable(scrub_enable), .scrub_interval(scrub_interval),
        .ecc_inject_valid(ecc_inject_valid), .ecc_inject_store(ecc_inject_store),
        .ecc_inject_bit(ecc_inject_bit), .ecc_inject_sticky(ecc_inject_sticky));

    control ctrl (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .chip_rst(chip_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .alert_n(alert_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
        .pll_core_lock(core_pll_lock), .pll_sdram_lock(sdram_pll_lock), .pll_tx_lock(tx_pll_lock),
        .link_up(link_up), .rx_rst(rx_rst), .tx_rst(tx_rst), .sdram_rst(sdram_rst), .core_rst(core_rst),
        .log_pending(log_pending), .log_overflow(log_overflow),
        .soft_reset_req(soft_reset_req),
        .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr), .creg_wdata(creg_wdata),
        .creg_ack(creg_ack), .creg_rdata(creg_rdata), .creg_ready(creg_ready));

endmodule
