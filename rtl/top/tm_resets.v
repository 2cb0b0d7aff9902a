module tm_resets (
    input  wire       ref_clk,
    input  wire       board_rst_n,

    input  wire       core_clk,
    input  wire       ctrl_clk,
    input  wire       sdram_clk,
    input  wire       tx_clk,

    input  wire       pll_core_lock,
    input  wire       pll_sdram_lock,
    input  wire       pll_tx_lock,

    // rx, tx, sdram, core, ctrl; rx resets inside the link receiver
    input  wire [4:0] soft_reset_req,

    output wire       chip_rst,
    output wire       tx_rst,
    output wire       sdram_rst,
    output wire       sdram_chip_rst,
    output wire       core_rst,
    output wire       ctrl_rst
);

    // power-on hold on the board reference, which runs before any PLL locks
    /* verilator lint_off PROCASSINIT */
    reg [7:0] power_on = 8'd0;
    /* verilator lint_on PROCASSINIT */
    wire      board_rst_s;

    sync_bit #(.RESET_VALUE(1)) board_sync (
        .clk(ref_clk), .rst(1'b0), .d(~board_rst_n), .q(board_rst_s));

    always @(posedge ref_clk)
        if (board_rst_s)
            power_on <= 8'd0;
        else if (!power_on[7])
            power_on <= power_on + 1'b1;

    assign chip_rst = ~power_on[7];

    // domain resets: asserted asynchronously, released on their own clock
    wire core_arst  = chip_rst | ~pll_core_lock | soft_reset_req[3];
    wire ctrl_arst  = chip_rst | ~pll_core_lock | soft_reset_req[4];
    wire sdram_arst = chip_rst | ~pll_sdram_lock | soft_reset_req[2];
    wire tx_arst    = chip_rst | ~pll_tx_lock | soft_reset_req[1] | soft_reset_req[3];

    reset_sync core_sync  (.clk(core_clk),  .arst(core_arst),  .rst(core_rst));
    reset_sync ctrl_sync  (.clk(ctrl_clk),  .arst(ctrl_arst),  .rst(ctrl_rst));
    reset_sync sdram_sync (.clk(sdram_clk), .arst(sdram_arst), .rst(sdram_rst));
    reset_sync tx_sync    (.clk(tx_clk),    .arst(tx_arst),    .rst(tx_rst));

    // chip reset on the sdram clock, which tells the controllers' power-up
    // wait from a reset of their domain alone
    reset_sync sdram_chip_sync (.clk(sdram_clk), .arst(chip_rst), .rst(sdram_chip_rst));

endmodule
