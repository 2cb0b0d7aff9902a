`include "tm_defs.vh"

module link_rx_train #(
    parameter LANES = 9,
    parameter SETTLE = 8,
    parameter WINDOW = 32,
    parameter MIN_EYE = 16,
    parameter MAX_SPAN = 12,
    parameter VERIFY_BLOCKS = 4,
    parameter PARTNER_BLOCKS = 16
) (
    input  wire                 clk,
    input  wire                 rst,

    input  wire [LANES*4-1:0]   raw,
    input  wire [31:0]          word,
    input  wire [3:0]           code,
    input  wire                 fault,

    output reg                  dly_loadn,
    output reg                  dly_direction,
    output reg  [LANES-1:0]     dly_move,
    output reg  [LANES*4-1:0]   shift,

    output reg                  locked,
    output reg                  up,
    output reg                  lost,
    output reg  [2:0]           beat
);

    localparam REF = LANES - 1;
    localparam integer MARK_COUNT = WINDOW / 8;
    localparam [2:0] MARKS = MARK_COUNT[2:0];

    localparam [3:0] S_LOAD     = 4'd0,
                     S_SETTLE   = 4'd1,
                     S_OBSERVE  = 4'd2,
                     S_EVAL     = 4'd3,
                     S_STEP     = 4'd4,
                     S_CENTRE   = 4'd5,
                     S_CMOVE    = 4'd6,
                     S_MEASURE  = 4'd7,
                     S_SPAN     = 4'd8,
                     S_SHIFT    = 4'd9,
                     S_VERIFY   = 4'd10,
                     S_LOCKED   = 4'd11,
                     S_UP       = 4'd12,
                     S_LOST     = 4'd13,
                     S_TARGET   = 4'd14;

    reg  [3:0]  state;
    reg  [7:0]  count;
    reg  [6:0]  tap;
    reg         sweeping;
    reg         obs_clear;
    reg         obs_enable;
    reg         sweep_update;
    reg         sweep_compare;
    reg  [3:0]  lane_index;
    reg  [5:0]  rel_max;
    reg  [5:0]  rel_min;
    reg  [5:0]  target_rel;
    reg  [5:0]  rel_pick;
    reg         pick_valid;
    reg         span_ok;

    wire [LANES-1:0]   clean;
    wire [LANES-1:0]   eye_ok;
    wire [LANES-1:0]   need_move;
    wire [LANES*5-1:0] offset;
    wire [LANES*6-1:0] rel;

    // block position for the mark detectors
    always @(posedge clk or posedge rst)
        if (rst)
            beat <= 3'd0;
        else
            beat <= beat + 3'd1;

    // per-lane eye search
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            reg  [3:0] hist1, hist2;
            reg  [3:0] mark;
            reg  [2:0] beat_q;
            reg  [2:0] slot;
            reg  [1:0] phase;
            reg  [2:0] hits;
            reg        bad;
            reg  [4:0] last_offset;
            reg        last_clean;
            reg  [7:0] run;
            reg  [7:0] best_len;
            reg  [6:0] best_end;

            // time order: hist2 oldest, then hist1, then the current nibble
            wire [11:0] stream = {raw[lane*4 +: 4], hist1, hist2};
            wire [3:0]  mark_at;
            genvar p;
            for (p = 0; p < 4; p = p + 1) begin : g_pos
                assign mark_at[p] = stream[p] & ~stream[p+1] & ~stream[p+2] &
                                    ~stream[p+3] & ~stream[p+4] & stream[p+5];
            end

            reg        hit;
            reg        multi;
            reg  [1:0] pos;

            assign clean[lane]  = !bad && hits == MARKS;
            assign offset[lane*5 +: 5] = {slot, phase};

            wire [7:0] run_next = (clean[lane] && last_clean && {slot, phase} == last_offset) ?
                                  ((run == 8'hFF) ? run : run + 8'd1) :
                                  (clean[lane] ? 8'd1 : 8'd0);
            wire [7:0] half_eye = (best_len - 8'd1) >> 1;
            reg  [7:0] run_next_q;
            reg        run_longer;
            reg  [6:0] target;
            reg        move_more;
            reg  [4:0] rel5;

            // These are registered because they only change between sweep
            // steps. The centring walks the shared tap down from 127, and a
            // lane moves while the tap is above its target. The run is taken
            // in the cycle after S_EVAL and compared in the cycle after that,
            // and nothing either reads changes in the cycle before, so both
            // registered copies are exact.
            always @(posedge clk) begin
                run_next_q <= run_next;
                run_longer <= run_next_q > best_len;
                target     <= best_end - half_eye[6:0];
                move_more  <= tap > target;
                rel5       <= {slot, phase} - offset[REF*5 +: 5];
            end

            assign eye_ok[lane]     = best_len >= MIN_EYE;
            assign need_move[lane]  = move_more;
            assign rel[lane*6 +: 6] = {rel5[4], rel5};

            // mark, then its position, then the compare: one step a cycle
            wire [1:0] pos_next = mark[1] ? 2'd1 : mark[2] ? 2'd2 : mark[3] ? 2'd3 : 2'd0;

            always @(posedge clk) begin
                hist1  <= raw[lane*4 +: 4];
                hist2  <= hist1;
                mark   <= mark_at;
                hit    <= |mark;
                multi  <= (mark != 4'b0001) && (mark != 4'b0010) &&
                          (mark != 4'b0100) && (mark != 4'b1000) && (|mark);
                pos    <= pos_next;
                beat_q <= beat - 3'd1;
            end

            // The place compares are taken a cycle ahead, against the slot
            // and phase that the window will hold, because they head the
            // enables of hits and bad. They are read only while hits is
            // not zero, so they need no reset.
            wire       first      = !obs_clear && obs_enable && hit && !multi && hits == 3'd0;
            wire [2:0] slot_next  = first ? beat_q : slot;
            wire [1:0] phase_next = first ? pos : phase;
            reg        at_slot;
            reg        at_phase;

            always @(posedge clk) begin
                at_slot  <= beat - 3'd1 == slot_next;
                at_phase <= pos_next == phase_next;
            end

            always @(posedge clk or posedge rst) begin
                if (rst) begin
                    slot        <= 3'd0;
                    phase       <= 2'd0;
                    hits        <= 3'd0;
                    bad         <= 1'b0;
                    last_offset <= 5'd0;
                    last_clean  <= 1'b0;
                    run         <= 8'd0;
                    best_len    <= 8'd0;
                    best_end    <= 7'd0;
                end else begin
                    // observation window: the mark must recur at one place
                    if (obs_clear) begin
                        hits <= 3'd0;
                        bad  <= 1'b0;
                    end else if (obs_enable) begin
                        if (hit) begin
                            if (multi)
                                bad <= 1'b1;
                            else if (hits == 3'd0) begin
                                slot  <= beat_q;
                                phase <= pos;
                                hits  <= 3'd1;
                            end else if (at_slot && at_phase && hits != 3'd7)
                                hits <= hits + 3'd1;
                            else
                                bad <= 1'b1;
                        end else if (hits != 3'd0 && at_slot)
                            bad <= 1'b1;
                    end

                    // longest run of clean taps with one bit offset
                    if (state == S_LOAD) begin
                        run        <= 8'd0;
                        best_len   <= 8'd0;
                        best_end   <= 7'd0;
                        last_clean <= 1'b0;
                    end else if (sweep_update) begin
                        run         <= run_next_q;
                        last_clean  <= clean[lane];
                        last_offset <= {slot, phase};
                    end else if (sweep_compare && run_longer) begin
                        best_len <= run;
                        best_end <= tap;
                    end

                end
            end
        end
    endgenerate

    // block checker on the aligned stream
    reg        block_sync;
    reg  [2:0] block_pos;
    reg        block_done;
    reg        block_locked;
    reg        block_error;
    reg        block_idle;
    reg  [4:0] good_blocks;
    reg  [4:0] partner_blocks;

    reg is_mark, is_fill, is_stat, is_gap, stat_locked;

    always @(posedge clk) begin
        is_mark     <= code == `FL_TRAIN_MARK && word == `TRAIN_WORD_MARK;
        is_fill     <= code == `FL_TRAIN && word == `TRAIN_WORD_FILL;
        is_stat     <= code == `FL_TRAIN && (word == `TRAIN_WORD_FILL || word == `TRAIN_WORD_LOCKED);
        is_gap      <= code == `FL_IDLE || code == `FL_SOF;
        stat_locked <= word == `TRAIN_WORD_LOCKED;
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            block_sync   <= 1'b0;
            block_pos    <= 3'd0;
            block_done   <= 1'b0;
            block_locked <= 1'b0;
            block_error  <= 1'b0;
            block_idle   <= 1'b0;
        end else begin
            block_done  <= 1'b0;
            block_error <= 1'b0;
            block_idle  <= 1'b0;
            if (!block_sync) begin
                if (is_mark) begin
                    block_sync <= 1'b1;
                    block_pos  <= 3'd1;
                end
            end else begin
                block_pos <= block_pos + 3'd1;
                case (block_pos)
                    3'd0: begin
                        if (!is_mark) begin
                            block_sync  <= 1'b0;
                            block_error <= !is_gap;
                            block_idle  <= is_gap;
                        end
                    end
                    3'd7: begin
                        if (is_stat) begin
                            block_done   <= 1'b1;
                            block_locked <= stat_locked;
                        end else begin
                            block_sync  <= 1'b0;
                            block_error <= 1'b1;
                        end
                    end
                    default: begin
                        if (!is_fill) begin
                            block_sync  <= 1'b0;
                            block_error <= 1'b1;
                        end
                    end
                endcase
            end
        end
    end

    // sequencer
    wire [5:0] rel_sel  = (lane_index < LANES) ? rel[lane_index*6 +: 6] : 6'd0;
    wire [4:0] ref_off  = offset[REF*5 +: 5];
    wire [1:0] pad      = 2'd0 - (ref_off[1:0] + rel_max[1:0]);
    wire [5:0] target_t = rel_max + {4'd0, pad};
    wire [5:0] span     = rel_max - rel_min;

    integer i;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_LOAD;
            count          <= 8'd0;
            tap            <= 7'd0;
            sweeping       <= 1'b0;
            obs_clear      <= 1'b0;
            obs_enable     <= 1'b0;
            sweep_update   <= 1'b0;
            sweep_compare  <= 1'b0;
            lane_index     <= 4'd0;
            rel_max        <= 6'd0;
            rel_min        <= 6'd0;
            target_rel     <= 6'd0;
            rel_pick       <= 6'd0;
            pick_valid     <= 1'b0;
            span_ok        <= 1'b0;
            good_blocks    <= 5'd0;
            partner_blocks <= 5'd0;
            dly_loadn      <= 1'b0;
            dly_direction  <= 1'b0;
            dly_move       <= {LANES{1'b0}};
            shift          <= {LANES*4{1'b0}};
            locked         <= 1'b0;
            up             <= 1'b0;
            lost           <= 1'b0;
        end else begin
            obs_clear     <= 1'b0;
            sweep_update  <= 1'b0;
            sweep_compare <= sweep_update;
            count        <= count + 8'd1;

            case (state)
                S_LOAD: begin
                    locked        <= 1'b0;
                    dly_loadn     <= 1'b0;
                    dly_direction <= 1'b0;
                    dly_move      <= {LANES{1'b0}};
                    shift         <= {LANES*4{1'b0}};
                    tap           <= 7'd0;
                    sweeping      <= 1'b1;
                    if (count == 8'd3) begin
                        dly_loadn <= 1'b1;
                        count     <= 8'd0;
                        state     <= S_SETTLE;
                    end
                end

                S_SETTLE: begin
                    dly_move <= {LANES{1'b0}};
                    if (count == SETTLE - 1) begin
                        obs_clear <= 1'b1;
                        count     <= 8'd0;
                        state     <= S_OBSERVE;
                    end
                end

                S_OBSERVE: begin
                    obs_enable <= 1'b1;
                    if (count == WINDOW) begin
                        obs_enable <= 1'b0;
                        count      <= 8'd0;
                        state      <= sweeping ? S_EVAL : S_MEASURE;
                    end
                end

                S_EVAL: begin
                    sweep_update <= 1'b1;
                    count        <= 8'd0;
                    state        <= (tap == 7'd127) ? S_CENTRE : S_STEP;
                end

                // every lane one tap up, the line steps on the falling MOVE
                S_STEP: begin
                    dly_direction <= 1'b0;
                    dly_move      <= (count[7:1] == 7'd0) ? {LANES{1'b1}} : {LANES{1'b0}};
                    if (count == 8'd3) begin
                        tap   <= tap + 7'd1;
                        count <= 8'd0;
                        state <= S_SETTLE;
                    end
                end

                // the last sweep update lands in the first two cycles here,
                // and the registered targets follow two cycles later
                S_CENTRE: begin
                    sweeping      <= 1'b0;
                    dly_direction <= 1'b1;
                    if (count == 8'd5) begin
                        count <= 8'd0;
                        state <= (&eye_ok) ? S_CMOVE : S_LOAD;
                    end
                end

                S_CMOVE: begin
                    if (count[1:0] == 2'd0)
                        dly_move <= need_move;
                    else if (count[1:0] == 2'd1)
                        tap <= tap - 7'd1;
                    else if (count[1:0] == 2'd2)
                        dly_move <= {LANES{1'b0}};
                    if (count[1:0] == 2'd3 && need_move == {LANES{1'b0}}) begin
                        count <= 8'd0;
                        state <= S_SETTLE;
                    end
                end

                S_MEASURE: begin
                    pick_valid <= 1'b0;
                    lane_index <= 4'd0;
                    rel_max    <= 6'd0;
                    rel_min    <= 6'd0;
                    count      <= 8'd0;
                    state      <= (&clean) ? S_SPAN : S_LOAD;
                end

                // one lane a cycle, the pick registered ahead of the compare
                S_SPAN: begin
                    rel_pick   <= rel_sel;
                    pick_valid <= lane_index < LANES;
                    if (pick_valid && $signed(rel_pick) > $signed(rel_max))
                        rel_max <= rel_pick;
                    if (pick_valid && $signed(rel_pick) < $signed(rel_min))
                        rel_min <= rel_pick;
                    lane_index <= lane_index + 4'd1;
                    if (lane_index == LANES + 1)
                        state <= S_TARGET;
                end

                S_TARGET: begin
                    target_rel <= target_t;
                    span_ok    <= span <= MAX_SPAN;
                    state      <= S_SHIFT;
                end

                S_SHIFT: begin
                    for (i = 0; i < LANES; i = i + 1)
                        shift[i*4 +: 4] <= target_rel[3:0] - rel[i*6 +: 4];
                    good_blocks <= 5'd0;
                    count       <= 8'd0;
                    state       <= span_ok ? S_VERIFY : S_LOAD;
                end

                S_VERIFY: begin
                    if (count[7:4] == 4'd0) begin
                        good_blocks <= 5'd0;
                    end else if (block_error || &count) begin
                        state <= S_LOAD;
                        count <= 8'd0;
                    end else if (block_done) begin
                        good_blocks <= good_blocks + 5'd1;
                        if (good_blocks == VERIFY_BLOCKS - 1) begin
                            locked         <= 1'b1;
                            partner_blocks <= 5'd0;
                            state          <= S_LOCKED;
                        end
                    end
                end

                // a partner that reported lock and then stops training is up
                S_LOCKED: begin
                    if (block_done) begin
                        if (!block_locked)
                            partner_blocks <= 5'd0;
                        else if (partner_blocks == PARTNER_BLOCKS - 1) begin
                            up    <= 1'b1;
                            state <= S_UP;
                        end else
                            partner_blocks <= partner_blocks + 5'd1;
                    end
                    if (block_idle && partner_blocks != 5'd0) begin
                        up    <= 1'b1;
                        state <= S_UP;
                    end else if (block_error || block_idle) begin
                        locked <= 1'b0;
                        count  <= 8'd0;
                        state  <= S_LOAD;
                    end
                end

                S_UP: begin
                    if (fault) begin
                        up    <= 1'b0;
                        lost  <= 1'b1;
                        state <= S_LOST;
                    end
                end

                default: begin
                    up     <= 1'b0;
                    locked <= 1'b0;
                    lost   <= 1'b1;
                end
            endcase
        end
    end

endmodule
