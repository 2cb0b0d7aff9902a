module async_fifo #(
    parameter WIDTH = 64,
    parameter ADDR_BITS = 9,
    parameter COMMIT = 0
) (
    input  wire                 chip_rst,

    input  wire                 wr_clk,
    input  wire                 wr_rst,
    input  wire                 wr_valid,
    output wire                 wr_ready,
    input  wire [WIDTH-1:0]     wr_data,
    input  wire                 wr_commit,
    input  wire                 wr_abort,
    output wire [ADDR_BITS:0]   wr_free,
    output wire                 wr_running,

    input  wire                 rd_clk,
    input  wire                 rd_rst,
    output wire                 rd_valid,
    input  wire                 rd_ready,
    output reg  [WIDTH-1:0]     rd_data,
    output wire                 rd_running
);

    // Pointers are never cleared by a domain reset. A reset of one side
    // first stops both sides, then each side clears its own pointer, then
    // both restart, so the far side never compares against a pointer that
    // jumped while it was still reading. Only chip_rst clears them at once.
    // The flush state is gray coded (RUN, STOP, CLEARED, RELEASE) so the
    // peer can sample it through a plain two-flop synchronizer.

    localparam DEPTH = 1 << ADDR_BITS;
    localparam [1:0] RUN = 2'b00, STOP = 2'b10, CLEARED = 2'b11, RELEASE = 2'b01;

    reg [WIDTH-1:0] mem [0:DEPTH-1];

    // flush state and published pointers of both sides
    reg  [1:0]         wstate;
    reg  [ADDR_BITS:0] wptr_gray;
    reg  [1:0]         rstate;
    reg  [ADDR_BITS:0] rptr_gray;

    function [ADDR_BITS:0] to_gray(input [ADDR_BITS:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [ADDR_BITS:0] from_gray(input [ADDR_BITS:0] g);
        integer i;
        begin
            from_gray[ADDR_BITS] = g[ADDR_BITS];
            for (i = ADDR_BITS - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ g[i];
        end
    endfunction

    // write side
    wire               wr_chip_rst;

    reset_sync wr_chip_sync (.clk(wr_clk), .arst(chip_rst), .rst(wr_chip_rst));

    reg  [ADDR_BITS:0] wptr_fill;
    reg  [ADDR_BITS:0] wptr_commit;
    reg  [ADDR_BITS:0] wptr_pub;
    wire [1:0]         rstate_at_w;
    wire [ADDR_BITS:0] rptr_gray_at_w;
    wire               wr_rst_s;

    sync_bit #(.WIDTH(1), .RESET_VALUE(1)) wr_rst_sync (
        .clk(wr_clk), .rst(wr_chip_rst), .d(wr_rst), .q(wr_rst_s));
    sync_bit #(.WIDTH(2)) rstate_sync (
        .clk(wr_clk), .rst(wr_chip_rst), .d(rstate), .q(rstate_at_w));
    sync_bit #(.WIDTH(ADDR_BITS + 1)) rptr_sync (
        .clk(wr_clk), .rst(wr_chip_rst), .d(rptr_gray), .q(rptr_gray_at_w));

    // Fill level in two registered steps. The pointer difference is taken
    // first, and the write of that same cycle is added back in the second
    // step, so full and free lag the writes exactly as a one-step count
    // would and only see reads a cycle later. Both are one or two writes
    // stale, so they keep a margin of two entries.
    localparam [ADDR_BITS+1:0] FREE_LIMIT = DEPTH - 2;
    localparam [ADDR_BITS+1:0] FULL_LIMIT = DEPTH - 3;

    reg  [ADDR_BITS:0]   rptr_at_w;
    reg  [ADDR_BITS:0]   used_early;
    reg                  wrote_early;
    reg                  wr_full;
    reg  [ADDR_BITS:0]   wr_free_level;
    wire                 wr_fire;
    wire [ADDR_BITS+1:0] free_room = FREE_LIMIT - {1'b0, used_early} - {{(ADDR_BITS+1){1'b0}}, wrote_early};
    wire [ADDR_BITS+1:0] full_room = FULL_LIMIT - {1'b0, used_early} - {{(ADDR_BITS+1){1'b0}}, wrote_early};

    always @(posedge wr_clk or posedge wr_chip_rst) begin
        if (wr_chip_rst) begin
            rptr_at_w     <= 0;
            used_early    <= 0;
            wrote_early   <= 1'b0;
            wr_full       <= 1'b1;
            wr_free_level <= 0;
        end else begin
            rptr_at_w     <= from_gray(rptr_gray_at_w);
            used_early    <= wptr_fill - rptr_at_w;
            wrote_early   <= wr_fire;
            wr_full       <= full_room[ADDR_BITS+1];
            wr_free_level <= free_room[ADDR_BITS+1] ? {(ADDR_BITS+1){1'b0}} : free_room[ADDR_BITS:0];
        end
    end

    assign wr_free    = wr_free_level;
    // the state decode is registered to keep it off the write path; the
    // synchronized and the raw reset still stop the port in the same cycle
    reg wr_run_q;

    always @(posedge wr_clk or posedge wr_chip_rst)
        if (wr_chip_rst)
            wr_run_q <= 1'b0;
        else
            wr_run_q <= (wstate == RUN) && !(wr_rst_s || rstate_at_w == STOP);

    assign wr_running = wr_run_q && !wr_rst_s && !wr_rst;
    assign wr_ready   = wr_running && !wr_full;

    assign wr_fire = wr_valid && wr_ready;

    always @(posedge wr_clk)
        if (wr_fire)
            mem[wptr_fill[ADDR_BITS-1:0]] <= wr_data;

    // the incremented fill pointer is kept as a register, so the write of
    // this cycle only selects between two registers and never enters a carry
    reg  [ADDR_BITS:0] wptr_fill_next;
    wire [ADDR_BITS:0] wptr_written = wr_fire ? wptr_fill_next : wptr_fill;

    always @(posedge wr_clk or posedge wr_chip_rst) begin
        if (wr_chip_rst) begin
            wstate         <= RUN;
            wptr_fill      <= 0;
            wptr_fill_next <= 1;
            wptr_commit    <= 0;
            wptr_pub       <= 0;
            wptr_gray      <= 0;
        end else begin
            // without commit the fill pointer is published with its write
            wptr_gray <= to_gray(COMMIT == 0 ? wptr_written : wptr_pub);
            case (wstate)
                RUN: begin
                    if (wr_rst_s || rstate_at_w == STOP)
                        wstate <= STOP;
                    if (wr_fire) begin
                        wptr_fill      <= wptr_fill_next;
                        wptr_fill_next <= wptr_fill_next + 1'b1;
                    end
                    if (COMMIT == 0) begin
                        wptr_commit <= wptr_written;
                    end else if (wr_abort) begin
                        wptr_fill      <= wptr_commit;
                        wptr_fill_next <= wptr_commit + 1'b1;
                    end else if (wr_commit) begin
                        wptr_commit <= wptr_written;
                    end
                    if (wptr_pub != wptr_commit)
                        wptr_pub <= wptr_pub + 1'b1;
                end
                STOP:
                    if (rstate_at_w == STOP || rstate_at_w == CLEARED) begin
                        wptr_fill      <= 0;
                        wptr_fill_next <= 1;
                        wptr_commit    <= 0;
                        wptr_pub       <= 0;
                        wptr_gray      <= 0;
                        wstate         <= CLEARED;
                    end
                CLEARED:
                    if (!wr_rst_s && rstate_at_w != STOP && rstate_at_w != RUN)
                        wstate <= RELEASE;
                RELEASE:
                    if (rstate_at_w == STOP)
                        wstate <= STOP;
                    else if (rstate_at_w == RUN || rstate_at_w == RELEASE)
                        wstate <= RUN;
            endcase
        end
    end

    // read side
    wire               rd_chip_rst;

    reset_sync rd_chip_sync (.clk(rd_clk), .arst(chip_rst), .rst(rd_chip_rst));

    reg  [ADDR_BITS:0] rptr;
    reg  [ADDR_BITS:0] rptr_gray_next;
    reg                fetched;
    reg  [WIDTH-1:0]   fetch_data;
    reg                rd_held;
    wire [1:0]         wstate_at_r;
    wire [ADDR_BITS:0] wptr_gray_at_r;
    wire               rd_rst_s;

    sync_bit #(.WIDTH(1), .RESET_VALUE(1)) rd_rst_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(rd_rst), .q(rd_rst_s));
    sync_bit #(.WIDTH(2)) wstate_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(wstate), .q(wstate_at_r));
    sync_bit #(.WIDTH(ADDR_BITS + 1)) wptr_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(wptr_gray), .q(wptr_gray_at_r));

    // a held word is offered only while this side runs, so nothing is
    // accepted in the cycles before the reset reaches the flush state
    reg rd_run_q;

    always @(posedge rd_clk or posedge rd_chip_rst)
        if (rd_chip_rst)
            rd_run_q <= 1'b0;
        else
            rd_run_q <= (rstate == RUN) && !(rd_rst_s || wstate_at_r == STOP);

    assign rd_running = rd_run_q && !rd_rst_s && !rd_rst;
    assign rd_valid   = rd_held && rd_running;

    // The memory is read into its own register and from there into a
    // two-word output queue (rd_data, then a spare), so the block RAM's
    // clock-to-out ends inside the FIFO and the reader's ready only steers
    // the queue. A fetch waits for room among the three words held outside
    // the memory, never for rd_ready. The pointers are compared in gray
    // code straight from the synchronizer, which saves the cycle that the
    // read register costs, so rd_valid still rises at the fourth read edge
    // after the write pointer is published.
    reg              spare_held;
    reg  [WIDTH-1:0] spare_data;

    wire rd_take  = rd_valid && rd_ready;
    wire rd_room  = !(fetched && rd_held && spare_held);
    wire rd_fetch = rd_running && (wstate_at_r != STOP) && rd_room && (rptr_gray_next != wptr_gray_at_r);
    wire rd_head  = !rd_held || rd_take;
    wire rd_move  = fetched && (rd_head || !spare_held);

    always @(posedge rd_clk)
        if (rd_fetch)
            fetch_data <= mem[rptr[ADDR_BITS-1:0]];

    always @(posedge rd_clk) begin
        if (rd_head)
            rd_data <= spare_held ? spare_data : fetch_data;
        if (!spare_held || rd_take)
            spare_data <= fetch_data;
    end

    // a fetch implies RUN without a stop, so the pointer needs no state decode
    wire rptr_clear = (rstate == STOP) && (wstate_at_r == STOP || wstate_at_r == CLEARED);

    always @(posedge rd_clk or posedge rd_chip_rst)
        if (rd_chip_rst) begin
            rptr           <= 0;
            rptr_gray_next <= 0;
        end else if (rptr_clear) begin
            rptr           <= 0;
            rptr_gray_next <= 0;
        end else if (rd_fetch) begin
            rptr           <= rptr + 1'b1;
            rptr_gray_next <= to_gray(rptr + 1'b1);
        end

    always @(posedge rd_clk or posedge rd_chip_rst) begin
        if (rd_chip_rst) begin
            rstate         <= RUN;
            rptr_gray      <= 0;
            fetched        <= 1'b0;
            rd_held        <= 1'b0;
            spare_held     <= 1'b0;
        end else begin
            rptr_gray <= rptr_gray_next;
            case (rstate)
                RUN: begin
                    if (rd_rst_s || wstate_at_r == STOP) begin
                        rstate     <= STOP;
                        fetched    <= 1'b0;
                        rd_held    <= 1'b0;
                        spare_held <= 1'b0;
                    end else begin
                        fetched <= rd_fetch || (fetched && !rd_move);
                        if (rd_head) begin
                            rd_held    <= spare_held || fetched;
                            spare_held <= spare_held && fetched;
                        end else begin
                            spare_held <= spare_held || fetched;
                        end
                    end
                end
                STOP: begin
                    fetched    <= 1'b0;
                    rd_held    <= 1'b0;
                    spare_held <= 1'b0;
                    if (rptr_clear) begin
                        rptr_gray <= 0;
                        rstate    <= CLEARED;
                    end
                end
                CLEARED:
                    if (!rd_rst_s && wstate_at_r != STOP && wstate_at_r != RUN)
                        rstate <= RELEASE;
                RELEASE:
                    if (wstate_at_r == STOP)
                        rstate <= STOP;
                    else if (wstate_at_r == RUN || wstate_at_r == RELEASE)
                        rstate <= RUN;
            endcase
        end
    end

`ifndef SYNTHESIS
    // a write may only take an entry that the read side has fetched
    wire [ADDR_BITS:0] unread = wptr_fill - rptr;

    always @(posedge wr_clk)
        if (wr_fire && unread >= DEPTH)
            $error("async_fifo %m: write into an unread entry (fill %0d, read %0d)", wptr_fill, rptr);
`endif

endmodule
