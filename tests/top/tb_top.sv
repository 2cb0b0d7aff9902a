`timescale 1ps/1ps

// flash clock: the configuration clock pin is reached through USRMCLK
`ifndef TB_FLASH_SCK
`define TB_FLASH_SCK dut.ctrl.flash_clock.CCLK
`endif

// refresh stall: the controllers' own forced-refresh level is held high, so
// they issue refreshes back to back and start no request
`ifndef TB_REFRESH_A
`define TB_REFRESH_A dut.channel_a.refresh_forced
`define TB_REFRESH_B dut.channel_b.refresh_forced
`endif

// resets of every domain, for the check that starts when they have ended
`ifndef TB_RESETS
`define TB_RESETS {dut.chip_rst, dut.tx_rst, dut.sdram_rst, dut.core_rst, dut.ctrl_rst}
`endif

// a netlist run has none of the internal names that the port monitors use
`ifdef TB_NO_PATH_TRACE
`define TB_NO_PORT_MONITOR
`endif

module tb_top;

    localparam [15:0] REG_ID = 16'h0000, REG_STATUS = 16'h0002, REG_SOFT_RESET = 16'h0005,
                      REG_HIGH_WATERMARK = 16'h0100, REG_ECC_INJECT = 16'h0105;
    localparam [31:0] HIGH_WATERMARK_RESET = 32'd768;
    localparam [31:0] ID_VALUE = 32'h544D0001, LATE_WORD = 32'hDEADBEEF,
                      REFUSED_WORD = 32'hDEADC0DE;
    localparam [3:0]  HOST_RESET = 4'd1, HOST_ECC = 4'd2, HOST_STALL = 4'd3, HOST_ADDRESS = 4'd4,
                      HOST_MASK = 4'd5, HOST_WRITE = 4'd6, HOST_READ = 4'd7;
    localparam [3:0]  HOST_SWEEP = 4'd8;

    // board
    reg ref_clk_25 = 1'b0;
    reg board_rst_n = 1'b0;

    // timing stress (+stress=<n>, 0 is off): phase and period of the
    // reference, and short SDRAM stalls, drawn from n. The period moves in
    // whole picoseconds (25 ppm steps) so that every PLL measures the same one.
    integer stress = 0;
    integer stress_state = 0;
    integer ref_offset_ps = 0;
    integer ref_period_ps = 40000;
    integer stall_mean_ns = 0;
    integer stall_cycles_max = 0;
    reg     case_stall = 1'b0;

    function integer stress_draw(input integer low, input integer high);
        integer value;
        begin
            value = $random(stress_state);
            stress_draw = low + (value & 32'h7FFFFFFF) % (high - low + 1);
        end
    endfunction

    initial begin : reference_clock
        if ($value$plusargs("stress=%d", stress) && stress != 0) begin
            stress_state = stress * 32'h85EBCA6B + 5;
            ref_offset_ps = stress_draw(0, 39999);
            ref_period_ps = 40000 + stress_draw(-4, 4);
            stall_mean_ns = stress_draw(2000, 40000);
            stall_cycles_max = stress_draw(1, 24);
            // every fourth seed keeps the SDRAM timing of the case
            if (stress % 4 == 0)
                stall_cycles_max = 0;
            $display("tb_top: stress %0d: reference offset %0d ps, period %0d ps (%0d ppm), SDRAM stall every %0d ns on average, up to %0d cycles (0 is none)",
                     stress, ref_offset_ps, ref_period_ps, (40000 - ref_period_ps) * 25,
                     stall_mean_ns, stall_cycles_max);
            #(ref_offset_ps);
        end
        forever begin
            #(ref_period_ps / 2) ref_clk_25 = ~ref_clk_25;
            #(ref_period_ps - ref_period_ps / 2) ref_clk_25 = ~ref_clk_25;
        end
    end

    wire        lnk_in_clk, lnk_in_frame;
    wire [7:0]  lnk_in_data;
    wire        lnk_out_clk, lnk_out_frame;
    wire [7:0]  lnk_out_data;

    wire        sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n;
    wire [1:0]  sda_ba;
    wire [11:0] sda_addr;
    wire [3:0]  sda_dqm;
    wire [31:0] sda_dq;
    wire        sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n;
    wire [1:0]  sdb_ba;
    wire [11:0] sdb_addr;
    wire [3:0]  sdb_dqm;
    wire [31:0] sdb_dq;

    reg         spi_sck = 1'b0;
    reg         spi_cs_n = 1'b1;
    reg         spi_mosi = 1'b0;
    wire        spi_miso;
    wire        alert_n;
    wire        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;

    tm_top dut (
        .ref_clk_25(ref_clk_25), .board_rst_n(board_rst_n),
        .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame), .lnk_in_data(lnk_in_data),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data),
        .sda_clk(sda_clk), .sda_cke(sda_cke), .sda_cs_n(sda_cs_n), .sda_ras_n(sda_ras_n),
        .sda_cas_n(sda_cas_n), .sda_we_n(sda_we_n), .sda_ba(sda_ba), .sda_addr(sda_addr),
        .sda_dqm(sda_dqm), .sda_dq(sda_dq),
        .sdb_clk(sdb_clk), .sdb_cke(sdb_cke), .sdb_cs_n(sdb_cs_n), .sdb_ras_n(sdb_ras_n),
        .sdb_cas_n(sdb_cas_n), .sdb_we_n(sdb_we_n), .sdb_ba(sdb_ba), .sdb_addr(sdb_addr),
        .sdb_dqm(sdb_dqm), .sdb_dq(sdb_dq),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
        .alert_n(alert_n),
        .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_miso(flash_miso),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n));

    // ASIC
    wire        host_req;
    wire [3:0]  host_cmd;
    wire [31:0] host_arg;
    reg         host_ack = 1'b0;
    wire        asic_done;
    wire        asic_failed;

    asic_link asic (
        .lnk_in_clk(lnk_in_clk), .lnk_in_frame(lnk_in_frame), .lnk_in_data(lnk_in_data),
        .lnk_out_clk(lnk_out_clk), .lnk_out_frame(lnk_out_frame), .lnk_out_data(lnk_out_data),
        .host_req(host_req), .host_cmd(host_cmd), .host_arg(host_arg), .host_ack(host_ack),
        .done(asic_done), .failed(asic_failed));

    // SDRAM, timing checks on. The models follow the sdram domain reset: the
    // refresh debt runs on across it and the initialization must follow at
    // once (see Resets of one domain).
