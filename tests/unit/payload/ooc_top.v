module ooc_top (
    input  wire chip_rst, clk, rst, sdram_clk, sdram_rst, sdram_clk_shift,
    input  wire [3:0] pw_valid, input wire [23:0] pw_block, input wire [47:0] pw_slot,
    input  wire [35:0] pw_bytes, output wire [3:0] pw_ready,
    output wire pb_rd_en, output wire [10:0] pb_rd_addr, input wire [63:0] pb_rd_data,
    output wire pb_free_valid, output wire [5:0] pb_free_block,
    input  wire pr_valid, input wire [11:0] pr_slot, input wire [8:0] pr_bytes, output wire pr_ready,
    output wire prd_valid, prd_last, prd_lost, output wire [63:0] prd_data,
    output wire ev_payload_write, ev_payload_read, ev_payload_lost, ev_sdram_reissue,
    output wire err_valid, output wire [7:0] err_code, output wire [31:0] err_info,
    output wire [3:0] sda_command, sdb_command, output wire [1:0] sda_ba, sdb_ba,
    output wire [11:0] sda_addr, sdb_addr, output wire [3:0] sda_dqm, sdb_dqm,
    inout  wire [31:0] sda_dq, sdb_dq
);

    // the store and both controllers as on the chip, so that the request
    // and return queues are timed into the controllers they feed
    wire        a_cmd_valid, a_cmd_ready, a_cmd_running, a_ret_valid, a_ret_running;
    wire        b_cmd_valid, b_cmd_ready, b_cmd_running, b_ret_valid, b_ret_running;
    wire [32:0] a_cmd_data, a_ret_data, b_cmd_data, b_ret_data;
    wire [9:0]  a_ret_free, b_ret_free;
    wire        channel_a_rst, channel_b_rst;

    reset_stage channel_a_reset (.clk(sdram_clk), .arst(sdram_rst), .rst(channel_a_rst));
    reset_stage channel_b_reset (.clk(sdram_clk), .arst(sdram_rst), .rst(channel_b_rst));

    payload_store payload (.*);

    sdram_ctrl channel_a (
        .clk(sdram_clk), .rst(channel_a_rst), .chip_rst(chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(a_cmd_valid), .cmd_ready(a_cmd_ready), .cmd_data(a_cmd_data), .cmd_running(a_cmd_running),
        .ret_valid(a_ret_valid), .ret_data(a_ret_data), .ret_free(a_ret_free), .ret_running(a_ret_running),
        .init_done(), .refresh_owed(), .refresh_forced(), .sd_clk(), .sd_cke(),
        .sd_cs_n(sda_command[3]), .sd_ras_n(sda_command[2]), .sd_cas_n(sda_command[1]), .sd_we_n(sda_command[0]),
        .sd_ba(sda_ba), .sd_addr(sda_addr), .sd_dqm(sda_dqm), .sd_dq(sda_dq));

    sdram_ctrl channel_b (
        .clk(sdram_clk), .rst(channel_b_rst), .chip_rst(chip_rst), .clk_shift(sdram_clk_shift),
        .cmd_valid(b_cmd_valid), .cmd_ready(b_cmd_ready), .cmd_data(b_cmd_data), .cmd_running(b_cmd_running),
        .ret_valid(b_ret_valid), .ret_data(b_ret_data), .ret_free(b_ret_free), .ret_running(b_ret_running),
        .init_done(), .refresh_owed(), .refresh_forced(), .sd_clk(), .sd_cke(),
        .sd_cs_n(sdb_command[3]), .sd_ras_n(sdb_command[2]), .sd_cas_n(sdb_command[1]), .sd_we_n(sdb_command[0]),
        .sd_ba(sdb_ba), .sd_addr(sdb_addr), .sd_dqm(sdb_dqm), .sd_dq(sdb_dq));

endmodule
