`include "tm_defs.vh"

module link_inbound (
    input  wire        clk,
    input  wire        rst,

    input  wire        run,
    input  wire        abort,
    input  wire        restart,

    input  wire        rxf_valid,
    output wire        rxf_ready,
    input  wire [63:0] rxf_data,
    input  wire        rxf_last,
    input  wire        rxf_half,

    output reg         msg_valid,
    input  wire        msg_ready,
    output reg  [63:0] msg_data,
    output reg         msg_frame_last,
    output reg         msg_end,

    output reg  [11:0] expected,
    output wire        rx_idle,
    output reg         gap_found,
    output reg         ev_duplicate,
    output reg         ev_seq_gap,
    output reg         err_malformed
);

    localparam [3:0] MAX_BODY_BEATS = 4'd12;

    // staging buffer, two frames of up to 12 body beats
    reg [63:0] stage_mem [0:31];
    reg [1:0]  slot_full;
    reg [3:0]  slot_beats [0:1];
    reg [1:0]  slot_end;
    reg        wr_slot;
    reg        rd_slot;
    reg [3:0]  rd_beat;

    // frame being read from the FIFO
    reg [3:0]  rx_beat;
    reg        rx_accept;
    reg        rx_is_end;
    reg [31:0] rx_high;

    wire [3:0]  rx_type  = rxf_data[31:28];
    wire [11:0] rx_seq   = rxf_data[27:16];
    wire        rx_msg   = (rx_type == `FT_MSG_PART) || (rx_type == `FT_MSG_END);
    wire [11:0] rx_ahead = rx_seq - expected;
    wire        rx_newer = rx_ahead < 12'd2048;
    wire        at_head  = (rx_beat == 4'd0);
    wire        wants_slot = at_head && run && rx_msg && (rx_seq == expected);

    // an in-order frame waits at its first beat until a staging slot is free
    assign rxf_ready = !(rxf_valid && wants_slot && slot_full[wr_slot]);

    wire rx_fire = rxf_valid && rxf_ready;

    assign rx_idle = at_head && !rxf_valid;

    // delivery to the classifier
    wire       out_advance = !msg_valid || msg_ready;
    wire [3:0] rd_count    = slot_beats[rd_slot];
    wire       rd_last     = (rd_beat == rd_count - 4'd1);
    wire       deliver     = out_advance && slot_full[rd_slot];
    wire       rd_done     = deliver && rd_last;

    // a frame whose delivery has begun is finished on restart, every other
    // staged frame is dropped
    wire       keep_slot   = (rd_beat != 4'd0 || deliver) && !rd_done;
    wire       rd_slot_next = rd_done ? ~rd_slot : rd_slot;

    // a frame that ends outside RUN or on a restart is dropped, and expected
    // and the write slot must stay, or it is acknowledged but never staged
    wire commit = rx_fire && !at_head && rxf_last && rx_accept && rxf_half && !abort && !restart;

    always @(posedge clk)
        if (rx_fire && !at_head && rx_accept)
            stage_mem[{wr_slot, rx_beat - 4'd1}] <= {rxf_data[31:0], rx_high};

    // sequence check and commit
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_beat       <= 4'd0;
            rx_accept     <= 1'b0;
            rx_is_end     <= 1'b0;
            rx_high       <= 32'd0;
            expected      <= 12'd0;
            wr_slot       <= 1'b0;
            gap_found     <= 1'b0;
            ev_duplicate  <= 1'b0;
            ev_seq_gap    <= 1'b0;
            err_malformed <= 1'b0;
        end else begin
            gap_found     <= 1'b0;
            ev_duplicate  <= 1'b0;
            ev_seq_gap    <= 1'b0;
            err_malformed <= 1'b0;

            if (rx_fire) begin
                rx_high <= rxf_data[63:32];
                if (at_head) begin
                    rx_accept <= 1'b0;
                    rx_is_end <= (rx_type == `FT_MSG_END);
                    if (!run) begin
                        rx_accept <= 1'b0;
                    end else if (!rx_msg || rxf_last) begin
                        err_malformed <= 1'b1;
                    end else if (rx_seq == expected) begin
                        rx_accept <= 1'b1;
                    end else if (rx_newer) begin
                        gap_found  <= 1'b1;
                        ev_seq_gap <= 1'b1;
                    end else begin
                        ev_duplicate <= 1'b1;
                    end
                    if (!rxf_last)
                        rx_beat <= 4'd1;
                end else if (rxf_last) begin
                    rx_beat <= 4'd0;
                    if (rx_accept) begin
                        rx_accept <= 1'b0;
                        if (!rxf_half) begin
                            err_malformed <= 1'b1;
                        end else if (commit) begin
                            expected <= expected + 12'd1;
                            wr_slot  <= ~wr_slot;
                        end
                    end
                end else begin
                    if (rx_beat != 4'd15)
                        rx_beat <= rx_beat + 4'd1;
                    if (rx_accept && rx_beat == MAX_BODY_BEATS) begin
                        rx_accept     <= 1'b0;
                        err_malformed <= 1'b1;
                    end
                end
            end

            // the beat count is kept through an abort, so the rest of a
            // frame still in the FIFO is drained as part of that frame
            if (abort)
                rx_accept <= 1'b0;

            if (restart) begin
                expected  <= 12'd0;
                rx_accept <= 1'b0;
                wr_slot   <= keep_slot ? ~rd_slot : rd_slot_next;
            end
        end
    end

    always @(posedge clk)
        if (commit) begin
            slot_beats[wr_slot] <= rx_beat;
            slot_end[wr_slot]   <= rx_is_end;
        end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            msg_valid      <= 1'b0;
            msg_data       <= 64'd0;
            msg_frame_last <= 1'b0;
            msg_end        <= 1'b0;
            rd_slot        <= 1'b0;
            rd_beat        <= 4'd0;
            slot_full      <= 2'b00;
        end else begin
            if (out_advance)
                msg_valid <= deliver;
            if (deliver) begin
                msg_data       <= stage_mem[{rd_slot, rd_beat}];
                msg_frame_last <= rd_last;
                msg_end        <= rd_last && slot_end[rd_slot];
                if (rd_last) begin
                    rd_beat <= 4'd0;
                    rd_slot <= rd_slot_next;
                end else begin
                    rd_beat <= rd_beat + 4'd1;
                end
            end

            if (restart) begin
                if (keep_slot)
                    slot_full <= rd_slot ? 2'b10 : 2'b01;
                else
                    slot_full <= 2'b00;
            end else begin
                if (rd_done)
                    slot_full[rd_slot] <= 1'b0;
                if (commit)
                    slot_full[wr_slot] <= 1'b1;
            end
        end
    end

endmodule