`ifndef TB_NO_PORT_MONITOR
    wire sdram_domain_reset = dut.sdram_rst;
`else
    wire sdram_domain_reset = 1'b0;
`endif

    wire [31:0] sda_timing, sda_refresh, sda_gaps, sda_decayed, sda_refreshes, sda_writes, sda_reads;
    wire [31:0] sdb_timing, sdb_refresh, sdb_gaps, sdb_decayed, sdb_refreshes, sdb_writes, sdb_reads;
    wire        sda_ready, sdb_ready;

    sdram_model sda (
        .clk(sda_clk), .cke(sda_cke), .cs_n(sda_cs_n), .ras_n(sda_ras_n), .cas_n(sda_cas_n),
        .we_n(sda_we_n), .ba(sda_ba), .addr(sda_addr), .dqm(sda_dqm), .dq(sda_dq),
        .refresh_gap_expected(1'b0), .domain_reset(sdram_domain_reset),
        .timing_errors(sda_timing), .refresh_errors(sda_refresh), .refresh_gaps(sda_gaps),
        .rows_decayed(sda_decayed), .refresh_count(sda_refreshes), .words_written(sda_writes),
        .words_read(sda_reads), .ready(sda_ready));

    sdram_model sdb (
        .clk(sdb_clk), .cke(sdb_cke), .cs_n(sdb_cs_n), .ras_n(sdb_ras_n), .cas_n(sdb_cas_n),
        .we_n(sdb_we_n), .ba(sdb_ba), .addr(sdb_addr), .dqm(sdb_dqm), .dq(sdb_dq),
        .refresh_gap_expected(1'b0), .domain_reset(sdram_domain_reset),
        .timing_errors(sdb_timing), .refresh_errors(sdb_refresh), .refresh_gaps(sdb_gaps),
        .rows_decayed(sdb_decayed), .refresh_count(sdb_refreshes), .words_written(sdb_writes),
        .words_read(sdb_reads), .ready(sdb_ready));

    // configuration flash
    spi_flash_model flash (
        .cs_n(flash_cs_n), .sck(`TB_FLASH_SCK), .mosi(flash_mosi), .miso(flash_miso),
        .wp_n(flash_wp_n), .hold_n(flash_hold_n));

    integer errors = 0;

    task automatic tb_error(input [8*80-1:0] what, input integer value);
        begin
            errors = errors + 1;
            $display("tb_top: ERROR t=%0t %0s (0x%0h)", $time, what, value);
        end
    endtask

    // SPI host, 12.5 MHz, mode 0, MISO taken on the rising edge
    localparam integer SPI_HALF = 40000;
    reg miso_at_host = 1'b0;

    always @(spi_miso)
        miso_at_host <= spi_miso;

    // one frame, from the fall of spi_cs_n to its rise
    task automatic spi_shift(input [63:0] out_bits, input integer bits, output [63:0] in_bits);
        integer i;
        begin
            in_bits = 64'd0;
            spi_cs_n = 1'b0;
            #(SPI_HALF * 2);
            for (i = 0; i < bits; i = i + 1) begin
                spi_mosi = out_bits[63 - i];
                #(SPI_HALF);
                spi_sck = 1'b1;
                in_bits = {in_bits[62:0], miso_at_host};
                #(SPI_HALF);
                spi_sck = 1'b0;
            end
            #(SPI_HALF * 2);
            spi_cs_n = 1'b1;
            spi_mosi = 1'b0;
        end
    endtask

    task automatic spi_frame(input [7:0] command, input [15:0] address, input [31:0] data,
                             input integer bits, output [31:0] read_back);
        reg [63:0] in_bits;
        begin
            spi_shift(command == 8'h02 ? {command, address, 8'h00, 32'h0} :
                                         {command, address, data, 8'h00}, bits, in_bits);
            #(SPI_HALF * 3);
            read_back = in_bits[31:0];
        end
    endtask

    task automatic write_reg(input [15:0] address, input [31:0] data);
        reg [31:0] unused;
        spi_frame(8'h01, address, data, 56, unused);
    endtask

    task automatic read_reg(input [15:0] address, output [31:0] data);
        spi_frame(8'h02, address, 32'd0, 64, data);
    endtask

    // a core-domain write is repeated while the status shows it refused
    task automatic core_write(input [15:0] address, input [31:0] data);
        reg [31:0] status;
        integer tries;
        begin
            tries = 0;
            status = 32'h00020000;
            while (tries < 40 && status[17]) begin
                write_reg(REG_STATUS, 32'h000F0000);
                write_reg(address, data);
                read_reg(REG_STATUS, status);
                tries = tries + 1;
                if (status[16])
                    tb_error("core register write reported late", address);
                if (status[17])
                    #5000000;
            end
            if (status[17])
                tb_error("core register write never accepted", address);
        end
    endtask

    // first: an access in the first cycle after the reset ends. The ctrl
    // domain gets a SPI frame that starts in that cycle, rx gets an inbound
    // frame from the ASIC model, and the core, which the SPI port cannot
    // reach that early, gets register reads back to back across the reset.
    reg kick_armed = 1'b0;

    // domain resets as the port monitors below see them
    reg     rx_in_reset = 1'b0, tx_in_reset = 1'b0;
    reg     core_in_reset = 1'b0, ctrl_in_reset = 1'b0;
    integer core_resets = 0;

    task automatic soft_reset(input [4:0] mask, input first);
        reg [31:0] value;
        integer tries;
        begin
`ifdef TB_NO_PORT_MONITOR
            if (first)
                tb_error("an access after a reset needs the port monitors", mask);
`endif
            kick_armed = first && mask[0];
            write_reg(REG_SOFT_RESET, {27'd0, mask});
            if (mask[4]) begin
                // the port itself was reset; it must answer again
                if (first) begin
                    wait (ctrl_in_reset);
                    wait (!ctrl_in_reset);
                end else
                    #2000000;
                read_reg(REG_ID, value);
                if (first)
                    $display("tb_top: ID read from the first ctrl cycle after a ctrl reset: 0x%08x at %0t ps",
                             value, $time);
                if (value != ID_VALUE)
                    tb_error(first ? "ID read in the first cycle after a ctrl reset" :
                                     "register port dead after a ctrl reset", value);
            end else if (mask[3] && first) begin
                core_reads_across_reset;
            end else begin
                tries = 0;
                value = 32'h1F;
                while (tries < 20 && value[4:0] != 5'd0) begin
                    read_reg(REG_SOFT_RESET, value);
                    tries = tries + 1;
                end
                if (value[4:0] != 5'd0)
                    tb_error("soft reset pulse never ended", value);
            end
            if (kick_armed)
                #2000000;
            kick_armed = 1'b0;
        end
    endtask

    // every read answers with the value, LATE or REFUSED, and reads started
    // after the reset ends get the value back
    task automatic core_reads_across_reset;
        reg [31:0] value;
        reg        after;
        integer    reads;
        begin
            after = 1'b0;
            value = 32'd0;
            reads = 0;
            while (reads < 40 && !(after && value == HIGH_WATERMARK_RESET)) begin
                after = core_resets != 0 && !core_in_reset;
                read_reg(REG_HIGH_WATERMARK, value);
                reads = reads + 1;
                $display("tb_top: core register read %0d across a core reset: 0x%08x at %0t ps, %0s",
                         reads, value, $time, after ? "started after the reset" : "started during the reset");
                if (value != HIGH_WATERMARK_RESET && value != LATE_WORD && value != REFUSED_WORD)
                    tb_error("core register read across a core reset", value);
            end
            if (value != HIGH_WATERMARK_RESET)
                tb_error("core register reads after a core reset never answered", value);
            write_reg(REG_STATUS, 32'h000F0000);
        end
    endtask

    // port monitors: no transfer while a domain is in reset or in the first
    // cycle after it, and the cycles from the release to the first transfer

`ifndef TB_NO_PORT_MONITOR
    wire rx_transfer = dut.receiver.fifo_valid && dut.receiver.fifo_ready;
    wire tx_transfer = dut.transmitter.fifo_valid && dut.transmitter.fifo_ready;
    wire sdram_transfer = dut.a_cmd_valid && dut.a_cmd_ready || dut.b_cmd_valid && dut.b_cmd_ready ||
                          dut.a_ret_valid || dut.b_ret_valid;
    wire core_transfer = dut.rxf_valid && dut.rxf_ready || dut.txf_valid && dut.txf_ready;
    wire [3:0] port_errors;

    port_watch #(.NAME("rx")) rx_watch (
        .clk(dut.rx_clk), .rst(dut.rx_rst), .transfer(rx_transfer), .errors(port_errors[0]));
    port_watch #(.NAME("tx")) tx_watch (
        .clk(dut.tx_clk), .rst(dut.tx_rst), .transfer(tx_transfer), .errors(port_errors[1]));
    port_watch #(.NAME("sdram")) sdram_watch (
        .clk(dut.sdram_clk), .rst(dut.sdram_rst), .transfer(sdram_transfer), .errors(port_errors[2]));
    port_watch #(.NAME("core")) core_watch (
        .clk(dut.core_clk), .rst(dut.core_rst), .transfer(core_transfer), .errors(port_errors[3]));

    always @(posedge dut.rx_clk) begin
        if (rx_in_reset && !dut.rx_rst && kick_armed && !asic.tx_dead)
            asic.kick_frame = 1'b1;
        rx_in_reset = dut.rx_rst;
    end

    always @(posedge dut.tx_clk) begin
        if (tx_in_reset && !dut.tx_rst && board_rst_n)
            $display("tb_top: tx reset ended at %0t ps, core offering a frame %0d", $time,
                     dut.txf_valid);
        tx_in_reset = dut.tx_rst;
    end

    always @(posedge dut.core_clk) begin
        if (dut.core_rst && !core_in_reset)
            core_resets = core_resets + 1;
        core_in_reset = dut.core_rst;
    end

    always @(posedge dut.ctrl_clk)
        ctrl_in_reset = dut.ctrl_rst;
`else
    wire [3:0] port_errors = 4'd0;
`endif

    // refresh stall: both controllers are held in refresh for the cycles asked
    task automatic refresh_stall(input integer cycles);
        begin
`ifdef TB_REFRESH_A
            case_stall = 1'b1;
            force `TB_REFRESH_A = 1'b1;
            force `TB_REFRESH_B = 1'b1;
            #(cycles * 8000);
            // the space ends an escaped netlist name before the semicolon
            release `TB_REFRESH_A ;
            release `TB_REFRESH_B ;
            case_stall = 1'b0;
`else
            tb_error("refresh stall requested but no refresh hook is defined", cycles);
`endif
        end
    endtask

    // random stalls under stress: a controller held in refresh for a few
    // cycles starts no request, which shifts every later SDRAM access within
    // legal timing; a stall of the case itself is left alone
`ifdef TB_REFRESH_A
    task automatic random_stalls(input integer channel);
        integer cycles;
        forever begin
            #(stress_draw(0, 2 * stall_mean_ns) * 1000);
            cycles = stress_draw(1, stall_cycles_max);
            if (!case_stall) begin
                if (channel == 0)
                    force `TB_REFRESH_A = 1'b1;
                else
                    force `TB_REFRESH_B = 1'b1;
                #(cycles * 8000);
                if (!case_stall && channel == 0)
                    release `TB_REFRESH_A ;
                else if (!case_stall)
                    release `TB_REFRESH_B ;
            end
        end
    endtask

    initial begin
        wait (board_rst_n);
        if (stress != 0 && stall_cycles_max != 0)
            random_stalls(0);
    end

    initial begin
        wait (board_rst_n);
        if (stress != 0 && stall_cycles_max != 0)
            random_stalls(1);
    end
`endif

    // register accesses of a case; a core register is written again while
    // STATUS reports the write refused, and read again while the read
    // returns the LATE or REFUSED value
    reg [15:0] case_address = 16'd0;
    reg [31:0] case_mask = 32'd0;

    // flash selects since the last FLASH_COMMAND write of a case
    localparam [15:0] REG_FLASH_COMMAND = 16'h0010, REG_FLASH_STATUS = 16'h0012;
    integer flash_selects = 0;
    integer command_selects = 0;

    always @(negedge flash_cs_n)
        flash_selects = flash_selects + 1;

    task automatic case_write(input [31:0] data);
        begin
            if (case_address == REG_FLASH_COMMAND)
                command_selects = flash_selects;
            if (case_address >= 16'h0100)
                core_write(case_address, data);
            else
                write_reg(case_address, data);
            $display("tb_top: case write 0x%04x := 0x%08x at %0t ps", case_address, data, $time);
        end
    endtask

    task automatic core_read(input [15:0] address, output [31:0] value);
        integer tries;
        begin
            read_reg(address, value);
            for (tries = 0; tries < 40 && address >= 16'h0100
                            && (value == LATE_WORD || value == REFUSED_WORD); tries = tries + 1) begin
                #5000000;
                read_reg(address, value);
            end
        end
    endtask

    task automatic case_read(input [31:0] expected);
        reg [31:0] value;
        begin
            core_read(case_address, value);
            $display("tb_top: case read 0x%04x = 0x%08x (expected 0x%08x under mask 0x%08x) at %0t ps",
                     case_address, value, expected, case_mask, $time);
            if ((value & case_mask) != (expected & case_mask))
                tb_error("register read differs from the case", value);
            // FLASH_STATUS: the chip's own outcome of the last command, which
            // the case clears before each command
            if (case_address == REG_FLASH_STATUS) begin
                $display("tb_top: flash selected %0d times since the last FLASH_COMMAND write",
                         flash_selects - command_selects);
                if (value[2] && flash_selects != command_selects)
                    tb_error("flash selected by a refused command", flash_selects - command_selects);
                if (value[1] && !value[2] && flash_selects == command_selects)
                    tb_error("flash command done without selecting the flash", value);
            end
        end
    endtask

    // E spi_reset_sweep: a SOFT_RESET write orders a ctrl reset, spi_cs_n
    // stays high for a time, then a 64-bit frame writes HIGH_WATERMARK and
    // clocks 0x5A behind it. A frame whose chip select fell while the ctrl
    // reset was asserted must be skipped whole, and a later one executed.
    // Taken eight bits late, the frame would write 0xC0FFEE5A into SCRATCH.
    localparam [15:0] REG_SCRATCH = 16'h0001;
    localparam [63:0] SWEEP_FRAME = {8'h01, REG_HIGH_WATERMARK, 32'h01C0FFEE, 8'h5A};
    localparam [31:0] SWEEP_WATERMARK = 32'h000007EE;

    realtime ctrl_release = 0.0;
    realtime sweep_release = -1.0;
    reg [31:0] sweep_watermark;
    integer sweep_frames, sweep_skipped, sweep_executed, sweep_failed;
    integer sweeps = 0, sweeps_crossing = 0;

`ifndef TB_NO_PORT_MONITOR
    always @(negedge dut.ctrl_rst)
        ctrl_release = $realtime;
`endif

    // chip select high for high_ps after the SOFT_RESET frame, or with
    // on_release, falling high_ps after the end of the ctrl reset
    task automatic sweep_frame(input integer high_ps, input on_release, input integer want_reset);
        reg [63:0] in_bits;
        reg [31:0] status, scratch, watermark;
        reg        in_reset;
        integer    errors_before;
        realtime   start, fall;
        begin
`ifdef TB_NO_PORT_MONITOR
            tb_error("spi_reset_sweep needs the ctrl reset probe", high_ps);
`else
            // chip select edges 5 ns after a ctrl clock edge, off the sampling instant
            @(posedge dut.ctrl_clk);
            #5000;
            spi_shift({8'h01, REG_SOFT_RESET, 32'h00000010, 8'h00}, 56, in_bits);
            start = $realtime;
            if (on_release) begin
                wait (dut.ctrl_rst === 1'b1);
                @(negedge dut.ctrl_rst);
            end
            #(high_ps);
            fall = $realtime;
            in_reset = dut.ctrl_rst === 1'b1;
            spi_shift(SWEEP_FRAME, 64, in_bits);
            #(SPI_HALF * 3);
            wait (dut.ctrl_rst === 1'b0);
            sweep_release = ctrl_release - start;
            read_reg(REG_STATUS, status);
            read_reg(REG_SCRATCH, scratch);
            core_read(REG_HIGH_WATERMARK, watermark);

            $display("tb_top: sweep frame, chip select high %0.0f ns, fell %0.0f ns from the end of the ctrl reset, %0s: STATUS 0x%08x SCRATCH 0x%08x HIGH_WATERMARK 0x%08x",
                     (fall - start) / 1000.0, (fall - ctrl_release) / 1000.0,
                     in_reset ? "skip" : "execute", status, scratch, watermark);
            errors_before = errors;
            if (status[19:16] != 4'd0)
                tb_error("STATUS error bits after a frame begun across a ctrl reset", status);
            if (scratch != 32'd0)
                tb_error("SCRATCH written by a frame begun across a ctrl reset", scratch);
            if (in_bits != 64'd0)
                tb_error("MISO not low in a write frame", in_bits[31:0]);
            if (in_reset && watermark != sweep_watermark)
                tb_error("frame begun in a ctrl reset was executed", watermark);
            if (!in_reset && watermark != SWEEP_WATERMARK)
                tb_error("frame begun after a ctrl reset was not executed", watermark);
            if (want_reset >= 0 && in_reset != want_reset)
                tb_error("boundary frame missed its ctrl cycle", high_ps);
            sweep_frames = sweep_frames + 1;
            if (in_reset)
                sweep_skipped = sweep_skipped + 1;
            else
                sweep_executed = sweep_executed + 1;
            if (errors != errors_before)
                sweep_failed = sweep_failed + 1;
            if (status[19:16] != 4'd0)
                write_reg(REG_STATUS, 32'h000F0000);
            if (watermark != sweep_watermark)
                write_reg(REG_HIGH_WATERMARK, sweep_watermark);
            // each frame is a stimulus step for the ASIC model's watchdog
            asic.last_progress = $realtime;
`endif
        end
    endtask

    task automatic spi_reset_sweep(input integer from_ns, input integer to_ns, input integer step_ns);
        integer high_ns;
        reg [31:0] value;
        realtime release_ps;
        begin
            sweeps = sweeps + 1;
            sweep_frames = 0;
            sweep_skipped = 0;
            sweep_executed = 0;
            sweep_failed = 0;
            core_read(REG_HIGH_WATERMARK, sweep_watermark);
            for (high_ns = from_ns; high_ns <= to_ns; high_ns = high_ns + step_ns)
                sweep_frame(high_ns * 1000, 1'b0, -1);

            // aimed by the release time of the frame before: the last ctrl
            // cycle of the reset, then the first and second after it
            release_ps = sweep_release;
            if (release_ps >= from_ns * 1000.0 && release_ps <= to_ns * 1000.0) begin
                sweeps_crossing = sweeps_crossing + 1;
                sweep_frame(release_ps - 19000, 1'b0, 1);
                sweep_frame(release_ps - 1000, 1'b0, 1);
                sweep_frame(1000, 1'b1, 0);
                sweep_frame(10000, 1'b1, 0);
                sweep_frame(19000, 1'b1, 0);
                sweep_frame(21000, 1'b1, 0);
            end

            core_read(REG_HIGH_WATERMARK, value);
            if (value != sweep_watermark)
                core_write(REG_HIGH_WATERMARK, sweep_watermark);
            write_reg(REG_STATUS, 32'h000F0000);
            $display("tb_top: spi_reset_sweep %0d to %0d ns in steps of %0d ns: %0d frames, %0d begun in the ctrl reset, %0d after it, %0d wrong",
                     from_ns, to_ns, step_ns, sweep_frames, sweep_skipped, sweep_executed, sweep_failed);
        end
    endtask

    // register events wait for the chip to be out of reset with its PLLs
    // locked, and for the core register bus to be ready
    initial begin : host
        reg [31:0] value;
        integer tries;
        wait (board_rst_n);
        #20000000;
        value = 32'd0;
        for (tries = 0; tries < 100 && !value[12]; tries = tries + 1)
            read_reg(REG_STATUS, value);
        if (!value[12])
            tb_error("core register bus never ready", value);
        forever begin
            @(host_req);
            case (host_cmd)
                HOST_RESET: soft_reset(host_arg[4:0], host_arg[8]);
                HOST_ECC: core_write(REG_ECC_INJECT, host_arg);
                HOST_STALL: refresh_stall(host_arg);
                HOST_ADDRESS: case_address = host_arg[15:0];
                HOST_MASK: case_mask = host_arg;
                HOST_WRITE: case_write(host_arg);
                HOST_READ: case_read(host_arg);
                HOST_SWEEP: spi_reset_sweep(host_arg[31:20], host_arg[19:8], host_arg[7:0]);
                default: tb_error("unknown host request", host_cmd);
            endcase
            host_ack = host_req;
        end
    end

    // no unknown output once the chip is out of reset and the clocks run
    reg outputs_checked = 1'b0;

    initial begin : x_check
        reg [8:0] unknown;
        reg [8:0] reported;
        #60000000;
        outputs_checked = 1'b1;
        reported = 9'd0;
        forever begin
            #100000;
            // Icarus 13 returns 1 for $isunknown of a known concatenation of
            // wires, so each group is tested with the reduction XOR, which
            // is unknown exactly when a bit is x or z
            unknown = {^{lnk_out_clk, lnk_out_frame, lnk_out_data} === 1'bx,
                       ^{sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n} === 1'bx,
                       ^{sda_ba, sda_addr, sda_dqm} === 1'bx,
                       ^{sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n} === 1'bx,
                       ^{sdb_ba, sdb_addr, sdb_dqm} === 1'bx,
                       ^spi_miso === 1'bx, ^alert_n === 1'bx,
                       ^{flash_cs_n, flash_mosi} === 1'bx, ^{flash_wp_n, flash_hold_n} === 1'bx};
            // each group is reported when it first goes unknown
            if (unknown & ~reported)
                tb_error("unknown output: link sdaC sdaA sdbC sdbA miso alert flash wp/hold", unknown);
            reported = reported | unknown;
        end
    end

    // strict four-state check (+xcheck_reset=1): from the end of the power-up
    // resets, every change of an output is checked, and the SDRAM data pins
    // fail on x (a driven unknown or contention) but may float
    wire [63:0] control_outputs = {lnk_out_clk, lnk_out_frame, lnk_out_data,
                                   sda_clk, sda_cke, sda_cs_n, sda_ras_n, sda_cas_n, sda_we_n,
                                   sda_ba, sda_addr, sda_dqm,
                                   sdb_clk, sdb_cke, sdb_cs_n, sdb_ras_n, sdb_cas_n, sdb_we_n,
                                   sdb_ba, sdb_addr, sdb_dqm,
                                   spi_miso, alert_n, flash_cs_n, flash_mosi, flash_wp_n,
                                   flash_hold_n};
    integer unknown_events = 0;

    function automatic integer driven_unknown(input [31:0] bus);
        integer n;
        begin
            driven_unknown = 0;
            for (n = 0; n < 32; n = n + 1)
                if (bus[n] === 1'bx)
                    driven_unknown = driven_unknown + 1;
        end
    endfunction

    initial begin : x_strict
        integer enabled;
        if ($value$plusargs("xcheck_reset=%d", enabled) && enabled) begin
            wait (`TB_RESETS === 5'b0);
            $display("tb_top: resets released at %0t ps, four-state check from here", $time);
            forever begin
                if (^control_outputs === 1'bx || driven_unknown(sda_dq) || driven_unknown(sdb_dq)) begin
                    unknown_events = unknown_events + 1;
                    if (unknown_events <= 10)
                        $display("tb_top: unknown at %0t ps: outputs %b sda_dq %b sdb_dq %b",
                                 $time, control_outputs, sda_dq, sdb_dq);
                    if (unknown_events == 1)
                        tb_error("unknown output after reset", 0);
                end
                @(control_outputs or sda_dq or sdb_dq);
            end
        end
    end

    // SDRAM word counts every 10 us (+sdram_trace=<file>)
    integer sdram_trace = 0;

    initial begin : sdram_sampler
        reg [8*256-1:0] name;
        if ($value$plusargs("sdram_trace=%s", name)) begin
            sdram_trace = $fopen(name, "w");
            if (sdram_trace == 0)
                $fatal(1, "tb_top: cannot open the SDRAM trace file");
            forever begin
                $fdisplay(sdram_trace, "S %0t %0d %0d %0d %0d %0d %0d", $time, sda_writes, sda_reads,
                          sdb_writes, sdb_reads, sda_refreshes, sdb_refreshes);
                #10000000;
            end
        end
    end

    // core-side times of the path (+path_trace=<file>): the last beat of
    // each message leaving the link layer, and the first beat of each CMPL
    // frame entering the outbound FIFO with its message id
`ifndef TB_NO_PATH_TRACE
    integer path_trace = 0;

    initial begin : path_sampler
        reg [8*256-1:0] name;
        reg        frame_start, second_beat;
        reg [3:0]  frame_type;
        realtime   first_time;
        if ($value$plusargs("path_trace=%s", name)) begin
            path_trace = $fopen(name, "w");
            if (path_trace == 0)
                $fatal(1, "tb_top: cannot open the path trace file");
            frame_start = 1'b1;
            second_beat = 1'b0;
            forever begin
                @(posedge dut.core_clk);
                if (dut.msg_valid && dut.msg_ready && dut.msg_end)
                    $fdisplay(path_trace, "M %0t", $time);
                if (dut.txf_valid && dut.txf_ready) begin
                    if (second_beat && frame_type == 4'h3)
                        $fdisplay(path_trace, "T %0.0f %0d", first_time, dut.txf_data[63:32]);
                    second_beat = frame_start && !dut.txf_last;
                    if (frame_start) begin
                        frame_type = dut.txf_data[31:28];
                        first_time = $realtime;
                    end
                    frame_start = dut.txf_last;
                end
            end
        end
    end
`endif

    // the matcher's replay time-outs and frames its transmitter aborts for
    // want of a beat, for the ASIC model's clean-link check
`ifndef TB_NO_PATH_TRACE
    always @(posedge dut.core_clk)
        if (dut.link.outbound.timer_fire)
            asic.matcher_timeouts = asic.matcher_timeouts + 1;

    always @(posedge dut.tx_clk)
        if (dut.transmitter.dry)
            asic.matcher_aborts = asic.matcher_aborts + 1;
`endif

    // run
    realtime max_time;
    integer  limit_us;

    initial begin
        if (!$value$plusargs("max_us=%d", limit_us))
            limit_us = 20000;
        max_time = limit_us * 1.0e6;
        #1000000;
        board_rst_n = 1'b1;
    end

    initial begin
        wait (asic_done);
        #1000;
        if (sda_timing || sdb_timing || sda_refresh || sdb_refresh || sda_decayed || sdb_decayed)
            tb_error("SDRAM model violations", {sda_timing[7:0], sdb_timing[7:0], sda_refresh[7:0], sdb_refresh[7:0]});
        if (flash.faults != 0)
            tb_error("flash model faults", flash.faults);
        if (sweeps != 0 && sweeps_crossing == 0)
            tb_error("no spi_reset_sweep crossed the end of the ctrl reset", sweeps);
        $display("tb_top: SDRAM A %0d writes %0d reads %0d refreshes, B %0d writes %0d reads %0d refreshes",
                 sda_writes, sda_reads, sda_refreshes, sdb_writes, sdb_reads, sdb_refreshes);
        if (sdram_trace != 0) begin
            $fdisplay(sdram_trace, "S %0t %0d %0d %0d %0d %0d %0d", $time, sda_writes, sda_reads,
                      sdb_writes, sdb_reads, sda_refreshes, sdb_refreshes);
            $fdisplay(sdram_trace, "END");
            $fclose(sdram_trace);
        end
`ifndef TB_NO_PATH_TRACE
        if (path_trace != 0) begin
            $fdisplay(path_trace, "END");
            $fclose(path_trace);
        end
`endif
        if (unknown_events != 0)
            $display("tb_top: %0d changes with an unknown output after reset", unknown_events);
        if (port_errors != 0)
            tb_error("port transfer during a reset or in the cycle after it", port_errors);
        if (asic_failed || errors != 0) begin
            $display("tb_top: FAIL (ASIC model %0s, %0d testbench errors)",
                     asic_failed ? "failed" : "passed", errors);
            $fatal(1, "tb_top failed");
        end
        $display("tb_top: PASS at %0t ps", $time);
        $finish;
    end

    initial begin
        #1;
        #(max_time);
        $display("tb_top: FAIL, time limit of %0d us reached", limit_us);
        $fatal(1, "tb_top time-out");
    end

endmodule

// no transfer while the domain is in reset or in the first cycle after it,
// and the cycles from each release to the first transfer
module port_watch #(
    parameter NAME = "port"
) (
    input  wire clk,
    input  wire rst,
    input  wire transfer,
    output reg  errors = 1'b0
);

    reg     was_reset = 1'b0;
    integer since = -1;

    always @(posedge clk) begin
        if ((rst || was_reset) && transfer === 1'b1) begin
            if (!errors)
                $display("tb_top: ERROR t=%0t %0s transfer in reset or in the cycle after it",
                         $time, NAME);
            errors <= 1'b1;
        end
        if (was_reset && !rst)
            since = 0;
        else if (since >= 0 && transfer === 1'b1) begin
            $display("tb_top: %0s reset ended, first transfer %0d cycles later, at %0t ps",
                     NAME, since, $time);
            since = -1;
        end else if (since >= 0)
            since = since + 1;
        was_reset = rst === 1'b1;
    end

endmodule
