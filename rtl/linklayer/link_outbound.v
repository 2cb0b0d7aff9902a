`include "tm_defs.vh"

module link_outbound (
    input  wire        clk,
    input  wire        rst,

    input  wire        run,
    input  wire [11:0] rx_ack,
    input  wire [15:0] replay_timeout,

    input  wire        ob_valid,
    output wire        ob_ready,
    input  wire [63:0] ob_data,
    input  wire        ob_last,
    input  wire [3:0]  ob_type,
    input  wire [3:0]  ob_aux,

    output reg         txf_valid,
    input  wire        txf_ready,
    output reg  [63:0] txf_data,
    output reg         txf_last,
    output reg         txf_half,

    input  wire        ack_in,
    input  wire [11:0] ack_in_seq,
    input  wire        replay_request,
    input  wire        restart_request,
    output wire        restart_done,

    input  wire        link_request,
    input  wire [31:0] link_body,
    input  wire        nak_request,
    input  wire        sync_request,
    input  wire [31:0] sync_body,
    output wire        link_taken,
    output wire        nak_taken,
    output wire        sync_taken,

    output reg  [11:0] base_seq,
    output reg  [11:0] next_seq,
    output reg         ev_replay,
    output reg         replay_limit,
    output reg         err_ack,
    output reg         err_frame
);

    localparam [11:0] BUFFER_BEATS    = 12'd2048;
    localparam [11:0] MAX_FRAME_BEATS = 12'd9;
    localparam [11:0] MAX_FRAMES      = 12'd255;
    localparam [3:0]  MAX_BODY_BEATS  = 4'd8;
    localparam [3:0]  REPLAY_LIMIT    = 4'd8;

    // replay buffer, frames as they go to the transmitter (control word
    // first, last beat half), and per-frame start and length by sequence
    reg [63:0] replay_mem [0:2047];
    reg [11:0] start_table [0:255];
    reg [3:0]  length_table [0:255];

    reg [11:0] wr_addr;
    reg [11:0] wr_frame_start;
    reg [11:0] commit_addr;
    reg [11:0] base_addr;
    reg [11:0] send_addr;
    reg [11:0] send_seq;
    reg [11:0] rd_frame_start;
    reg        rd_in_frame;
    reg [3:0]  rd_beat;
    reg [3:0]  rd_length;
    reg [11:0] rd_seq;
    reg        replay_pending;
    reg        replay_rewound;
    reg [3:0]  replay_count;
    reg        restart_pending;

    // space: a frame being read stays protected even after it is acknowledged
    wire [11:0] base_distance  = wr_addr - base_addr;
    wire [11:0] frame_distance = wr_addr - rd_frame_start;
    wire [11:0] used_beats     = (rd_in_frame && frame_distance > base_distance) ? frame_distance : base_distance;
    wire [11:0] frames_held    = next_seq - base_seq;
    // registered a cycle early for timing, so it keeps one beat and one
    // frame in hand for the frame that may commit in between
    wire        room_next      = (used_beats <= BUFFER_BEATS - MAX_FRAME_BEATS - 12'd1)
                                 && (frames_held < MAX_FRAMES - 12'd1);
    reg         room;
    reg         payload_open;

    always @(posedge clk or posedge rst)
        if (rst)
            room <= 1'b0;
        else
            room <= room_next;

    // Transmit pipeline: stage a reads the replay buffer, stage m takes the
    // block RAM output into a plain register, stage b drives the
    // transmitter. A frame that finds everything idle skips a and m and is
    // written to the replay buffer and stage b at once (cut-through). Its
    // beats must come on consecutive cycles, as the completion builder sends
    // them, because a pause runs the transmitter dry and the frame is then
    // aborted on the wire and replayed.
    reg         a_valid, a_first, a_last, a_control;
    reg  [63:0] a_control_data;
    reg  [11:0] a_seq;
    reg  [63:0] mem_q;
    reg         m_valid, m_first, m_last, m_control;
    reg  [63:0] m_data, m_control_data;
    reg  [11:0] m_seq;
    reg         through;

    wire b_advance = !txf_valid || txf_ready;
    wire m_advance = !m_valid || b_advance;
    wire a_advance = !a_valid || m_advance;

    wire [11:0] send_offset = send_seq - base_seq;
    wire        send_stale  = send_offset > frames_held;

    // writer
    localparam [1:0] W_IDLE = 2'd0, W_BODY = 2'd1, W_TAIL = 2'd2, W_SKIP = 2'd3;

    reg [1:0]  wstate;
    reg [31:0] wr_hold;
    reg [3:0]  wr_beats;
    reg        skip_rest;

    wire type_ok  = (ob_type == `FT_CMPL) || (ob_type == `FT_PAYLOAD);
    wire is_cmpl  = ob_type == `FT_CMPL;

    // A PAYLOAD frame starts only once every committed frame is being read
    // or sent, so a CMPL never queues behind more than the one on its way.
    // The test is registered for timing; a cycle late it only moves a
    // PAYLOAD by a cycle against a CMPL, never out of sequence.
    wire start_open = room && !restart_pending && (is_cmpl || payload_open || !type_ok);

    // For timing, send_seq == next_seq comes from a register. In the cycle
    // after either number moved it is not trusted: the line counts as busy
    // and a frame waits.
    reg  seq_equal, seq_moved;
    wire line_settling = run && seq_equal && !seq_moved && !rd_in_frame && !replay_pending;
    wire line_busy     = a_valid || m_valid || nak_request || sync_request || link_request;
    wire line_idle     = line_settling && !line_busy;
    wire through_start = wstate == W_IDLE && type_ok && line_idle && b_advance;

    // With every committed frame sent, a frame waits for the last beats in
    // the pipeline, a control frame or a full outbound FIFO to go, because
    // these take a few cycles and storing the frame would cost its length.
    wire through_hold  = type_ok && (seq_moved || (line_settling && (line_busy || !b_advance)));

    assign ob_ready = (wstate == W_IDLE && start_open && !through_hold)
                      || (wstate == W_BODY && (!through || b_advance)) || wstate == W_SKIP;
    wire ob_fire   = ob_valid && ob_ready;

    reg         mem_we;
    reg  [63:0] mem_wdata;

    always @(*) begin
        mem_we    = 1'b0;
        mem_wdata = {ob_data[31:0], wr_hold};
        case (wstate)
            W_IDLE: begin
                mem_we    = ob_fire && type_ok;
                mem_wdata = {ob_data[31:0], ob_type, 12'd0, 12'd0, ob_aux};
            end
            W_BODY:
                mem_we = ob_fire && wr_beats < MAX_BODY_BEATS;
            W_TAIL: begin
                mem_we    = 1'b1;
                mem_wdata = {32'd0, wr_hold};
            end
            default: ;
        endcase
    end

    always @(posedge clk)
        if (mem_we)
            replay_mem[wr_addr[10:0]] <= mem_wdata;

    wire commit = wstate == W_TAIL && (!through || b_advance);

    // closed for the cycle after a commit, which the registered test misses
    always @(posedge clk or posedge rst)
        if (rst)
            payload_open <= 1'b0;
        else
            payload_open <= !commit && (send_seq == next_seq || (rd_in_frame && rd_seq + 12'd1 == next_seq));

    // beats of a cut-through frame, to stage b as they are written
    wire        through_first = ob_fire && through_start;
    wire        through_beat  = through_first || (through && mem_we && (wstate != W_TAIL || commit));
    wire [63:0] through_data  = through_first ? {ob_data[31:0], ob_type, next_seq, rx_ack, ob_aux} : mem_wdata;

    always @(posedge clk)
        if (commit) begin
            start_table[next_seq[7:0]]  <= wr_frame_start;
            length_table[next_seq[7:0]] <= wr_beats + 4'd1;
        end

    // Acknowledgements are taken, measured against base_seq and then
    // applied, one step a cycle. A measure waits while the one before it
    // is applied, because it would see the old base_seq, and a newer
    // acknowledgement arriving meanwhile replaces the one waiting.
    reg         ack_pending;
    reg  [11:0] ack_next;
    reg         check_valid;
    reg  [11:0] check_next;
    reg  [11:0] check_advance;
    reg         check_moving;
    reg  [11:0] check_held;
    reg  [11:0] check_base_addr;

    wire        measure      = ack_pending && !check_valid;
    wire [11:0] ack_start    = start_table[ack_next[7:0]];
    wire        ack_in_range = check_advance <= check_held;
    wire        ack_moves    = check_valid && ack_in_range && check_moving;

    always @(posedge clk)
        if (measure) begin
            check_next      <= ack_next;
            check_advance   <= ack_next - base_seq;
            check_moving    <= ack_next != base_seq;
            check_held      <= frames_held;
            check_base_addr <= (ack_next == next_seq) ? commit_addr : ack_start;
        end

    // reader, held while a cut-through frame owns stage b; in the cycle it
    // starts, line_idle already leaves the reader nothing to load
    wire        reader_free = !through;
    wire        can_send    = run && send_seq != next_seq && !restart_pending;
    wire        mem_read    = a_advance && rd_in_frame;
    wire        rd_end      = rd_beat == rd_length - 4'd1;

    // control frames are taken in the cycle they are loaded, so the request
    // is cleared at the same edge and never sends a second frame
    wire        control_slot = a_advance && !rd_in_frame && reader_free;
    assign nak_taken  = control_slot && nak_request;
    assign sync_taken = control_slot && !nak_request && sync_request;
    assign link_taken = control_slot && !nak_request && !sync_request && link_request;

    always @(posedge clk)
        if (mem_read)
            mem_q <= replay_mem[send_addr[10:0]];

    // every step of send_seq or next_seq, for line_idle above
    wire seq_step = commit || restart_done
                    || (a_advance && reader_free && (rd_in_frame ? rd_end : (replay_pending || send_stale)));

    always @(posedge clk or posedge rst)
        if (rst) begin
            seq_equal <= 1'b1;
            seq_moved <= 1'b0;
        end else begin
            seq_equal <= send_seq == next_seq;
            seq_moved <= seq_step;
        end

    wire [63:0] first_beat = {m_data[63:28], m_seq, rx_ack, m_data[3:0]};

    // replay timer
    reg [15:0] timer;
    wire       timer_run  = run && base_seq != next_seq && !replay_pending && !restart_pending;
    wire       timer_fire = timer_run && timer >= replay_timeout;

    assign restart_done = restart_pending && wstate == W_IDLE && !rd_in_frame;

    // A replay counts when the reader starts the oldest unacknowledged frame
    // again, so one that finds every frame acknowledged does not count. A
    // ninth without an advance of the acknowledgement is not started. The
    // link retrains instead, once no acknowledgement is on its way in and
    // the eighth has been handed to the transmitter.
    wire ninth_replay = replay_rewound && replay_count == REPLAY_LIMIT;
    wire ninth_ready  = !ack_pending && !check_valid && !a_valid && !m_valid && !txf_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            wstate          <= W_IDLE;
            wr_hold         <= 32'd0;
            wr_beats        <= 4'd0;
            skip_rest       <= 1'b0;
            through         <= 1'b0;
            wr_addr         <= 12'd0;
            wr_frame_start  <= 12'd0;
            commit_addr     <= 12'd0;
            base_addr       <= 12'd0;
            base_seq        <= 12'd0;
            next_seq        <= 12'd0;
            send_addr       <= 12'd0;
            send_seq        <= 12'd0;
            rd_frame_start  <= 12'd0;
            rd_in_frame     <= 1'b0;
            rd_beat         <= 4'd0;
            rd_length       <= 4'd0;
            rd_seq          <= 12'd0;
            replay_pending  <= 1'b0;
            replay_rewound  <= 1'b0;
            replay_count    <= 4'd0;
            replay_limit    <= 1'b0;
            restart_pending <= 1'b0;
            ack_pending     <= 1'b0;
            ack_next        <= 12'd0;
            check_valid     <= 1'b0;
            a_valid         <= 1'b0;
            a_first         <= 1'b0;
            a_last          <= 1'b0;
            a_control       <= 1'b0;
            a_control_data  <= 64'd0;
            a_seq           <= 12'd0;
            m_valid         <= 1'b0;
            m_first         <= 1'b0;
            m_last          <= 1'b0;
            m_control       <= 1'b0;
            m_data          <= 64'd0;
            m_control_data  <= 64'd0;
            m_seq           <= 12'd0;
            txf_valid       <= 1'b0;
            txf_data        <= 64'd0;
            txf_last        <= 1'b0;
            txf_half        <= 1'b0;
            timer           <= 16'd0;
            ev_replay       <= 1'b0;
            err_ack         <= 1'b0;
            err_frame       <= 1'b0;
        end else begin
            ev_replay    <= 1'b0;
            replay_limit <= 1'b0;
            err_ack      <= 1'b0;
            err_frame    <= 1'b0;

            // writer
            case (wstate)
                W_IDLE:
                    if (ob_fire) begin
                        wr_hold        <= ob_data[63:32];
                        wr_beats       <= 4'd1;
                        wr_frame_start <= wr_addr;
                        skip_rest      <= 1'b0;
                        through        <= through_start;
                        if (!type_ok) begin
                            err_frame <= 1'b1;
                            if (!ob_last)
                                wstate <= W_SKIP;
                        end else begin
                            wr_addr <= wr_addr + 12'd1;
                            wstate  <= ob_last ? W_TAIL : W_BODY;
                        end
                    end
                W_BODY:
                    if (ob_fire) begin
                        if (wr_beats == MAX_BODY_BEATS && through) begin
                            // already on its way, so it is cut at the limit
                            err_frame <= 1'b1;
                            skip_rest <= !ob_last;
                            wstate    <= W_TAIL;
                        end else if (wr_beats == MAX_BODY_BEATS) begin
                            err_frame <= 1'b1;
                            wr_addr   <= wr_frame_start;
                            wstate    <= ob_last ? W_IDLE : W_SKIP;
                        end else begin
                            wr_hold  <= ob_data[63:32];
                            wr_beats <= wr_beats + 4'd1;
                            wr_addr  <= wr_addr + 12'd1;
                            if (ob_last)
                                wstate <= W_TAIL;
                        end
                    end
                W_TAIL:
                    if (commit) begin
                        wr_addr     <= wr_addr + 12'd1;
                        commit_addr <= wr_addr + 12'd1;
                        next_seq    <= next_seq + 12'd1;
                        through     <= 1'b0;
                        wstate      <= skip_rest ? W_SKIP : W_IDLE;
                        // a cut-through frame has been sent, the reader skips it
                        if (through) begin
                            send_seq  <= next_seq + 12'd1;
                            send_addr <= wr_addr + 12'd1;
                        end
                    end
                default:
                    if (ob_fire && ob_last)
                        wstate <= W_IDLE;
            endcase

            // acknowledgement
            check_valid <= measure;
            if (ack_in) begin
                ack_pending <= 1'b1;
                ack_next    <= ack_in_seq + 12'd1;
            end else if (measure) begin
                ack_pending <= 1'b0;
            end
            if (check_valid && !ack_in_range)
                err_ack <= 1'b1;
            if (ack_moves) begin
                base_seq  <= check_next;
                base_addr <= check_base_addr;
            end

            // replay timer
            if (!timer_run || ack_moves || timer_fire)
                timer <= 16'd0;
            else
                timer <= timer + 16'd1;

            if (replay_request || timer_fire) begin
                replay_pending <= 1'b1;
                ev_replay      <= timer_fire || replay_request;
            end

            // transmit pipeline; a cut-through beat is only written while
            // stage b advances, so b_advance alone enables the register
            if (b_advance) begin
                if (through_beat) begin
                    txf_valid <= 1'b1;
                    txf_last  <= wstate == W_TAIL;
                    txf_half  <= wstate == W_TAIL;
                    txf_data  <= through_data;
                end else begin
                    txf_valid <= m_valid;
                    txf_last  <= m_last;
                    txf_half  <= m_last && !m_control;
                    txf_data  <= m_control ? m_control_data : m_first ? first_beat : m_data;
                end
            end

            if (m_advance) begin
                m_valid        <= a_valid;
                m_first        <= a_first;
                m_last         <= a_last;
                m_control      <= a_control;
                m_seq          <= a_seq;
                m_data         <= mem_q;
                m_control_data <= a_control_data;
            end

            if (a_advance) begin
                a_valid   <= 1'b0;
                a_control <= 1'b0;
                if (!reader_free) begin
                    // stage b belongs to the cut-through frame
                end else if (rd_in_frame) begin
                    a_valid   <= 1'b1;
                    a_first   <= rd_beat == 4'd0;
                    a_last    <= rd_end;
                    a_seq     <= rd_seq;
                    send_addr <= send_addr + 12'd1;
                    rd_beat   <= rd_beat + 4'd1;
                    if (rd_end) begin
                        rd_in_frame <= 1'b0;
                        send_seq    <= send_seq + 12'd1;
                    end
                end else if (nak_request) begin
                    a_valid        <= 1'b1;
                    a_control      <= 1'b1;
                    a_last         <= 1'b1;
                    a_control_data <= {32'd0, `FT_NAK, 12'd0, rx_ack, 4'd0};
                end else if (sync_request) begin
                    a_valid        <= 1'b1;
                    a_control      <= 1'b1;
                    a_last         <= 1'b1;
                    a_control_data <= {sync_body, `FT_SYNC, 12'd0, rx_ack, 4'd0};
                end else if (link_request) begin
                    a_valid        <= 1'b1;
                    a_control      <= 1'b1;
                    a_last         <= 1'b1;
                    a_control_data <= {link_body, `FT_LINK, 12'd0, rx_ack, 4'd0};
                end else if (replay_pending || send_stale) begin
                    send_seq       <= base_seq;
                    send_addr      <= base_addr;
                    replay_pending <= 1'b0;
                    replay_rewound <= (replay_pending || replay_rewound) && base_seq != next_seq;
                end else if (can_send && ninth_replay) begin
                    replay_limit   <= ninth_ready;
                end else if (can_send) begin
                    if (replay_rewound)
                        replay_count <= replay_count + 4'd1;
                    replay_rewound <= 1'b0;
                    rd_in_frame    <= 1'b1;
                    rd_beat        <= 4'd0;
                    rd_length      <= length_table[send_seq[7:0]];
                    rd_seq         <= send_seq;
                    rd_frame_start <= send_addr;
                end
            end

            // replay count, cleared on progress and outside RUN
            if (ack_moves || !run || restart_done)
                replay_count <= 4'd0;
            if (!run)
                replay_rewound <= 1'b0;

            // partner state lost: every held frame is dropped and numbering
            // restarts, once the writer and the reader are between frames
            if (restart_request)
                restart_pending <= 1'b1;
            if (restart_done) begin
                restart_pending <= 1'b0;
                replay_pending  <= 1'b0;
                replay_rewound  <= 1'b0;
                base_seq        <= 12'd0;
                next_seq        <= 12'd0;
                send_seq        <= 12'd0;
                base_addr       <= wr_addr;
                send_addr       <= wr_addr;
                commit_addr     <= wr_addr;
                ack_pending     <= 1'b0;
                check_valid     <= 1'b0;
            end
        end
    end

endmodule
