`include "tm_defs.vh"

module classifier (
    input  wire         clk,
    input  wire         rst,

    // message stream
    input  wire         msg_valid,
    output wire         msg_ready,
    input  wire [63:0]  msg_data,
    input  wire         msg_frame_last,
    input  wire         msg_end,

    // arrival streams, slice s in lane s
    output wire [3:0]   arr_valid,
    input  wire [3:0]   arr_ready,
    output wire [63:0]  arr_seq,
    output wire [255:0] arr_match,
    output wire [127:0] arr_handle,
    output wire [127:0] arr_length,
    output wire [3:0]   arr_rendezvous,
    output wire [35:0]  arr_bytes,
    output wire [23:0]  arr_block,

    // post streams
    output wire [3:0]   post_valid,
    input  wire [3:0]   post_ready,
    output wire [63:0]  post_seq,
    output wire [255:0] post_match,
    output wire [127:0] post_handle,
    output wire [127:0] post_length,
    output wire [3:0]   post_rendezvous,
    output wire [35:0]  post_bytes,
    output wire [23:0]  post_block,

    output reg          arr_delivered_valid,
    output reg  [1:0]   arr_delivered_slice,

    // malformed completions
    output reg          cmp_valid,
    input  wire         cmp_ready,
    output wire [3:0]   cmp_status,
    output wire         cmp_unexpected,
    output reg          cmp_rendezvous,
    output reg  [31:0]  cmp_handle,
    output reg  [31:0]  cmp_msgid,
    output reg  [63:0]  cmp_match,
    output reg  [31:0]  cmp_length,
    output reg  [15:0]  cmp_seq,
    output wire [8:0]   cmp_bytes,
    output wire [1:0]   cmp_source,
    output wire [5:0]   cmp_block,
    output wire [11:0]  cmp_slot,
    output reg  [1:0]   cmp_slice,
    output reg          cmp_arrival,

    // payload buffer port 0 (completion builder)
    input  wire         pb0_rd_en,
    input  wire [10:0]  pb0_rd_addr,
    output reg  [63:0]  pb0_rd_data,
    input  wire         pb0_free_valid,
    input  wire [5:0]   pb0_free_block,

    // payload buffer port 1 (payload store)
    input  wire         pb1_rd_en,
    input  wire [10:0]  pb1_rd_addr,
    output reg  [63:0]  pb1_rd_data,
    input  wire         pb1_free_valid,
    input  wire [5:0]   pb1_free_block,

    // status and events
    output reg  [6:0]   blocks_in_use,
    output reg          ev_malformed,
    output reg          ev_block_wait
);

    localparam DEPTH_BITS = 5;
    localparam DEPTH      = 1 << DEPTH_BITS;

    integer i, j, k, n;

    function [1:0] slice_of(input [15:0] ctx);
        slice_of = ctx[15:14] ^ ctx[13:12] ^ ctx[11:10] ^ ctx[9:8] ^
                   ctx[7:6] ^ ctx[5:4] ^ ctx[3:2] ^ ctx[1:0];
    endfunction

    // block free list
    reg  [63:0] free_map;
    reg         spare_valid;
    reg  [5:0]  spare;
    wire        internal_free;
    wire [5:0]  internal_free_block;

    // header delay line
    reg  [63:0] line0, line1, line2, line3;
    reg  [2:0]  line_count;
    reg  [5:0]  payload_beats;
    reg  [3:0]  frame_beats;
    reg         frame_error;
    reg         have_block;
    reg  [5:0]  block;

    // buffer write register
    reg         write_valid;
    reg  [10:0] write_addr;
    reg  [63:0] write_data;

    // header stage
    reg         hdr_valid;
    reg  [1:0]  hdr_step;
    // reserved header bits are kept but never read
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [63:0] head_w01;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [63:0] head_w23;
    reg  [31:0] head_w4;
    reg         hdr_have_block;
    reg  [5:0]  hdr_block;

    // intake
    wire push_out   = line_count == 3'd4;
    wire need_write = push_out && payload_beats < 6'd32;
    wire need_block = need_write && !have_block;

    assign msg_ready = !rst && !(need_block && !spare_valid) && !(msg_end && hdr_valid);

    wire        take       = msg_valid && msg_ready;
    wire        take_block = take && need_block;
    wire [5:0]  write_block = have_block ? block : spare;

    wire [3:0]  frame_beats_inc = frame_beats == 4'd15 ? 4'd15 : frame_beats + 4'd1;
    wire [5:0]  payload_beats_inc = payload_beats == 6'd63 ? 6'd63 : payload_beats + 6'd1;
    wire        frame_bad = msg_end ? (frame_beats_inc < 4'd4 || frame_beats_inc > 4'd12)
                                    : (msg_frame_last && frame_beats_inc != 4'd8);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            line0         <= 64'd0;
            line1         <= 64'd0;
            line2         <= 64'd0;
            line3         <= 64'd0;
            line_count    <= 3'd0;
            payload_beats <= 6'd0;
            frame_beats   <= 4'd0;
            frame_error   <= 1'b0;
            have_block    <= 1'b0;
            block         <= 6'd0;
            ev_block_wait <= 1'b0;
        end else begin
            ev_block_wait <= msg_valid && need_block && !spare_valid;
            if (take) begin
                if (msg_end) begin
                    line0         <= 64'd0;
                    line1         <= 64'd0;
                    line2         <= 64'd0;
                    line3         <= 64'd0;
                    line_count    <= 3'd0;
                    payload_beats <= 6'd0;
                    frame_beats   <= 4'd0;
                    frame_error   <= 1'b0;
                    have_block    <= 1'b0;
                end else begin
                    line0 <= line1;
                    line1 <= line2;
                    line2 <= line3;
                    line3 <= msg_data;
                    if (!push_out)
                        line_count <= line_count + 3'd1;
                    if (push_out)
                        payload_beats <= payload_beats_inc;
                    frame_beats <= msg_frame_last ? 4'd0 : frame_beats_inc;
                    if (frame_bad)
                        frame_error <= 1'b1;
                    if (take_block) begin
                        have_block <= 1'b1;
                        block      <= spare;
                    end
                end
            end
        end
    end

    // buffer write register
    always @(posedge clk or posedge rst)
        if (rst)
            write_valid <= 1'b0;
        else
            write_valid <= take && need_write;

    always @(posedge clk)
        if (take && need_write) begin
            write_addr <= {write_block, payload_beats[4:0]};
            write_data <= line0;
        end

    // payload buffer
    // The buffer is kept twice, one copy per read port, so that every write
    // has a port of its own and the intake never waits for a read. A write
    // lands in the cycle after its beat is taken, well before the slice can
    // hand out the block, so the header does not wait for it.
    (* no_rw_check *) reg [63:0] buffer_read0 [0:2047];
    (* no_rw_check *) reg [63:0] buffer_read1 [0:2047];

    always @(posedge clk) begin
        if (write_valid)
            buffer_read0[write_addr] <= write_data;
        if (pb0_rd_en)
            pb0_rd_data <= buffer_read0[pb0_rd_addr];
    end

    always @(posedge clk) begin
        if (write_valid)
            buffer_read1[write_addr] <= write_data;
        if (pb1_rd_en)
            pb1_rd_data <= buffer_read1[pb1_rd_addr];
    end

    // header decode, in the cycle the msg_end beat is taken
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] hdr_w01    = line1;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [63:0] hdr_w23    = line2;
    wire [31:0] hdr_w4     = line3[31:0];
    wire [5:0]  hdr_payload_beats = push_out ? payload_beats_inc : payload_beats;
    wire        hdr_frame_error   = frame_error || frame_bad;
    wire [7:0]  opcode     = hdr_w01[7:0];
    wire [8:0]  hdr_bytes  = hdr_w01[24:16];
    wire [31:0] hdr_tag    = hdr_w01[63:32];
    wire [15:0] hdr_source = hdr_w23[15:0];
    wire [15:0] hdr_context = hdr_w23[31:16];
    wire [31:0] hdr_word3  = hdr_w23[63:32];
    wire        is_eager   = opcode == `OP_EAGER;
    wire        is_rdv     = opcode == `OP_RENDEZVOUS;
    wire        is_post    = opcode == `OP_POST;
    wire        is_arrival = is_eager || is_rdv;
    wire [6:0]  bytes_beats = {1'b0, hdr_bytes[8:3]} + {6'd0, hdr_bytes[2:0] != 3'd0};
    wire        count_bad  = is_eager ? (hdr_bytes > 9'd256 || {1'b0, hdr_payload_beats} != bytes_beats ||
                                         hdr_w4 != {23'd0, hdr_bytes})
                           : is_rdv   ? (hdr_bytes != 9'd0 || hdr_payload_beats != 6'd0)
                           :            hdr_payload_beats != 6'd0;
    wire        any_wildcard   = is_arrival && (hdr_source == 16'hFFFF || hdr_tag[31]);

    reg         dec_malformed;
    reg         dec_post;
    reg         dec_arrival;
    reg         dec_rdv;
    reg  [1:0]  dec_slice;
    reg  [4:0]  dec_index;
    reg  [15:0] dec_seq;
    reg         dec_bypass;
    reg  [7:0]  queue_full;
    wire [7:0]  queue_idle;
    reg  [7:0]  out_valid;

    // operation queues, queue q = {post, slice}
    reg  [DEPTH_BITS:0] wr_ptr [0:7];
    reg  [DEPTH_BITS:0] rd_ptr [0:7];
    reg  [15:0]         seq_next [0:3];
    wire [2:0]          enq_queue = {dec_post, dec_slice};
    wire [15:0]         enq_seq   = dec_seq;
    wire [1:0]          hdr_slice = slice_of(hdr_context);

    // header fields as held for the enqueue
    wire [8:0]  head_bytes   = head_w01[24:16];
    wire [31:0] head_tag     = head_w01[63:32];
    wire [15:0] head_source  = head_w23[15:0];
    wire [15:0] head_context = head_w23[31:16];
    wire [31:0] head_word3   = head_w23[63:32];

    // An operation whose stream is empty, with nothing in flight and the
    // output register free, skips the queue and goes to the output register.
    // It shares the register input with the refill, so it waits a cycle when
    // a refill lands.
    reg  refill_land;
    wire enq_ready     = hdr_valid && hdr_step == 2'd1;
    wire enq_malformed = enq_ready && dec_malformed && !cmp_valid;
    wire enq_direct    = dec_bypass && !out_valid[enq_queue];
    wire enq_bypass    = enq_ready && !dec_malformed && enq_direct && !refill_land;
    wire enq_row0      = enq_ready && !dec_malformed && !enq_direct && !queue_full[enq_queue];
    wire enq_row1      = hdr_valid && hdr_step == 2'd2;

    assign internal_free       = enq_malformed && hdr_have_block;
    assign internal_free_block = hdr_block;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            hdr_valid     <= 1'b0;
            hdr_step      <= 2'd0;
            dec_malformed <= 1'b0;
            dec_post      <= 1'b0;
            dec_arrival   <= 1'b0;
            dec_rdv       <= 1'b0;
            dec_slice     <= 2'd0;
            dec_index     <= 5'd0;
            dec_seq       <= 16'd0;
            dec_bypass    <= 1'b0;
        end else begin
            // The header is decoded as its msg_end beat is taken. The previous
            // header has left the stage by then, because msg_end waits while
            // the stage is busy, so the pointers and flags read here are
            // current.
            if (take && msg_end) begin
                hdr_valid      <= 1'b1;
                hdr_step       <= 2'd1;
                head_w01       <= line1;
                head_w23       <= line2;
                head_w4        <= line3[31:0];
                hdr_have_block <= have_block || take_block;
                hdr_block      <= write_block;
                dec_malformed  <= hdr_frame_error || !(is_arrival || is_post) || count_bad || any_wildcard;
                dec_post       <= is_post;
                dec_arrival    <= !is_post;
                dec_rdv        <= is_rdv;
                dec_slice      <= hdr_slice;
                dec_index      <= wr_ptr[{is_post, hdr_slice}][DEPTH_BITS-1:0];
                dec_seq        <= seq_next[hdr_slice];
                dec_bypass     <= queue_idle[{is_post, hdr_slice}];
            end else if (hdr_valid) begin
                case (hdr_step)
                    2'd1:
                        if (enq_malformed || enq_bypass)
                            hdr_valid <= 1'b0;
                        else if (enq_row0)
                            hdr_step <= 2'd2;
                    default:
                        hdr_valid <= 1'b0;
                endcase
            end
        end
    end

    // queue storage, two 72-bit rows an entry
    (* no_rw_check *) reg [71:0] queue_mem [0:511];
    (* ram_style = "distributed" *) reg [15:0] extra_mem [0:127];

    // the full flags are a cycle old, which is safe because only this stage
    // fills a queue and it takes more than a cycle between two entries
    wire [DEPTH_BITS-1:0] enq_index = dec_index;
    wire [71:0] enq_row0_data = {enq_seq[7:0], head_context, head_source, head_tag};
    wire [71:0] enq_row1_data = {enq_seq[15:8], head_word3, head_w4};

    always @(posedge clk)
        if (enq_row0 || enq_row1)
            queue_mem[{enq_queue, enq_index, enq_row1}] <= enq_row1 ? enq_row1_data : enq_row0_data;

    wire [15:0] enq_extra = {dec_rdv, head_bytes & {9{!dec_rdv}}, hdr_block & {6{hdr_have_block}}};

    always @(posedge clk)
        if (enq_row1 && !dec_post)
            extra_mem[{dec_slice, enq_index}] <= enq_extra;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (i = 0; i < 8; i = i + 1)
                wr_ptr[i] <= 0;
            for (i = 0; i < 4; i = i + 1)
                seq_next[i] <= 16'd0;
            arr_delivered_valid <= 1'b0;
            arr_delivered_slice <= 2'd0;
            ev_malformed        <= 1'b0;
        end else begin
            arr_delivered_valid <= ((enq_row1 || enq_bypass) && !dec_post) || (enq_malformed && dec_arrival);
            arr_delivered_slice <= dec_slice;
            ev_malformed        <= enq_malformed;
            if (enq_row1)
                wr_ptr[enq_queue] <= wr_ptr[enq_queue] + 1'b1;
            if (enq_row1 || enq_bypass)
                seq_next[dec_slice] <= enq_seq + 16'd1;
        end
    end

    // malformed completion
    assign cmp_status     = `ST_MALFORMED;
    assign cmp_unexpected = 1'b0;
    assign cmp_bytes      = 9'd0;
    assign cmp_source     = `SRC_NONE;
    assign cmp_block      = 6'd0;
    assign cmp_slot       = 12'd0;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cmp_valid <= 1'b0;
        end else if (enq_malformed) begin
            cmp_valid <= 1'b1;
        end else if (cmp_ready) begin
            cmp_valid <= 1'b0;
        end
    end

    // an unknown opcode is completed as an arrival, so its token returns
    always @(posedge clk)
        if (enq_malformed) begin
            cmp_rendezvous <= dec_rdv;
            cmp_handle     <= dec_post ? head_word3 : 32'd0;
            cmp_msgid      <= dec_post ? 32'd0 : head_word3;
            cmp_match      <= {head_context, head_source, head_tag};
            cmp_length     <= head_w4;
            cmp_slice      <= dec_slice;
            cmp_seq        <= dec_seq;
            cmp_arrival    <= dec_arrival;
        end

    // free list
    reg  [63:0] free_set;
    reg  [5:0]  claim_block;
    wire        claim = !spare_valid && free_map != 64'd0;
    wire [63:0] claim_onehot = free_map & (~free_map + 64'd1);

    always @(*) begin
        claim_block = 6'd0;
        for (k = 0; k < 64; k = k + 1)
            claim_block = claim_block | (k[5:0] & {6{claim_onehot[k]}});
    end

    always @(*) begin
        free_set = 64'd0;
        if (pb0_free_valid)
            free_set[pb0_free_block] = 1'b1;
        if (pb1_free_valid)
            free_set[pb1_free_block] = 1'b1;
        if (internal_free)
            free_set[internal_free_block] = 1'b1;
    end

    // the count follows one cycle late
    reg        counted_take;
    reg  [1:0] counted_frees;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            free_map      <= {64{1'b1}};
            spare_valid   <= 1'b0;
            spare         <= 6'd0;
            blocks_in_use <= 7'd0;
            counted_take  <= 1'b0;
            counted_frees <= 2'd0;
        end else begin
            free_map <= (free_map & ~(claim_onehot & {64{claim}})) | free_set;
            if (claim) begin
                spare_valid <= 1'b1;
                spare       <= claim_block;
            end else if (take_block) begin
                spare_valid <= 1'b0;
            end
            counted_take  <= take_block;
            counted_frees <= {1'b0, pb0_free_valid} + {1'b0, pb1_free_valid} + {1'b0, internal_free};
            blocks_in_use <= blocks_in_use + {6'd0, counted_take} - {5'd0, counted_frees};
        end
    end

    // refill of the output registers
    // the queue picked in one cycle has its first row read in the next, and
    // the candidate flags are a cycle old, so every queue with a refill in
    // flight is masked until its output register is loaded
    reg         select_valid;
    reg  [2:0]  select_queue;
    reg  [DEPTH_BITS-1:0] select_index;
    reg         refill_busy;
    reg  [2:0]  refill_queue;
    reg  [DEPTH_BITS-1:0] refill_index;
    reg  [7:0]  refill_above;
    reg  [71:0] stage_row0;
    reg  [15:0] stage_extra;
    reg  [71:0] queue_rd_data;
    reg  [7:0]  candidates;

    reg  [143:0] out_rows [0:7];
    reg  [15:0]  out_extra [0:3];

    reg  [7:0] select_onehot, busy_onehot, land_onehot;
    wire [7:0] in_flight = select_onehot | busy_onehot | land_onehot;

    genvar q;
    generate
        for (q = 0; q < 8; q = q + 1) begin : idle
            assign queue_idle[q] = wr_ptr[q] == rd_ptr[q] && !in_flight[q] && !out_valid[q];
        end
    endgenerate

    wire [7:0] eligible  = candidates & ~out_valid & ~in_flight;

    // round robin, starting after the queue served last; the lowest set bit
    // of {eligible, upper} is the first request above the last pick, or else
    // the first request from the bottom
    wire [7:0]  upper       = eligible & refill_above;
    wire [15:0] requests    = {eligible, upper};
    wire [15:0] request_low = requests & (~requests + 16'd1);
    wire [7:0]  pick_onehot = request_low[7:0] | request_low[15:8];
    wire       pick_valid = eligible != 8'd0;
    reg  [2:0] pick;
    reg  [DEPTH_BITS-1:0] pick_index;
    always @(*) begin
        pick       = 3'd0;
        pick_index = 0;
        for (k = 0; k < 8; k = k + 1) begin
            pick       = pick | (k[2:0] & {3{pick_onehot[k]}});
            pick_index = pick_index | (rd_ptr[k][DEPTH_BITS-1:0] & {DEPTH_BITS{pick_onehot[k]}});
        end
    end

    wire       refill_start  = !select_valid && pick_valid;
    wire       queue_rd_en   = select_valid || refill_busy;
    wire [8:0] queue_rd_addr = refill_busy ? {refill_queue, refill_index, 1'b1}
                                           : {select_queue, select_index, 1'b0};

    always @(posedge clk)
        if (queue_rd_en)
            queue_rd_data <= queue_mem[queue_rd_addr];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            for (n = 0; n < 8; n = n + 1)
                rd_ptr[n] <= 0;
            candidates   <= 8'd0;
            queue_full   <= 8'd0;
            select_valid <= 1'b0;
            select_queue <= 3'd0;
            select_index <= 0;
            refill_busy  <= 1'b0;
            refill_land  <= 1'b0;
            refill_queue <= 3'd0;
            refill_index <= 0;
            refill_above  <= 8'd0;
            select_onehot <= 8'd0;
            busy_onehot   <= 8'd0;
            land_onehot   <= 8'd0;
            out_valid    <= 8'd0;
        end else begin
            for (n = 0; n < 8; n = n + 1) begin
                candidates[n] <= wr_ptr[n] != rd_ptr[n];
                queue_full[n] <= wr_ptr[n] - rd_ptr[n] == DEPTH[DEPTH_BITS:0];
            end

            select_valid <= refill_start;
            for (n = 0; n < 8; n = n + 1)
                if (refill_start && pick_onehot[n])
                    rd_ptr[n] <= rd_ptr[n] + 1'b1;
            if (refill_start) begin
                select_queue <= pick;
                select_index <= pick_index;
            end
            select_onehot <= pick_onehot & {8{refill_start}};
            busy_onehot   <= select_onehot;
            land_onehot   <= busy_onehot;

            // picks are two cycles apart, so the mask can lag the pick
            if (select_valid)
                refill_above <= ~((select_onehot << 1) - 8'd1);

            refill_busy <= select_valid;
            if (select_valid) begin
                refill_queue <= select_queue;
                refill_index <= select_index;
            end
            refill_land <= refill_busy;

            for (n = 0; n < 4; n = n + 1) begin
                if (arr_valid[n] && arr_ready[n])
                    out_valid[n] <= 1'b0;
                if (post_valid[n] && post_ready[n])
                    out_valid[n + 4] <= 1'b0;
            end
            if (refill_land)
                out_valid[refill_queue] <= 1'b1;
            if (enq_bypass)
                out_valid[enq_queue] <= 1'b1;
        end
    end

    wire [143:0] land_rows  = refill_land ? {queue_rd_data, stage_row0} : {enq_row1_data, enq_row0_data};
    wire [15:0]  land_extra = refill_land ? stage_extra : enq_extra;

    always @(posedge clk) begin
        if (refill_busy) begin
            stage_row0  <= queue_rd_data;
            stage_extra <= extra_mem[{refill_queue[1:0], refill_index}];
        end
        for (j = 0; j < 8; j = j + 1)
            if (land_onehot[j] || (enq_bypass && enq_queue == j[2:0])) begin
                out_rows[j] <= land_rows;
                if (j < 4)
                    out_extra[j] <= land_extra;
            end
    end

    // output lanes
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : lane
            wire [143:0] arr_rows  = out_rows[s];
            wire [143:0] post_rows = out_rows[s + 4];

            assign arr_valid[s]              = out_valid[s];
            assign arr_seq[16*s +: 16]       = {arr_rows[143:136], arr_rows[71:64]};
            assign arr_match[64*s +: 64]     = arr_rows[63:0];
            assign arr_handle[32*s +: 32]    = arr_rows[135:104];
            assign arr_length[32*s +: 32]    = arr_rows[103:72];
            assign arr_rendezvous[s]         = out_extra[s][15];
            assign arr_bytes[9*s +: 9]       = out_extra[s][14:6];
            assign arr_block[6*s +: 6]       = out_extra[s][5:0];

            assign post_valid[s]             = out_valid[s + 4];
            assign post_seq[16*s +: 16]      = {post_rows[143:136], post_rows[71:64]};
            assign post_match[64*s +: 64]    = post_rows[63:0];
            assign post_handle[32*s +: 32]   = post_rows[135:104];
            assign post_length[32*s +: 32]   = post_rows[103:72];
            assign post_rendezvous[s]        = 1'b0;
            assign post_bytes[9*s +: 9]      = 9'd0;
            assign post_block[6*s +: 6]      = 6'd0;
        end
    endgenerate

endmodule
