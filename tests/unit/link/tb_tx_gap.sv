`timescale 1ps/1ps
`include "tm_defs.vh"

module tb_tx_gap;
    reg core_clk = 0, tx_sclk = 0, tx_eclk = 0;
    reg chip_rst = 1, core_rst = 1, tx_rst = 1;

    always #5556 core_clk = ~core_clk;
    always #1667 tx_eclk = ~tx_eclk;
    always @(posedge tx_eclk) tx_sclk <= ~tx_sclk;

    reg         txf_valid = 0;
    wire        txf_ready;
    reg  [63:0] txf_data = 0;
    reg         txf_last = 0;
    reg         txf_half = 0;
    wire        lnk_out_clk, lnk_out_frame;
    wire [7:0]  lnk_out_data;

    link_tx dut (
        .chip_rst(chip_rst), .core_clk(core_clk), .core_rst(core_rst),
        .txf_valid(txf_valid), .txf_ready(txf_ready), .txf_data(txf_data),
        .txf_last(txf_last), .txf_half(txf_half),
        .tx_train(1'b0), .tx_rx_locked(1'b1),
        .tx_eclk(tx_eclk), .tx_sclk(tx_sclk), .tx_rst(tx_rst),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data));

    // frames on the wire, from the code register ahead of the gearing
    integer in_frame = 0, sent = 0, aborted = 0;

    always @(posedge tx_sclk) begin
        if (dut.out_code == `FL_SOF) begin
            in_frame = 1;
        end else if (in_frame && dut.out_code == `FL_EOF) begin
            in_frame = 0;
            sent = sent + 1;
        end else if (in_frame && dut.out_code != `FL_BODY) begin
            in_frame = 0;
            aborted = aborted + 1;
        end
    end

    task automatic put(input integer beat, input integer last);
        begin
            txf_valid <= 1;
            txf_data  <= {32'h0, `FT_CMPL, 28'(beat)};
            txf_last  <= last;
            txf_half  <= last;
            @(posedge core_clk);
            while (!txf_ready) @(posedge core_clk);
            txf_valid <= 0;
            txf_last  <= 0;
            txf_half  <= 0;
        end
    endtask

    localparam FRAMES = 16;
    integer gap, frame, sent_before, aborted_before, failures;

    initial begin
        failures = 0;
        repeat (4) @(posedge core_clk);
        chip_rst = 0;
        repeat (4) @(posedge core_clk);
        core_rst = 0;
        tx_rst = 0;
        repeat (100) @(posedge core_clk);

        // CMPL-sized frames of 4 beats, the pause between beats 1 and 2.
        // The specification's outbound frame selection says that such a
        // frame is still sent whole, so any abort fails.
        for (gap = 0; gap <= 4; gap = gap + 1) begin
            sent_before = sent;
            aborted_before = aborted;
            for (frame = 0; frame < FRAMES; frame = frame + 1) begin
                put(0, 0);
                put(1, 0);
                repeat (gap) @(posedge core_clk);
                put(2, 0);
                put(3, 1);
                repeat (40) @(posedge core_clk);
            end
            $display("pause of %0d core cycles after beat 1: %0d of %0d frames sent, %0d aborted",
                     gap, sent - sent_before, FRAMES, aborted - aborted_before);
            if (aborted != aborted_before || sent - sent_before != FRAMES)
                failures = failures + 1;
        end

        if (failures != 0)
            $display("FAIL tx_gap: %0d of 5 pause lengths abort frames on the wire", failures);
        else
            $display("PASS tx_gap: every frame sent whole");
        $finish;
    end
endmodule
