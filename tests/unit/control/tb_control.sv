`timescale 1ns/1ps

module tb_control;

    localparam [31:0] LATE_WORD    = 32'hDEADBEEF;
    localparam [31:0] REFUSED_WORD = 32'hDEADC0DE;
    localparam [31:0] UNLOCK_KEY   = 32'h474F4C44;

    localparam [7:0] CMD_WRITE = 8'h01;
    localparam [7:0] CMD_READ  = 8'h02;

    // ctrl registers
    localparam [15:0] ID          = 16'h0000;
    localparam [15:0] SCRATCH     = 16'h0001;
    localparam [15:0] STATUS      = 16'h0002;
    localparam [15:0] ALERT_CAUSE = 16'h0003;
    localparam [15:0] ALERT_MASK  = 16'h0004;
    localparam [15:0] SOFT_RESET  = 16'h0005;
    localparam [15:0] FL_COMMAND  = 16'h0010;
    localparam [15:0] FL_ADDRESS  = 16'h0011;
    localparam [15:0] FL_STATUS   = 16'h0012;
    localparam [15:0] FL_UNLOCK   = 16'h0013;
    localparam [15:0] FL_BUFFER   = 16'h0040;

    // core registers
    localparam [15:0] HIGH_WM     = 16'h0100;
    localparam [15:0] LOW_WM      = 16'h0101;
    localparam [15:0] REPLAY      = 16'h0102;
    localparam [15:0] SCRUB_EN    = 16'h0103;
    localparam [15:0] SCRUB_INT   = 16'h0104;
    localparam [15:0] ECC_INJECT  = 16'h0105;
    localparam [15:0] SNAPSHOT    = 16'h0108;
    localparam [15:0] LINK_STATUS = 16'h0110;
    localparam [15:0] TIMESTAMP   = 16'h0111;
    localparam [15:0] PB_BLOCKS   = 16'h0112;
    localparam [15:0] TOKENS      = 16'h0114;
    localparam [15:0] QUEUES      = 16'h0118;
    localparam [15:0] FREE_ROWS   = 16'h011C;
    localparam [15:0] LOG_STATUS  = 16'h0120;
    localparam [15:0] LOG_LOST    = 16'h0121;
    localparam [15:0] LOG_POP     = 16'h0122;
    localparam [15:0] LOG_CODE    = 16'h0123;
    localparam [15:0] LOG_INFO    = 16'h0124;
    localparam [15:0] LOG_TIME    = 16'h0125;
    localparam [15:0] COUNTERS    = 16'h0200;

    integer errors = 0;
    integer checks = 0;

    task automatic check(input bit condition, input string what);
        checks = checks + 1;
        if (!condition) begin
            errors = errors + 1;
            $display("FAIL at %0t ns: %s", $time, what);
        end
    endtask

    task automatic expect_word(input [31:0] got, input [31:0] want, input string what);
        check(got === want, $sformatf("%s: got %08x, want %08x", what, got, want));
    endtask

    // clocks
    reg  ctrl_clk = 0;
    reg  core_clk = 0;
    bit  core_clock_on = 1;

    always #10 ctrl_clk = ~ctrl_clk;
    always begin
        #5.556;
        if (core_clock_on)
            core_clk = ~core_clk;
    end

    // resets, as the reset generator combines them
    reg        chip_rst = 1;
    reg        core_hold = 0;
    wire [4:0] soft_reset_req;
    wire       ctrl_rst;
    wire       core_rst;
    wire       rx_rst    = chip_rst | soft_reset_req[0] | soft_reset_req[3];
    wire       tx_rst    = chip_rst | soft_reset_req[1] | soft_reset_req[3];
    wire       sdram_rst = chip_rst | soft_reset_req[2];

    reset_sync ctrl_sync (.clk(ctrl_clk), .arst(chip_rst | soft_reset_req[4]), .rst(ctrl_rst));
    reset_sync core_sync (.clk(core_clk), .arst(chip_rst | soft_reset_req[3] | core_hold), .rst(core_rst));

    // host port
    reg  spi_sck = 0;
    reg  spi_cs_n = 1;
    reg  spi_mosi = 0;
    wire spi_miso;
    reg  miso_at_host = 0;
    wire alert_n;

    // board and pad delay on the way back
    always @(spi_miso) miso_at_host <= #8 spi_miso;

    // flash
    wire flash_cs_n;
    wire flash_mosi;
    tri1 flash_miso;
    wire flash_wp_n;
    wire flash_hold_n;
    wire flash_cclk = ctrl.flash_clock.CCLK;

    // levels
    reg pll_core_lock = 1;
    reg pll_sdram_lock = 1;
    reg pll_tx_lock = 1;
    reg link_up = 0;

    // register bus
    wire        creg_req;
    wire        creg_write;
    wire [11:0] creg_addr;
    wire [31:0] creg_wdata;
    wire        creg_ack;
    wire [31:0] creg_rdata;
    wire        creg_ready;
    wire        log_pending;
    wire        log_overflow;

    control ctrl (
        .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .chip_rst(chip_rst),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .alert_n(alert_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n),
        .pll_core_lock(pll_core_lock), .pll_sdram_lock(pll_sdram_lock), .pll_tx_lock(pll_tx_lock),
        .link_up(link_up), .rx_rst(rx_rst), .tx_rst(tx_rst), .sdram_rst(sdram_rst),
        .core_rst(core_rst), .log_pending(log_pending), .log_overflow(log_overflow),
        .soft_reset_req(soft_reset_req),
        .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .creg_ready(creg_ready));

    spi_flash_model flash (
        .cs_n(flash_cs_n), .sck(flash_cclk), .mosi(flash_mosi), .miso(flash_miso),
        .wp_n(flash_wp_n), .hold_n(flash_hold_n));

    // core side
    reg [3:0]   ev_slice [0:7];
    reg [8:0]   ev_link = 0;
    reg [3:0]   ev_payload = 0;
    reg [7:0]   err_valid = 0;
    reg [63:0]  err_code = 0;
    reg [255:0] err_info = 0;

    wire [10:0] high_watermark;
    wire [10:0] low_watermark;
    wire [15:0] replay_timeout;
    wire        scrub_enable;
    wire [15:0] scrub_interval;
    wire [3:0]  ecc_inject_valid;
    wire        ecc_inject_store;
    wire [6:0]  ecc_inject_bit;
    wire        ecc_inject_sticky;

    core_regs core (
        .core_clk(core_clk), .core_rst(core_rst), .chip_rst(chip_rst),
        .creg_req(creg_req), .creg_write(creg_write), .creg_addr(creg_addr),
        .creg_wdata(creg_wdata), .creg_ack(creg_ack), .creg_rdata(creg_rdata),
        .creg_ready(creg_ready), .log_pending(log_pending), .log_overflow(log_overflow),
        .ev_post(ev_slice[0]), .ev_arrival(ev_slice[1]), .ev_match_expected(ev_slice[2]),
        .ev_match_unexpected(ev_slice[3]), .ev_post_refused(ev_slice[4]),
        .ev_ecc_corrected(ev_slice[5]), .ev_ecc_double(ev_slice[6]), .ev_compact_row(ev_slice[7]),
        .ev_crc_error(ev_link[0]), .ev_discard_full(ev_link[1]), .ev_frame_abort(ev_link[2]),
        .ev_nak_sent(ev_link[3]), .ev_nak_received(ev_link[4]), .ev_replay(ev_link[5]),
        .ev_retrain(ev_link[6]), .ev_duplicate(ev_link[7]), .ev_seq_gap(ev_link[8]),
        .ev_payload_write(ev_payload[0]), .ev_payload_read(ev_payload[1]),
        .ev_payload_lost(ev_payload[2]), .ev_sdram_reissue(ev_payload[3]),
        .link_up(link_up),
        .tokens_in_use_0(11'd101), .tokens_in_use_1(11'd202), .tokens_in_use_2(11'd303),
        .tokens_in_use_3(11'd1016),
        .rendezvous_state(4'b1010),
        .prq_count({12'd2032, 12'd3, 12'd2, 12'd1}),
        .umq_count({11'd1016, 11'd30, 11'd20, 11'd10}),
        .prq_free_rows({9'd256, 9'd5, 9'd6, 9'd7}),
        .umq_free_rows({9'd2, 9'd50, 9'd60, 9'd70}),
        .pb_blocks_in_use(7'd64),
        .err_valid(err_valid), .err_code(err_code), .err_info(err_info),
        .high_watermark(high_watermark), .low_watermark(low_watermark),
        .replay_timeout(replay_timeout), .scrub_enable(scrub_enable),
        .scrub_interval(scrub_interval), .ecc_inject_valid(ecc_inject_valid),
        .ecc_inject_store(ecc_inject_store), .ecc_inject_bit(ecc_inject_bit),
        .ecc_inject_sticky(ecc_inject_sticky));

    // counter reference: index {group, event} as in the register map
    function automatic bit counter_exists(input integer index);
        counter_exists = index < 32 || (index >= 32 && index < 41) || (index >= 48 && index < 52);
    endfunction

    wire [63:0] event_pins;

    genvar gs;
    generate
        for (gs = 0; gs < 4; gs = gs + 1) begin : pins
            assign event_pins[8*gs +: 8] = {ev_slice[7][gs], ev_slice[6][gs], ev_slice[5][gs],
                                            ev_slice[4][gs], ev_slice[3][gs], ev_slice[2][gs],
                                            ev_slice[1][gs], ev_slice[0][gs]};
        end
    endgenerate
    assign event_pins[63:32] = {12'd0, ev_payload, 7'd0, ev_link};

    longint model_live [0:63];
    longint model_shadow [0:63];
    bit     model_event [0:63];
    bit     events_on = 0;
    integer event_percent = 30;

    initial
        for (int i = 0; i < 64; i++) begin
            model_live[i]   = 0;
            model_shadow[i] = 0;
            model_event[i]  = 0;
        end

    // mirrors the counting rule: an event is counted the cycle after its pulse,
    // and a written value takes the event of its own cycle on top
    bit model_busy = 0;

    always @(posedge core_clk) begin
        if (core_rst) begin
            for (int i = 0; i < 64; i++) begin
                model_live[i]   = 0;
                model_shadow[i] = 0;
                model_event[i]  = 0;
            end
            model_busy = 0;
        end else if (model_busy || events_on || core.snapshot || core.counter_write) begin
            if (core.snapshot)
                for (int i = 0; i < 64; i++)
                    model_shadow[i] = model_live[i];
            model_busy = 0;
            for (int i = 0; i < 64; i++) begin
                if (core.counter_write && core.counter_index == i)
                    model_live[i] = (core.bus_wdata + model_event[i]) & 32'hFFFFFFFF;
                else
                    model_live[i] = (model_live[i] + model_event[i]) & 32'hFFFFFFFF;
                model_event[i] = counter_exists(i) && event_pins[i];
                model_busy = model_busy | model_event[i];
            end
        end
    end

    // event stimulus, driven away from the sampling edge
    bit stimulus_on = 0;

    always @(negedge core_clk)
        if (events_on || stimulus_on) begin
            for (int k = 0; k < 8; k++)
                for (int s = 0; s < 4; s++)
                    ev_slice[k][s] <= events_on && ($urandom % 100) < event_percent;
            for (int k = 0; k < 9; k++)
                ev_link[k] <= events_on && ($urandom % 100) < event_percent;
            for (int k = 0; k < 4; k++)
                ev_payload[k] <= events_on && ($urandom % 100) < event_percent;
            stimulus_on <= events_on;
        end

    // SPI host model
    real half_period = 40.0;

    function automatic real cs_setup();
        cs_setup = half_period > 60.0 ? half_period : 60.0;
    endfunction

    // chip select low, the bits, chip select high
    task automatic spi_drive(input [63:0] out_bits, input integer bits, output [63:0] in_bits);
        in_bits  = 64'd0;
        spi_cs_n = 0;
        #(cs_setup());
        for (int i = 0; i < bits; i++) begin
            spi_mosi = out_bits[63 - i];
            #(half_period);
            spi_sck = 1;
            in_bits = {in_bits[62:0], miso_at_host};
            #(half_period);
            spi_sck = 0;
        end
        #(cs_setup());
        spi_cs_n = 1;
        spi_mosi = 0;
    endtask

    task automatic spi_frame(input [7:0] command, input [15:0] address, input [31:0] data,
                             input integer bits, output [31:0] read_back);
        reg [63:0] out_bits;
        reg [63:0] in_bits;
        out_bits = command == CMD_READ ? {command, address, 8'h00, 32'h0} : {command, address, data, 8'h00};
        #($urandom_range(0, 19));
        spi_drive(out_bits, bits, in_bits);
        #(cs_setup() + 40.0);
        read_back = in_bits[31:0];
    endtask

    task automatic write_reg(input [15:0] address, input [31:0] data);
        reg [31:0] unused;
        spi_frame(CMD_WRITE, address, data, 56, unused);
    endtask

    task automatic read_reg(input [15:0] address, output [31:0] data);
        spi_frame(CMD_READ, address, 32'd0, 64, data);
    endtask

    task automatic expect_reg(input [15:0] address, input [31:0] want, input string what);
        reg [31:0] got;
        read_reg(address, got);
        expect_word(got, want, $sformatf("%s (%04x)", what, address));
    endtask

    task automatic clear_status();
        write_reg(STATUS, 32'h000F0000);
    endtask

    // soft reset pulse widths, in ctrl cycles
    integer pulse_cycles [0:4];
    integer pulse_seen [0:4];
    bit     ctrl_rst_during_pulse;

    initial
        for (int i = 0; i < 5; i++) begin
            pulse_cycles[i] = 0;
            pulse_seen[i]   = 0;
        end

    always @(posedge ctrl_clk)
        for (int i = 0; i < 5; i++)
            if (soft_reset_req[i]) begin
                pulse_cycles[i] = pulse_cycles[i] + 1;
                if (i == 4 && ctrl_rst)
                    ctrl_rst_during_pulse = 1;
            end

    // end of the last ctrl reset and the last chip select fall
    realtime ctrl_rst_end = 0;
    realtime cs_fall = 0;

    always @(negedge ctrl_rst) ctrl_rst_end = $realtime;
    always @(negedge spi_cs_n) cs_fall = $realtime;

    always @(negedge soft_reset_req[0]) pulse_seen[0] = pulse_seen[0] + 1;
    always @(negedge soft_reset_req[1]) pulse_seen[1] = pulse_seen[1] + 1;
    always @(negedge soft_reset_req[2]) pulse_seen[2] = pulse_seen[2] + 1;
    always @(negedge soft_reset_req[3]) pulse_seen[3] = pulse_seen[3] + 1;
    always @(negedge soft_reset_req[4]) pulse_seen[4] = pulse_seen[4] + 1;

    // ECC inject pulses seen per slice
    integer inject_seen [0:3];

    initial
        for (int i = 0; i < 4; i++)
            inject_seen[i] = 0;

    always @(posedge core_clk)
        for (int i = 0; i < 4; i++)
            if (ecc_inject_valid[i])
                inject_seen[i] = inject_seen[i] + 1;

    // flash activity
    integer flash_selects = 0;

    always @(negedge flash_cs_n) flash_selects = flash_selects + 1;

    task automatic wait_core_ready();
        integer n;
        n = 0;
        while (!ctrl.ready_s && n < 2000) begin
            @(posedge ctrl_clk);
            n = n + 1;
        end
        check(ctrl.ready_s, "core register bus ready");
    endtask

    // core cycles of each register-bus access, from the request toggle at the
    // core_regs input to the acknowledgement; SNAPSHOT and counter writes wait
    // for the counter drain, every other access takes a fixed time
    localparam integer ENGINE_ACCESS_LIMIT = 100;
    localparam integer PLAIN_ACCESS_LIMIT  = 8;

    integer access_cycles = 0;
    integer longest_engine_access = 0;
    integer longest_plain_access = 0;
    integer engine_accesses = 0;
    bit     engine_access;

    always @(posedge core_clk)
        if (!creg_ready || creg_req == creg_ack) begin
            access_cycles = 0;
        end else begin
            access_cycles = access_cycles + 1;
            engine_access = creg_write && (creg_addr == 12'h108 || creg_addr[11:6] == 6'b001000);
            if (engine_access && access_cycles == 1)
                engine_accesses = engine_accesses + 1;
            if (engine_access && access_cycles > longest_engine_access)
                longest_engine_access = access_cycles;
            if (!engine_access && access_cycles > longest_plain_access)
                longest_plain_access = access_cycles;
        end

    // no unknown output from the first clock edge on
    integer unknown_outputs = 0;

    wire [161:0] watched = {alert_n, spi_miso, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n,
                            flash_cclk, soft_reset_req, creg_req, creg_write, creg_addr, creg_wdata,
                            creg_ack, creg_rdata, creg_ready, log_pending, log_overflow,
                            high_watermark, low_watermark, replay_timeout, scrub_enable,
                            scrub_interval, ecc_inject_valid, ecc_inject_store, ecc_inject_bit,
                            ecc_inject_sticky};

    // a reduction, because $isunknown of a concatenation misreads wires in Icarus
    always @(posedge ctrl_clk)
        if ($time > 30 && (^watched) === 1'bx) begin
            if (unknown_outputs < 5)
                $display("FAIL at %0t: unknown output %b", $realtime, watched);
            unknown_outputs = unknown_outputs + 1;
        end

    `include "tb_control_tests.svh"

    initial begin
        for (int k = 0; k < 8; k++)
            ev_slice[k] = 4'd0;
        ctrl_rst_during_pulse = 0;
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_control.vcd");
            $dumpvars(0, tb_control);
        end

        #205;
        chip_rst = 0;
        wait_core_ready();

        // a short run for the four-state simulator
        if ($test$plusargs("quick")) begin
            test_reset_values();
            test_register_access();
            finish_run();
        end

        test_rates();
        test_reset_values();
        test_register_access();
        test_cut_frames();
        test_unknown_command();
        test_core_in_reset();
        test_reset_edge_sweep();
        test_late_read();
        test_snapshot();
        test_counter_write_race();
        test_error_log();
        test_alert();
        test_flash();
        test_soft_reset();
        test_frames_across_ctrl_reset();

        finish_run();
    end

    task automatic finish_run();
        $display("longest core access: %0d cycles for %0d SNAPSHOT and counter writes, %0d for the rest",
                 longest_engine_access, engine_accesses, longest_plain_access);
        check(longest_engine_access <= ENGINE_ACCESS_LIMIT,
              $sformatf("SNAPSHOT or counter write took %0d core cycles", longest_engine_access));
        check(longest_plain_access <= PLAIN_ACCESS_LIMIT,
              $sformatf("core register access took %0d core cycles", longest_plain_access));
        check(unknown_outputs == 0, $sformatf("%0d cycles with an unknown output", unknown_outputs));
        check(flash.faults == 0, $sformatf("flash model protocol faults: %0d", flash.faults));
        if (errors == 0)
            $display("tb_control: PASS (%0d checks)", checks);
        else
            $display("tb_control: FAIL (%0d of %0d checks failed)", errors, checks);
        $finish;
    endtask

    initial begin
        #50_000_000;
        $display("tb_control: FAIL (time-out)");
        $finish;
    end

endmodule
