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

    // fill level from registered copies only; full and free are one or two
    // writes stale, so they keep a margin of two entries
    reg  [ADDR_BITS:0] rptr_at_w;
    reg                wr_full;
    reg  [ADDR_BITS:0] wr_free_level;
    wire [ADDR_BITS:0] used_w = wptr_fill - rptr_at_w;

    always @(posedge wr_clk or posedge wr_chip_rst) begin
        if (wr_chip_rst) begin
            rptr_at_w     <= 0;
            wr_full       <= 1'b1;
            wr_free_level <= 0;
        end else begin
            rptr_at_w     <= from_gray(rptr_gray_at_w);
            wr_full       <= used_w >= DEPTH - 2;
            wr_free_level <= (used_w >= DEPTH - 2) ? 0 : DEPTH - 2 - used_w;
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

    wire wr_fire = wr_valid && wr_ready;

    always @(posedge wr_clk)
        if (wr_fire)
            mem[wptr_fill[ADDR_BITS-1:0]] <= wr_data;

    always @(posedge wr_clk or posedge wr_chip_rst) begin
        if (wr_chip_rst) begin
            wstate      <= RUN;
            wptr_fill   <= 0;
            wptr_commit <= 0;
            wptr_pub    <= 0;
            wptr_gray   <= 0;
        end else begin
            // without commit the fill pointer is published with its write
            wptr_gray <= to_gray(COMMIT == 0 ? wptr_fill + wr_fire : wptr_pub);
            case (wstate)
                RUN: begin
                    if (wr_rst_s || rstate_at_w == STOP)
                        wstate <= STOP;
                    if (wr_fire)
                        wptr_fill <= wptr_fill + 1'b1;
                    if (COMMIT == 0) begin
                        wptr_commit <= wptr_fill + wr_fire;
                    end else if (wr_abort) begin
                        wptr_fill <= wptr_commit;
                    end else if (wr_commit) begin
                        wptr_commit <= wptr_fill + wr_fire;
                    end
                    if (wptr_pub != wptr_commit)
                        wptr_pub <= wptr_pub + 1'b1;
                end
                STOP:
                    if (rstate_at_w == STOP || rstate_at_w == CLEARED) begin
                        wptr_fill   <= 0;
                        wptr_commit <= 0;
                        wptr_pub    <= 0;
                        wptr_gray   <= 0;
                        wstate      <= CLEARED;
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

    reg                rd_held;
    reg  [ADDR_BITS:0] rptr;
    wire [1:0]         wstate_at_r;
    wire [ADDR_BITS:0] wptr_gray_at_r;
    wire               rd_rst_s;

    sync_bit #(.WIDTH(1), .RESET_VALUE(1)) rd_rst_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(rd_rst), .q(rd_rst_s));
    sync_bit #(.WIDTH(2)) wstate_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(wstate), .q(wstate_at_r));
    sync_bit #(.WIDTH(ADDR_BITS + 1)) wptr_sync (
        .clk(rd_clk), .rst(rd_chip_rst), .d(wptr_gray), .q(wptr_gray_at_r));

    reg  [ADDR_BITS:0] wptr_at_r;

    always @(posedge rd_clk or posedge rd_chip_rst)
        if (rd_chip_rst)
            wptr_at_r <= 0;
        else
            wptr_at_r <= from_gray(wptr_gray_at_r);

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

    wire rd_fetch = rd_running && (rptr != wptr_at_r) && (!rd_held || rd_ready);

    always @(posedge rd_clk)
        if (rd_fetch)
            rd_data <= mem[rptr[ADDR_BITS-1:0]];

    always @(posedge rd_clk or posedge rd_chip_rst) begin
        if (rd_chip_rst) begin
            rstate    <= RUN;
            rptr      <= 0;
            rptr_gray <= 0;
            rd_held   <= 1'b0;
        end else begin
            rptr_gray <= to_gray(rptr);
            case (rstate)
                RUN: begin
                    if (rd_rst_s || wstate_at_r == STOP) begin
                        rstate  <= STOP;
                        rd_held <= 1'b0;
                    end else if (rd_fetch) begin
                        rd_held <= 1'b1;
                        rptr    <= rptr + 1'b1;
                    end else if (rd_valid && rd_ready) begin
                        rd_held <= 1'b0;
                    end
                end
                STOP: begin
                    rd_held <= 1'b0;
                    if (wstate_at_r == STOP || wstate_at_r == CLEARED) begin
                        rptr      <= 0;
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

endmodule
