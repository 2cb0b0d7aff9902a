`timescale 1ns / 1ps

module tb_sdram_ctrl #(
    parameter integer SDRAM_CLOCK_PHASE = 180
);

    // clocks from the PLL model, as on the chip
    reg  ref_clk     = 1'b0;
    reg  chip_hold   = 1'b1;
    reg  domain_hold = 1'b0;
    wire clk, clk_shift, pll_lock;

    always #20.0 ref_clk = ~ref_clk;

    tm_clocks #(.SDRAM_CLOCK_PHASE(SDRAM_CLOCK_PHASE)) clocks (
        .ref_clk_25(ref_clk),
        .core_clk(), .ctrl_clk(), .core_pll_lock(),
        .sdram_clk(clk), .sdram_clk_shift(clk_shift), .sdram_pll_lock(pll_lock),
        .tx_eclk(), .tx_sclk(), .tx_pll_lock());

    // a chip reset resets the domain too, a domain reset leaves the chip alone
    wire rst, chip_rst;

    // 100 us
    localparam integer POWERUP_CYCLES = 12500;

    reset_sync reset (.clk(clk), .arst(chip_hold || domain_hold || !pll_lock), .rst(rst));
    reset_sync chip_reset (.clk(clk), .arst(chip_hold), .rst(chip_rst));

    // command and return ports, driven straight from the testbench
    reg  [32:0] cmd_queue [0:4095];
    integer     cmd_head = 0, cmd_tail = 0;
    reg         cmd_valid;
    reg  [32:0] cmd_data;
    wire        cmd_ready;
    wire        ret_valid;
    wire [32:0] ret_data;
    wire        init_done, refresh_forced;
    wire [3:0]  refresh_owed;

    wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [11:0] sd_addr;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq;
    wire [31:0] timing_errors, refresh_errors, refresh_gaps, rows_decayed;
    wire [31:0] refresh_count, words_written, words_read;
    wire        model_ready;
    wire signed [31:0] command_setup_ps, command_hold_ps, write_setup_ps, write_hold_ps;
    wire signed [31:0] read_setup_ps, read_hold_ps;

    sdram_ctrl ctrl (
        .clk(clk), .rst(rst), .chip_rst(chip_rst), .clk_shift(clk_shift),
        .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_data(cmd_data), .cmd_running(1'b1),
        .ret_valid(ret_valid), .ret_data(ret_data), .ret_free(10'd512), .ret_running(1'b1),
        .init_done(init_done), .refresh_owed(refresh_owed), .refresh_forced(refresh_forced),
        .sd_clk(sd_clk), .sd_cke(sd_cke), .sd_cs_n(sd_cs_n), .sd_ras_n(sd_ras_n),
        .sd_cas_n(sd_cas_n), .sd_we_n(sd_we_n), .sd_ba(sd_ba), .sd_addr(sd_addr),
        .sd_dqm(sd_dqm), .sd_dq(sd_dq));

    sdram_model part (
        .clk(sd_clk), .cke(sd_cke), .cs_n(sd_cs_n), .ras_n(sd_ras_n), .cas_n(sd_cas_n),
        .we_n(sd_we_n), .ba(sd_ba), .addr(sd_addr), .dqm(sd_dqm), .dq(sd_dq),
        .refresh_gap_expected(1'b0), .domain_reset(1'b0), .capture_clk(clk),
        .timing_errors(timing_errors), .refresh_errors(refresh_errors),
        .refresh_gaps(refresh_gaps), .rows_decayed(rows_decayed),
        .refresh_count(refresh_count), .words_written(words_written),
        .words_read(words_read), .ready(model_ready),
        .command_setup_ps(command_setup_ps), .command_hold_ps(command_hold_ps),
        .write_setup_ps(write_setup_ps), .write_hold_ps(write_hold_ps),
        .read_setup_ps(read_setup_ps), .read_hold_ps(read_hold_ps));

    always @(*) begin
        cmd_valid = cmd_head != cmd_tail;
        cmd_data  = cmd_queue[cmd_head % 4096];
    end

    always @(posedge clk)
        if (cmd_valid && cmd_ready)
            cmd_head <= cmd_head + 1;

    // expected return stream
    reg  [32:0] expect_queue [0:8191];
    integer     expect_head = 0, expect_tail = 0;
    integer     failures = 0, inits = 0, checked = 0;

    always @(posedge clk)
        if (ret_valid) begin
            if (ret_data === {1'b1, 32'd2}) begin
                inits = inits + 1;
            end else if (expect_head == expect_tail) begin
                $display("FAIL %0.1f ns: unexpected return entry %h", $realtime, ret_data);
                failures = failures + 1;
            end else begin
                if (ret_data !== expect_queue[expect_head % 8192]) begin
                    $display("FAIL %0.1f ns: return entry %h, expected %h", $realtime, ret_data,
                             expect_queue[expect_head % 8192]);
                    failures = failures + 1;
                end
                expect_head = expect_head + 1;
                checked = checked + 1;
            end
        end

    always @(posedge clk)
        if (failures > 20) begin
            $display("FAIL sdram controller, too many failures");
            $finish;
        end

    initial begin
        #20000000;
        $display("FAIL sdram controller, time-out");
        $finish;
    end

    // shadow of the part, one word per address in use
    reg [31:0] shadow [0:131071];
    reg [31:0] rng = 32'h2545_f491;

    function [31:0] random_next(input [31:0] x);
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            random_next = y ^ (y << 5);
        end
    endfunction

    task request(input write, input integer slot, input integer words);
        integer i;
        begin
            cmd_queue[cmd_tail % 4096] = {1'b1, write, 5'(words - 1), 4'd0, 5'd0, 12'(slot), 5'd0};
            cmd_tail = cmd_tail + 1;
            for (i = 0; i < words; i = i + 1) begin
                if (write) begin
                    rng = random_next(rng);
                    shadow[slot * 32 + i] = rng;
                    cmd_queue[cmd_tail % 4096] = {1'b0, rng};
                    cmd_tail = cmd_tail + 1;
                end else begin
                    expect_queue[expect_tail % 8192] = {1'b0, shadow[slot * 32 + i]};
                    expect_tail = expect_tail + 1;
                end
            end
            expect_queue[expect_tail % 8192] = {1'b1, 32'd1};
            expect_tail = expect_tail + 1;
        end
    endtask

    // cycles from the end of the controller's reset to PRECHARGE ALL on the pins
    integer since_reset = -1;
    integer restart_cycles = -1;

    always @(posedge clk)
        if (rst) begin
            since_reset    <= 0;
            restart_cycles <= -1;
        end else if (since_reset >= 0) begin
            since_reset <= since_reset + 1;
            if (restart_cycles < 0 && !sd_cs_n && !sd_ras_n && sd_cas_n && !sd_we_n && sd_addr[10])
                restart_cycles <= since_reset;
        end

    task automatic check_restart(input integer least, input integer most, input [8*40-1:0] what);
        begin
            @(negedge rst);
            wait (restart_cycles >= 0);
            $display("%0s: PRECHARGE ALL %0d cycles after the reset", what, restart_cycles);
            if (restart_cycles < least || restart_cycles > most) begin
                $display("FAIL %0.1f ns: %0s, PRECHARGE ALL %0d cycles after the reset, wanted %0d to %0d",
                         $realtime, what, restart_cycles, least, most);
                failures = failures + 1;
            end
        end
    endtask

    integer n, slot, words;

    initial begin
        $display("SDRAM clock phase %0d degrees, read latency %0d", SDRAM_CLOCK_PHASE, ctrl.READ_LATENCY);
        wait (pll_lock);
        repeat (8) @(posedge clk);
        chip_hold = 1'b0;
        check_restart(POWERUP_CYCLES, POWERUP_CYCLES + 100, "power-up");
        wait (inits == 1);

        // every slot used is written before it is read
        for (n = 0; n < 64; n = n + 1)
            request(1, n, 32);
        for (n = 0; n < 600; n = n + 1) begin
            rng   = random_next(rng);
            slot  = rng % 64;
            words = 2 * (1 + (rng >> 8) % 16);
            request((rng >> 16) % 2, slot, words);
            if ((rng >> 20) % 4 == 0)
                request(0, slot, words);
            while (cmd_tail - cmd_head > 256)
                @(negedge clk);
        end
        wait (expect_head == expect_tail);

        // a domain reset in mid burst, after which the part is initialized
        // again without the power-up wait
        for (n = 0; n < 16; n = n + 1)
            request(1, n, 32);
        wait (sd_cs_n == 1'b0 && sd_we_n == 1'b0 && sd_cas_n == 1'b0);
        #21.3 domain_hold = 1'b1;
        #500 domain_hold = 1'b0;
        cmd_head = cmd_tail;
        expect_head = expect_tail;
        check_restart(0, 16, "sdram reset alone");
        wait (inits == 2);
        for (n = 0; n < 16; n = n + 1)
            request(1, n, 32);
        for (n = 0; n < 16; n = n + 1)
            request(0, n, 32);
        wait (expect_head == expect_tail);

        // a chip reset waits the whole power-up time, and a domain reset
        // during that wait starts it again
        chip_hold = 1'b1;
        #500 chip_hold = 1'b0;
        cmd_head = cmd_tail;
        expect_head = expect_tail;
        #50000 domain_hold = 1'b1;
        #500 domain_hold = 1'b0;
        check_restart(POWERUP_CYCLES, POWERUP_CYCLES + 100, "sdram reset in the power-up wait");
        wait (inits == 3);
        for (n = 0; n < 16; n = n + 1)
            request(0, n, 32);
        wait (expect_head == expect_tail);
        #1000;

        if (timing_errors != 0 || refresh_errors != 0)
            failures = failures + 1;
        if (read_setup_ps > 100000 || read_hold_ps > 100000) begin
            $display("FAIL no read word was captured inside its window");
            failures = failures + 1;
        end
        $display("%0d entries checked, %0d words written, %0d read, %0d refreshes, %0d timing errors",
                 checked, words_written, words_read, refresh_count, timing_errors);
        $display("margins (ps): command setup %0d hold %0d, write setup %0d hold %0d, read setup %0d hold %0d",
                 command_setup_ps, command_hold_ps, write_setup_ps, write_hold_ps,
                 read_setup_ps, read_hold_ps);
        if (failures == 0 && checked > 1000)
            $display("PASS sdram controller");
        else
            $display("FAIL sdram controller, %0d failures", failures);
        $finish;
    end

endmodule
