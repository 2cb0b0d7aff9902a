`include "tm_defs.vh"

module link_layer (
    input  wire        clk,
    input  wire        rst,

    input  wire        rxf_valid,
    output wire        rxf_ready,
    input  wire [63:0] rxf_data,
    input  wire        rxf_last,
    input  wire        rxf_half,
    input  wire        rxf_credit_free,
    input  wire        ack_valid,
    input  wire [11:0] ack_seq,
    input  wire        nak_valid,
    input  wire        sync_valid,
    input  wire [31:0] sync_word,
    input  wire        rx_link_up,
    input  wire        rx_locked,
    output wire        rx_retrain,
    input  wire        rx_bad_frame,

    output wire        txf_valid,
    input  wire        txf_ready,
    output wire [63:0] txf_data,
    output wire        txf_last,
    output wire        txf_half,
    output wire        tx_train,
    output wire        tx_rx_locked,
    input  wire        tx_retrain,

    output wire        msg_valid,
    input  wire        msg_ready,
    output wire [63:0] msg_data,
    output wire        msg_frame_last,
    output wire        msg_end,

    input  wire        ob_valid,
    output wire        ob_ready,
    input  wire [63:0] ob_data,
    input  wire        ob_last,
    input  wire [3:0]  ob_type,
    input  wire [3:0]  ob_aux,

    input  wire        cmp_sent_valid,
    input  wire [1:0]  cmp_sent_slice,
    input  wire        cmp_sent_arrival,
    input  wire        arr_delivered_valid,
    input  wire [1:0]  arr_delivered_slice,

    input  wire [10:0] high_watermark,
    input  wire [10:0] low_watermark,
    input  wire [15:0] replay_timeout,

    output wire        link_up,
    output wire [10:0] tokens_in_use_0,
    output wire [10:0] tokens_in_use_1,
    output wire [10:0] tokens_in_use_2,
    output wire [10:0] tokens_in_use_3,
    output reg  [3:0]  rendezvous_state,
    output reg         ev_nak_sent,
    output reg         ev_nak_received,
    output wire        ev_replay,
    output reg         ev_retrain,
    output wire        ev_duplicate,
    output wire        ev_seq_gap,
    output reg         err_valid,
    output reg  [7:0]  err_code,
    output reg  [31:0] err_info
);

    // window: inbound FIFO of 1,024 beats over frames of at most 13 beats
    localparam [11:0] WINDOW         = 12'd78;
    localparam [11:0] CREDIT_STEP    = 12'd19;
    localparam [7:0]  LINK_PERIOD    = 8'd255;
    localparam [5:0]  SYNC_PERIOD    = 6'd63;
    localparam [8:0]  NAK_HOLDOFF    = 9'd511;
    localparam [6:0]  TRAIN_TAIL     = 7'd127;
    localparam [3:0]  RETRAIN_HOLD   = 4'd15;

    localparam [7:0] ERR_ACK_RANGE    = 8'h20;
    localparam [7:0] ERR_SYNC_RANGE   = 8'h21;
    localparam [7:0] ERR_RX_FRAME     = 8'h22;
    localparam [7:0] ERR_OB_FRAME     = 8'h23;
    localparam [7:0] ERR_PARTNER_LOST = 8'h24;

    localparam [1:0] P_TRAIN = 2'd0, P_SYNC = 2'd1, P_RUN = 2'd2;

    reg  [1:0]  phase;
    reg         state_lost;
    reg         retrain_hold;
    reg  [3:0]  hold_count;
    reg  [6:0]  tail_count;
    reg         have_partner;
    reg         partner_seen;
    reg  [11:0] partner_expect;
    reg         restarting;

    // frame credits are computed from sequence numbers, not FIFO space
    wire        unused_credit_free = rxf_credit_free;

    wire        run = (phase == P_RUN);
    wire [11:0] expected;
    wire [11:0] rx_ack = expected - 12'd1;
    wire [11:0] base_seq, next_seq;
    wire        restart_done;
    wire        rx_idle;
    wire        replay_limit;

    assign link_up      = run;
    assign tx_train     = (phase == P_TRAIN);
    assign tx_rx_locked = rx_locked;
    assign rx_retrain   = retrain_hold;

    // SYNC body: next expected, state lost, seen, running
    wire        sync_lost    = sync_word[12];
    wire        sync_seen    = sync_word[13];
    wire        sync_running = sync_word[14];
    wire [11:0] sync_expect  = sync_word[11:0];
    wire [16:0] unused_sync_reserved = sync_word[31:15];

    wire link_lost   = !rx_link_up || tx_retrain;
    wire sync_in     = sync_valid && phase == P_SYNC;

    // a partner's state loss is taken only with the FIFO drained, so no
    // frame of the old numbering can follow; the SYNC repeats until then
    wire lost_now    = sync_in && sync_lost && !have_partner && !restarting;
    wire lost_take   = lost_now && rx_idle;
    wire resume      = phase == P_SYNC && have_partner && partner_seen && !restarting;

    wire [11:0] resume_offset = partner_expect - base_seq;
    wire        resume_ok     = resume_offset <= (next_seq - base_seq);

    // phase
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            phase          <= P_TRAIN;
            state_lost     <= 1'b1;
            retrain_hold   <= 1'b1;
            hold_count     <= 4'd0;
            tail_count     <= 7'd0;
            have_partner   <= 1'b0;
            partner_seen   <= 1'b0;
            partner_expect <= 12'd0;
            restarting     <= 1'b0;
            ev_retrain     <= 1'b0;
        end else begin
            ev_retrain <= 1'b0;
            case (phase)
                P_TRAIN: begin
                    if (retrain_hold) begin
                        tail_count <= 7'd0;
                        if (rx_link_up)
                            hold_count <= 4'd0;
                        else if (hold_count != RETRAIN_HOLD)
                            hold_count <= hold_count + 4'd1;
                        else
                            retrain_hold <= 1'b0;
                    end else if (!rx_link_up) begin
                        tail_count <= 7'd0;
                    end else if (tail_count != TRAIN_TAIL) begin
                        tail_count <= tail_count + 7'd1;
                    end else begin
                        phase        <= P_SYNC;
                        have_partner <= 1'b0;
                        partner_seen <= 1'b0;
                    end
                end
                P_SYNC: begin
                    if (sync_in && !lost_now) begin
                        partner_expect <= sync_expect;
                        partner_seen   <= sync_seen;
                        if (!restarting)
                            have_partner <= 1'b1;
                    end
                    if (lost_take) begin
                        partner_expect <= sync_expect;
                        partner_seen   <= sync_seen;
                        restarting     <= 1'b1;
                    end
                    if (restart_done) begin
                        restarting   <= 1'b0;
                        have_partner <= 1'b1;
                    end
                    if (resume) begin
                        phase      <= P_RUN;
                        state_lost <= 1'b0;
                    end
                end
                default: ;
            endcase
            if (phase != P_TRAIN && (link_lost || replay_limit)) begin
                phase        <= P_TRAIN;
                retrain_hold <= 1'b1;
                hold_count   <= 4'd0;
                have_partner <= 1'b0;
                partner_seen <= 1'b0;
                ev_retrain   <= 1'b1;
            end
        end
    end

    // restart after a partner's state loss, held until both paths are idle
    reg restart_pulse;
    always @(posedge clk or posedge rst)
        if (rst)
            restart_pulse <= 1'b0;
        else
            restart_pulse <= lost_take;

    // inbound
    wire gap_found, err_rx_frame;

    link_inbound inbound (
        .clk(clk), .rst(rst),
        .run(run), .abort(!run), .restart(restart_pulse),
        .rxf_valid(rxf_valid), .rxf_ready(rxf_ready), .rxf_data(rxf_data),
        .rxf_last(rxf_last), .rxf_half(rxf_half),
        .msg_valid(msg_valid), .msg_ready(msg_ready), .msg_data(msg_data),
        .msg_frame_last(msg_frame_last), .msg_end(msg_end),
        .expected(expected), .rx_idle(rx_idle), .gap_found(gap_found),
        .ev_duplicate(ev_duplicate), .ev_seq_gap(ev_seq_gap), .err_malformed(err_rx_frame));

    // an in-order frame waits in the FIFO for a staging slot, so its
    // acknowledgement waits only for the classifier; LINK frames report it
    // and the ASIC holds its replay timer meanwhile
    reg inbound_held;
    always @(posedge clk or posedge rst)
        if (rst)
            inbound_held <= 1'b0;
        else
            inbound_held <= run && rxf_valid && !rxf_ready;

    // control frames
    reg         link_request, nak_request, sync_request;
    reg         nak_sent;
    reg  [8:0]  nak_timer;
    reg  [11:0] nak_expected;
    reg  [7:0]  link_timer;
    reg  [5:0]  sync_timer;
    reg  [11:0] credit_base;
    reg  [3:0]  rendezvous_sent;
    wire        link_taken, nak_taken, sync_taken;

    // The limit sent is kept as the expected number it was made from, so
    // the quarter-window test is one subtraction from expected.
    localparam [11:0] LIMIT_AHEAD = WINDOW - 12'd1;
    localparam [11:0] NONE_SENT   = 12'd0 - LIMIT_AHEAD;

    wire [11:0] credit_limit = expected + LIMIT_AHEAD;
    wire [31:0] link_body    = {11'd0, inbound_held, rendezvous_state, 4'd0, credit_limit};
    wire [31:0] sync_body    = {17'd0, run, have_partner && !restarting, state_lost, expected};

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            link_request    <= 1'b0;
            nak_request     <= 1'b0;
            sync_request    <= 1'b0;
            nak_sent        <= 1'b0;
            nak_timer       <= 9'd0;
            nak_expected    <= 12'd0;
            link_timer      <= 8'd0;
            sync_timer      <= 6'd0;
            credit_base     <= NONE_SENT;
            rendezvous_sent <= 4'd0;
            ev_nak_sent     <= 1'b0;
            ev_nak_received <= 1'b0;
        end else begin
            ev_nak_sent     <= nak_taken;
            ev_nak_received <= run && nak_valid;

            // LINK: periodic, on a quarter window of credit, on a change of
            // the rendezvous state and on entering RUN
            link_timer <= link_timer + 8'd1;
            if (run && (link_timer == LINK_PERIOD || expected - credit_base >= CREDIT_STEP
                        || rendezvous_state != rendezvous_sent || resume))
                link_request <= 1'b1;
            if (resume)
                link_request <= 1'b1;
            if (link_taken) begin
                link_request    <= 1'b0;
                link_timer      <= 8'd0;
                credit_base     <= expected;
                rendezvous_sent <= rendezvous_state;
            end

            // NAK on a gap or a bad frame at the receiver, once for each
            // expected number, again only after the hold-off. The number
            // and the hold-off are taken when the NAK is loaded, because
            // expected can advance while the request waits and the NAK
            // carries the newer one.
            if (nak_timer != NAK_HOLDOFF)
                nak_timer <= nak_timer + 9'd1;
            if (expected != nak_expected)
                nak_sent <= 1'b0;
            if ((gap_found || rx_bad_frame) && run
                && (!nak_sent || nak_timer == NAK_HOLDOFF || expected != nak_expected))
                nak_request <= 1'b1;
            if (nak_taken) begin
                nak_request  <= 1'b0;
                nak_sent     <= 1'b1;
                nak_timer    <= 9'd0;
                nak_expected <= expected;
            end

            // SYNC: repeated while in SYNC; in RUN only a partner still in
            // its exchange is answered, or two running ends keep a SYNC going
            if (phase == P_SYNC) begin
                sync_timer <= sync_timer + 6'd1;
                if (sync_timer == SYNC_PERIOD && !restarting)
                    sync_request <= 1'b1;
            end else begin
                sync_timer <= 6'd0;
            end
            if (sync_taken)
                sync_request <= 1'b0;
            if (run && sync_valid && !sync_running)
                sync_request <= 1'b1;

            if (phase == P_TRAIN) begin
                link_request <= 1'b0;
                nak_request  <= 1'b0;
                sync_request <= 1'b0;
                nak_sent     <= 1'b0;
            end
            if (restart_pulse) begin
                credit_base <= NONE_SENT;
                nak_sent    <= 1'b0;
                nak_request <= 1'b0;
            end
        end
    end

    // outbound
    wire        ack_in     = (run && ack_valid) || (resume && resume_ok);
    wire [11:0] ack_in_seq = resume ? partner_expect - 12'd1 : ack_seq;
    wire        err_ack, err_ob_frame;

    link_outbound outbound (
        .clk(clk), .rst(rst),
        .run(run), .rx_ack(rx_ack), .replay_timeout(replay_timeout),
        .ob_valid(ob_valid), .ob_ready(ob_ready), .ob_data(ob_data), .ob_last(ob_last),
        .ob_type(ob_type), .ob_aux(ob_aux),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .ack_in(ack_in), .ack_in_seq(ack_in_seq),
        .replay_request((run && nak_valid) || resume),
        .restart_request(restart_pulse), .restart_done(restart_done),
        .link_request(link_request && run), .link_body(link_body),
        .nak_request(nak_request && run),
        .sync_request(sync_request && phase != P_TRAIN), .sync_body(sync_body),
        .link_taken(link_taken), .nak_taken(nak_taken), .sync_taken(sync_taken),
        .base_seq(base_seq), .next_seq(next_seq),
        .ev_replay(ev_replay), .replay_limit(replay_limit),
        .err_ack(err_ack), .err_frame(err_ob_frame));

    // arrival tokens and rendezvous state per slice
    reg [10:0] tokens [0:3];
    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < 4; i = i + 1)
                tokens[i] <= 11'd0;
            rendezvous_state <= 4'd0;
        end else begin
            for (i = 0; i < 4; i = i + 1) begin
                if (restart_pulse) begin
                    tokens[i] <= 11'd0;
                end else begin
                    case ({arr_delivered_valid && arr_delivered_slice == i[1:0],
                           cmp_sent_valid && cmp_sent_arrival && cmp_sent_slice == i[1:0]})
                        2'b10: tokens[i] <= tokens[i] + 11'd1;
                        2'b01: if (tokens[i] != 11'd0) tokens[i] <= tokens[i] - 11'd1;
                        default: ;
                    endcase
                end
                if (restart_pulse)
                    rendezvous_state[i] <= 1'b0;
                else if (tokens[i] > high_watermark)
                    rendezvous_state[i] <= 1'b1;
                else if (tokens[i] < low_watermark)
                    rendezvous_state[i] <= 1'b0;
            end
        end
    end

    assign tokens_in_use_0 = tokens[0];
    assign tokens_in_use_1 = tokens[1];
    assign tokens_in_use_2 = tokens[2];
    assign tokens_in_use_3 = tokens[3];

    // error log, one entry per cycle; simultaneous errors keep the first
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            err_valid <= 1'b0;
            err_code  <= 8'd0;
            err_info  <= 32'd0;
        end else begin
            err_valid <= 1'b1;
            if (err_ack) begin
                err_code <= ERR_ACK_RANGE;
                err_info <= {base_seq, 8'd0, next_seq};
            end else if (resume && !resume_ok) begin
                err_code <= ERR_SYNC_RANGE;
                err_info <= {base_seq, 8'd0, partner_expect};
            end else if (err_rx_frame) begin
                err_code <= ERR_RX_FRAME;
                err_info <= {20'd0, expected};
            end else if (err_ob_frame) begin
                err_code <= ERR_OB_FRAME;
                err_info <= {28'd0, ob_type};
            end else if (lost_take) begin
                err_code <= ERR_PARTNER_LOST;
                err_info <= {20'd0, sync_expect};
            end else begin
                err_valid <= 1'b0;
            end
        end
    end

endmodule
