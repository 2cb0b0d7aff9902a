module io_top (
    input  wire        ref_clk_25,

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
    inout  wire [31:0] sdb_dq
);

    // clocks and reset as on the chip
    wire sdram_clk, sdram_clk_shift, sdram_pll_lock, sdram_rst;

    tm_clocks clocks (
        .ref_clk_25(ref_clk_25),
        .core_clk(), .ctrl_clk(), .core_pll_lock(),
        .sdram_clk(sdram_clk), .sdram_clk_shift(sdram_clk_shift), .sdram_pll_lock(sdram_pll_lock),
        .tx_eclk(), .tx_sclk(), .tx_pll_lock());

    reset_sync reset (.clk(sdram_clk), .arst(!sdram_pll_lock), .rst(sdram_rst));

    // Requests come from a free-running shift register and the returned
    // words are folded into one kept register, so that no controller logic
    // is removed and no pin beyond the two channels is needed.
    reg  [32:0] pattern;
    wire [32:0] a_ret_data, b_ret_data;
    wire        a_ret_valid, b_ret_valid;
    (* keep *) reg [32:0] folded;

    always @(posedge sdram_clk or posedge sdram_rst)
        if (sdram_rst) begin
            pattern <= 33'h1_2345_6789;
            folded  <= 33'd0;
        end else begin
            pattern <= {pattern[31:0], pattern[32] ^ pattern[19]};
            folded  <= folded ^ (a_ret_valid ? a_ret_data : 33'd0) ^ (b_ret_valid ? b_ret_data : 33'd0);
        end

    sdram_ctrl channel_a (
        .clk(sdram_clk), .rst(sdram_rst), .chip_rst(sdram_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(pattern[3]), .cmd_ready(), .cmd_data(pattern), .cmd_running(1'b1),
        .ret_valid(a_ret_valid), .ret_data(a_ret_data), .ret_free({pattern[9:1], 1'b0}), .ret_running(1'b1),
        .init_done(), .refresh_owed(), .refresh_forced(),
        .sd_clk(sda_clk), .sd_cke(sda_cke), .sd_cs_n(sda_cs_n), .sd_ras_n(sda_ras_n), .sd_cas_n(sda_cas_n),
        .sd_we_n(sda_we_n), .sd_ba(sda_ba), .sd_addr(sda_addr), .sd_dqm(sda_dqm), .sd_dq(sda_dq));

    sdram_ctrl channel_b (
        .clk(sdram_clk), .rst(sdram_rst), .chip_rst(sdram_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(pattern[7]), .cmd_ready(), .cmd_data(~pattern), .cmd_running(1'b1),
        .ret_valid(b_ret_valid), .ret_data(b_ret_data), .ret_free({pattern[11:3], 1'b0}), .ret_running(1'b1),
        .init_done(), .refresh_owed(), .refresh_forced(),
        .sd_clk(sdb_clk), .sd_cke(sdb_cke), .sd_cs_n(sdb_cs_n), .sd_ras_n(sdb_ras_n), .sd_cas_n(sdb_cas_n),
        .sd_we_n(sdb_we_n), .sd_ba(sdb_ba), .sd_addr(sdb_addr), .sd_dqm(sdb_dqm), .sd_dq(sdb_dq));

endmodule
