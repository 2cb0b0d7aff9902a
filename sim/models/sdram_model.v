`timescale 1ns / 1ps

module sdram_model #(
    // the worse of the -6 and -7 grades at CAS latency 3
    parameter real    T_CK_MIN    = 7.0,
    parameter real    T_RCD       = 20.0,
    parameter real    T_RP        = 20.0,
    parameter real    T_RAS       = 42.0,
    parameter real    T_RC        = 70.0,
    parameter real    T_RRD       = 14.0,
    parameter real    T_WR        = 14.0,
    parameter real    T_RFC       = 70.0,
    parameter integer T_MRD_CK    = 2,
    parameter real    T_AC        = 5.5,
    parameter real    T_OH        = 2.0,
    parameter real    T_CMS       = 2.0,
    parameter real    T_CMH       = 1.0,
    parameter real    T_DS        = 2.0,
    parameter real    T_DH        = 1.0,
    parameter real    T_POWERUP   = 100000.0,
    parameter real    T_REFI      = 15625.0,
    parameter real    T_RETENTION = 64000000.0,

    // after an sdram reset alone: edges from the end of the reset to the
    // first command, and edges of NOP allowed after the reset starts
    parameter integer RESTART_CK  = 12,
    parameter integer RESET_CK    = 4,

    // FPGA pins at the slow corner, the fast corner a fixed fraction of it
    parameter real    FPGA_CLOCK_OUT = 2.936,
    parameter real    FPGA_OUT       = 3.211,
    parameter real    FPGA_ENABLE    = 3.305,
    parameter real    FPGA_IN        = 0.970,
    parameter real    FPGA_IN_SETUP  = 0.317,
    parameter real    FPGA_IN_HOLD   = 0.258,
    parameter real    FAST_SCALE     = 0.6,
    parameter real    CLOCK_SKEW     = 0.3,

    // board flight of every net, either way
    parameter real    BOARD_MIN   = 0.4,
    parameter real    BOARD_MAX   = 0.7
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [11:0] addr,
    input  wire [3:0]  dqm,
    inout  wire [31:0] dq,

    input  wire        refresh_gap_expected,
    input  wire        domain_reset,
    input  wire        capture_clk,

    output reg  [31:0] timing_errors,
    output reg  [31:0] refresh_errors,
    output reg  [31:0] refresh_gaps,
    output reg  [31:0] rows_decayed,
    output reg  [31:0] refresh_count,
    output reg  [31:0] words_written,
    output reg  [31:0] words_read,
    output reg         ready,

    output reg  signed [31:0] command_setup_ps,
    output reg  signed [31:0] command_hold_ps,
    output reg  signed [31:0] write_setup_ps,
    output reg  signed [31:0] write_hold_ps,
    output reg  signed [31:0] read_setup_ps,
    output reg  signed [31:0] read_hold_ps
);

    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    localparam real LONG_AGO = -1.0e12;

    // Pin timing, referred to the FPGA pins as simulated without delay.
    // Every FPGA path is taken at the slow and at the fast corner at once,
    // because all share one die, and the skew term covers what differs
    // between two paths at one corner.
    localparam real OUT_SKEW     = FPGA_OUT - FPGA_CLOCK_OUT;
    localparam real DQ_LATE      = (FPGA_ENABLE > FPGA_OUT ? FPGA_ENABLE : FPGA_OUT) - FPGA_CLOCK_OUT;
    localparam real DQ_EARLY     = (FPGA_ENABLE < FPGA_OUT ? FPGA_ENABLE : FPGA_OUT) - FPGA_CLOCK_OUT;
    localparam real BOARD_SPREAD = BOARD_MAX - BOARD_MIN + CLOCK_SKEW;
    localparam real ROUND_TRIP   = FPGA_CLOCK_OUT + FPGA_IN;

    localparam real COMMAND_SETUP = (OUT_SKEW > OUT_SKEW * FAST_SCALE ? OUT_SKEW : OUT_SKEW * FAST_SCALE) +
                                    BOARD_SPREAD + T_CMS;
    localparam real COMMAND_HOLD  = (-OUT_SKEW > -OUT_SKEW * FAST_SCALE ? -OUT_SKEW : -OUT_SKEW * FAST_SCALE) +
                                    BOARD_SPREAD + T_CMH;
    localparam real WRITE_SETUP   = (DQ_LATE > DQ_LATE * FAST_SCALE ? DQ_LATE : DQ_LATE * FAST_SCALE) +
                                    BOARD_SPREAD + T_DS;
    localparam real WRITE_HOLD    = (-DQ_EARLY > -DQ_EARLY * FAST_SCALE ? -DQ_EARLY : -DQ_EARLY * FAST_SCALE) +
                                    BOARD_SPREAD + T_DH;

    // a read word is good at the capture register from READ_START after the
    // edge that sends it until READ_END after the next edge
    localparam real READ_START = ROUND_TRIP * (FAST_SCALE > 1.0 ? FAST_SCALE : 1.0) + CLOCK_SKEW +
                                 2.0 * BOARD_MAX + T_AC + FPGA_IN_SETUP;
    localparam real READ_END   = ROUND_TRIP * (FAST_SCALE < 1.0 ? FAST_SCALE : 1.0) - CLOCK_SKEW +
                                 2.0 * BOARD_MIN + T_OH - FPGA_IN_HOLD;

    // array and bank state
    reg [31:0] mem [0:(1 << 22) - 1];
    reg [3:0]  bank_active;
    reg [11:0] bank_row [0:3];
    real       t_act [0:3];
    real       t_pre [0:3];
    real       t_write [0:3];
    real       last_restore [0:16383];
    real       t_any_act;
    real       t_ref;
    real       t_first;
    real       t_prev;
    real       now;
    real       debt;
    integer    edges;
    integer    mode_edge;
    reg [11:0] mode;
    integer    cas_latency;

    // power-up: 0 waiting, 1 precharged, 2 refreshed, 3 mode set
    integer    init_step;
    integer    init_refreshes;
    integer    refresh_row;
    reg        debt_flagged;
    reg        gap_prev;

    // sdram reset alone: the refresh debt runs on across it, and the
    // initialization follows without the power-up wait
    reg        in_reset;
    reg        restarting;
    real       t_reset;
    real       debt_cap;
    integer    reset_edge;
    integer    restart_edge;
    integer    restart_limit;
    reg        reset_flagged;
    reg        decay_reported;

    // burst state
    integer    burst_kind;
    integer    burst_bank;
    integer    burst_col;
    integer    burst_left;

    // read output schedule, indexed by edge number
    reg [31:0] sched_data  [0:7];
    reg        sched_valid [0:7];
    reg [3:0]  dqm_prev;
    reg        drive_next;
    reg [31:0] drive_data;
    reg [3:0]  drive_mask;
    reg [31:0] dq_value;
    reg [3:0]  dq_enable;

    assign dq[7:0]   = dq_enable[0] ? dq_value[7:0]   : 8'bz;
    assign dq[15:8]  = dq_enable[1] ? dq_value[15:8]  : 8'bz;
    assign dq[23:16] = dq_enable[2] ? dq_value[23:16] : 8'bz;
    assign dq[31:24] = dq_enable[3] ? dq_value[31:24] : 8'bz;

    integer i;

    // pin timing state
    real       t_control;
    real       t_data;
    real       t_edge;
    real       t_write_edge;
    real       period;
    real       slack;
    reg [31:0] last_data;
    reg        last_drive;
    integer    captures;
    real       window_edge [0:3];
    reg        window_open [0:3];
    reg        window_taken [0:3];

    initial begin
        timing_errors  = 0;
        refresh_errors = 0;
        refresh_gaps   = 0;
        rows_decayed   = 0;
        refresh_count  = 0;
        words_written  = 0;
        words_read     = 0;
        ready          = 1'b0;
        bank_active    = 4'b0000;
        for (i = 0; i < 4; i = i + 1) begin
            bank_row[i] = 12'd0;
            t_act[i]    = LONG_AGO;
            t_pre[i]    = LONG_AGO;
            t_write[i]  = LONG_AGO;
        end
        for (i = 0; i < 8; i = i + 1) begin
            sched_valid[i] = 1'b0;
            sched_data[i]  = 32'd0;
        end
        t_any_act      = LONG_AGO;
        t_ref          = LONG_AGO;
        t_first        = -1.0;
        t_prev         = LONG_AGO;
        debt           = 0.0;
        edges          = 0;
        mode_edge      = -100;
        mode           = 12'd0;
        cas_latency    = 3;
        init_step      = 0;
        init_refreshes = 0;
        refresh_row    = 0;
        debt_flagged   = 1'b0;
        gap_prev       = 1'b0;
        in_reset       = 1'b0;
        restarting     = 1'b0;
        t_reset        = LONG_AGO;
        reset_edge     = 0;
        restart_edge   = -1;
        if (!$value$plusargs("sdram_restart_ck=%d", restart_limit))
            restart_limit = RESTART_CK;
        reset_flagged  = 1'b0;
        decay_reported = 1'b0;
        burst_kind     = 0;
        burst_bank     = 0;
        burst_col      = 0;
        burst_left     = 0;
        dqm_prev       = 4'hf;
        drive_next     = 1'b0;
        drive_data     = 32'd0;
        drive_mask     = 4'hf;
        dq_value       = 32'd0;
        dq_enable      = 4'b0000;
        last_data      = 32'd0;
        last_drive     = 1'b0;
        period         = 1.0e6;
        command_setup_ps = 32'sd1000000;
        command_hold_ps  = 32'sd1000000;
        write_setup_ps   = 32'sd1000000;
        write_hold_ps    = 32'sd1000000;
        read_setup_ps    = 32'sd1000000;
        read_hold_ps     = 32'sd1000000;
        t_control        = LONG_AGO;
        t_data           = LONG_AGO;
        t_edge           = LONG_AGO;
        t_write_edge     = LONG_AGO;
        captures         = 0;
        for (i = 0; i < 4; i = i + 1) begin
            window_edge[i] = LONG_AGO;
            window_open[i] = 1'b0;
            window_taken[i] = 1'b0;
        end
        if (READ_END >= READ_START)
            $fatal(1, "%m: read window offsets out of order");
    end

    task violation(input [8*40-1:0] what);
        begin
            timing_errors = timing_errors + 1;
            $error("%m: %0.1f ns: %0s", $realtime, what);
        end
    endtask

    function signed [31:0] in_ps(input real value);
        in_ps = (value > 1000.0) ? 32'sd1000000 : $rtoi(value * 1000.0);
    endfunction

    // Each bus event is its own process, because Verilator takes the
    // right-hand side of a delayed assignment only when it completes
    task automatic bus_after(input real delay, input [31:0] value, input set_enable, input [3:0] enable);
        begin
            #(delay);
            dq_value = value;
            if (set_enable)
                dq_enable = enable;
        end
    endtask

    task check_since(input real since, input real limit, input [8*40-1:0] what);
        if (now - since < limit - 0.001)
            violation(what);
    endtask

    // a row that went unrefreshed for longer than the retention time loses
    // its contents; every bit is flipped so that a stale read is detected
    task restore_row(input integer bank, input integer row);
        integer col;
        integer index;
        begin
            index = bank * 4096 + row;
            if (ready && now - last_restore[index] > T_RETENTION) begin
                for (col = 0; col < 256; col = col + 1)
                    mem[{bank[1:0], row[11:0], col[7:0]}] = ~mem[{bank[1:0], row[11:0], col[7:0]}];
                rows_decayed = rows_decayed + 1;
                if (!decay_reported)
                    $display("%m: %0.1f ns: row %0d of bank %0d decayed, %0.3f ms since its last refresh",
                             $realtime, row, bank, (now - last_restore[index]) / 1.0e6);
                decay_reported = 1'b1;
            end
            last_restore[index] = now;
        end
    endtask

    function integer next_column(input integer col);
        begin
            case (mode[2:0])
                3'b000:  next_column = col;
                3'b001:  next_column = (col & 8'hfe) | ((col + 1) & 8'h01);
                3'b010:  next_column = (col & 8'hfc) | ((col + 1) & 8'h03);
                3'b011:  next_column = (col & 8'hf8) | ((col + 1) & 8'h07);
                default: next_column = (col + 1) & 8'hff;
            endcase
        end
    endfunction

    function integer burst_length(input [2:0] code);
        case (code)
            3'b000:  burst_length = 1;
            3'b001:  burst_length = 2;
            3'b010:  burst_length = 4;
            3'b011:  burst_length = 8;
            default: burst_length = -1;
        endcase
    endfunction

    task burst_element;
        reg [21:0] location;
        integer    slot;
        begin
            location = {burst_bank[1:0], bank_row[burst_bank], burst_col[7:0]};
            if (burst_kind == 2) begin
                if (dqm != 4'hf) begin
                    slack = now - t_data - WRITE_SETUP;
                    if (in_ps(slack) < write_setup_ps)
                        write_setup_ps = in_ps(slack);
                    if (slack < 0.0)
                        violation("write data setup");
                    t_write_edge = now;
                    if (^(dq | {{8{dqm[3]}}, {8{dqm[2]}}, {8{dqm[1]}}, {8{dqm[0]}}}) === 1'bx)
                        violation("write data unknown");
                    for (i = 0; i < 4; i = i + 1)
                        if (!dqm[i])
                            mem[location][8*i +: 8] = dq[8*i +: 8];
                    t_write[burst_bank] = now;
                    words_written = words_written + 1;
                end
            end else begin
                slot = (edges + cas_latency - 1) % 8;
                sched_valid[slot] = 1'b1;
                sched_data[slot]  = mem[location];
            end
            burst_col = next_column(burst_col);
            if (burst_left > 0)
                burst_left = burst_left - 1;
            if (burst_left == 0)
                burst_kind = 0;
        end
    endtask

    reg [3:0] command;
    integer   bank;
    reg       stops_burst;

    always @(posedge clk) begin
        now = $realtime;
        if (t_first < 0.0)
            t_first = now;
        else if (now - t_prev < T_CK_MIN - 0.001)
            violation("clock period below tCK");

        // sdram reset alone: the lapse of the reset is added to what was owed
        // before it, and the initialization must follow at once. The lapse
        // lifts the debt no higher than 8 or its value before the reset,
        // because a longer stop is judged by the retention check and the
        // payload store's lapse limit.
        if (ready && domain_reset === 1'b1 && !in_reset) begin
            in_reset   = 1'b1;
            t_reset    = now;
            reset_edge = edges;
        end else if (in_reset && domain_reset !== 1'b1) begin
            in_reset       = 1'b0;
            restarting     = 1'b1;
            restart_edge   = edges;
            init_step      = 0;
            init_refreshes = 0;
            debt_cap       = (debt > 8.0) ? debt : 8.0;
            debt           = debt + (t_prev - t_reset) / T_REFI;
            if (debt > debt_cap)
                debt = debt_cap;
            $display("%m: %0.1f ns: sdram reset of %0.1f ns ended, refresh debt %0.2f",
                     $realtime, now - t_reset, debt);
        end

        if (ready && !in_reset) begin
            debt = debt + (now - t_prev) / T_REFI;
            if (debt > 9.0) begin
                if (refresh_gap_expected) begin
                    refresh_gaps = refresh_gaps + 1;
                    if (refresh_gaps == 1)
                        $display("%m: %0.1f ns: refresh gap of more than nine intervals (expected)", $realtime);
                end else begin
                    refresh_errors = refresh_errors + 1;
                    $error("%m: %0.1f ns: more than eight refreshes postponed", $realtime);
                end
                debt = 0.0;
            end
        end
        // the postponed count restarts after an expected gap
        if (gap_prev && !refresh_gap_expected)
            debt = 0.0;
        gap_prev = refresh_gap_expected;
        period = now - t_prev;
        t_prev = now;

        slack = now - t_control - COMMAND_SETUP;
        if (in_ps(slack) < command_setup_ps)
            command_setup_ps = in_ps(slack);
        if (slack < 0.0)
            violation("command or address setup");
        t_edge = now;

        drive_next = sched_valid[edges % 8];
        drive_data = sched_data[edges % 8];
        drive_mask = dqm_prev;
        sched_valid[edges % 8] = 1'b0;
        if (drive_next)
            words_read = words_read + 1;

        // the bus outside a word's window carries its complement, so a
        // capture at the wrong edge fails the data compare
        if (last_drive)
            fork
                bus_after(READ_END, ~last_data, 1'b0, 4'b0000);
            join_none
        fork
            bus_after(READ_START, drive_data, 1'b1, drive_next ? ~drive_mask : 4'b0000);
        join_none
        last_drive = drive_next;
        last_data  = drive_data;

        if (window_open[edges % 4] && !window_taken[edges % 4] && captures != 0)
            violation("read word outside every capture window");
        window_edge[edges % 4]  = now;
        window_open[edges % 4]  = drive_next;
        window_taken[edges % 4] = 1'b0;

        if (in_reset && edges - reset_edge == RESET_CK)
            reset_flagged = 1'b0;
        if (in_reset && edges - reset_edge >= RESET_CK && !reset_flagged &&
            (cke !== 1'b1 || (cs_n !== 1'b1 && {ras_n, cas_n, we_n} !== 3'b111))) begin
            reset_flagged = 1'b1;
            violation("pins not NOP during an sdram reset");
        end

        if (restarting && restart_edge >= 0 && cke && !cs_n && {ras_n, cas_n, we_n} != 3'b111) begin
            $display("%m: %0.1f ns: first command %0d edges after the end of an sdram reset",
                     $realtime, edges - restart_edge);
            restart_edge = -1;
        end else if (restarting && restart_edge >= 0 && edges - restart_edge == restart_limit + 1)
            violation("no command soon after an sdram reset");

        if (cke) begin
            command = cs_n ? CMD_NOP : {1'b0, ras_n, cas_n, we_n};
            bank    = ba;

            if (command != CMD_NOP) begin
                if (init_step == 0 && now - t_first < T_POWERUP)
                    violation("command during power-up wait");
                if (edges - mode_edge < T_MRD_CK)
                    violation("command within tMRD");
            end

            stops_burst = (command == CMD_READ) || (command == CMD_WRITE) ||
                          (command == CMD_TERMINATE) ||
                          (command == CMD_PRECHARGE && burst_kind != 0 &&
                           (addr[10] || bank == burst_bank));
            if (burst_kind != 0 && !stops_burst)
                burst_element;
            if (stops_burst)
                burst_kind = 0;

            case (command)
                CMD_ACTIVE: begin
                    if (!ready || restarting)
                        violation("activate before initialization");
                    if (bank_active[bank])
                        violation("activate to an open bank");
                    check_since(t_pre[bank], T_RP, "tRP before activate");
                    check_since(t_act[bank], T_RC, "tRC");
                    check_since(t_any_act, T_RRD, "tRRD");
                    check_since(t_ref, T_RFC, "tRFC before activate");
                    restore_row(bank, addr);
                    bank_active[bank] = 1'b1;
                    bank_row[bank]    = addr;
                    t_act[bank]       = now;
                    t_any_act         = now;
                end

                CMD_READ, CMD_WRITE: begin
                    if (!ready)
                        violation("access before initialization");
                    if (!bank_active[bank])
                        violation("access to a closed bank");
                    check_since(t_act[bank], T_RCD, "tRCD");
                    if (addr[10])
                        violation("auto precharge is not modelled");
                    burst_kind = (command == CMD_WRITE) ? 2 : 1;
                    burst_bank = bank;
                    burst_col  = addr[7:0];
                    burst_left = (command == CMD_WRITE && mode[9]) ? 1 : burst_length(mode[2:0]);
                    burst_element;
                end

                CMD_PRECHARGE:
                    for (i = 0; i < 4; i = i + 1)
                        if (addr[10] || bank == i) begin
                            if (bank_active[i]) begin
                                check_since(t_act[i], T_RAS, "tRAS");
                                check_since(t_write[i], T_WR, "tWR");
                                t_pre[i] = now;
                            end
                            bank_active[i] = 1'b0;
                            if (addr[10] && init_step == 0 && now - t_first >= T_POWERUP)
                                init_step = 1;
                        end

                CMD_REFRESH: begin
                    if (bank_active != 0)
                        violation("refresh with a bank open");
                    if (init_step == 0)
                        violation("refresh before precharge all");
                    for (i = 0; i < 4; i = i + 1)
                        check_since(t_pre[i], T_RP, "tRP before refresh");
                    check_since(t_ref, T_RFC, "tRFC");
                    for (i = 0; i < 4; i = i + 1)
                        restore_row(i, refresh_row);
                    refresh_row   = (refresh_row + 1) % 4096;
                    refresh_count = refresh_count + 1;
                    t_ref         = now;
                    if (ready)
                        debt = (debt > -7.0) ? debt - 1.0 : -8.0;
                    if (init_step >= 1) begin
                        init_refreshes = init_refreshes + 1;
                        if (init_refreshes >= 2 && init_step == 1)
                            init_step = 2;
                    end
                end

                CMD_MODE: begin
                    if (bank_active != 0)
                        violation("mode register set with a bank open");
                    if (init_step < 2)
                        violation("mode register set before two refreshes");
                    for (i = 0; i < 4; i = i + 1)
                        check_since(t_pre[i], T_RP, "tRP before mode register set");
                    check_since(t_ref, T_RFC, "tRFC before mode register set");
                    if (addr[6:4] != 3'b011 && addr[6:4] != 3'b010)
                        violation("CAS latency not 2 or 3");
                    if (addr[3] || (addr[2:0] > 3'b011 && addr[2:0] != 3'b111))
                        violation("burst mode not supported");
                    mode        = addr;
                    cas_latency = addr[6:4];
                    mode_edge   = edges;
                    if (init_step == 2) begin
                        init_step  = 3;
                        restarting = 1'b0;
                    end
                    if (init_step == 3 && !ready) begin
                        ready     = 1'b1;
                        debt      = 0.0;
                        for (i = 0; i < 16384; i = i + 1)
                            last_restore[i] = now;
                    end
                end

                default: ;
            endcase
        end

        dqm_prev = dqm;
        edges    = edges + 1;
    end

    // command, address, mask and CKE hold
    always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm) begin
        t_control = $realtime;
        slack = t_control - t_edge - COMMAND_HOLD;
        if (in_ps(slack) < command_hold_ps)
            command_hold_ps = in_ps(slack);
        if (slack < 0.0)
            violation("command or address hold");
    end

    // write data hold, against the last edge that took a word
    always @(dq)
        if (dq_enable == 4'b0000) begin
            t_data = $realtime;
            if (t_data - t_write_edge < T_CK_MIN) begin
                slack = t_data - t_write_edge - WRITE_HOLD;
                if (in_ps(slack) < write_hold_ps)
                    write_hold_ps = in_ps(slack);
                if (slack < 0.0)
                    violation("write data hold");
            end
        end

    // read capture, when the testbench connects the capture clock
    integer w;
    real    window_start;
    real    window_stop;

    always @(posedge capture_clk) begin
        captures = captures + 1;
        for (w = 0; w < 4; w = w + 1)
            if (window_open[w]) begin
                window_start = window_edge[w] + READ_START;
                window_stop  = window_edge[w] + period + READ_END;
                if ($realtime >= window_start && $realtime <= window_stop) begin
                    window_taken[w] = 1'b1;
                    if (in_ps($realtime - window_start) < read_setup_ps)
                        read_setup_ps = in_ps($realtime - window_start);
                    if (in_ps(window_stop - $realtime) < read_hold_ps)
                        read_hold_ps = in_ps(window_stop - $realtime);
                end
            end
    end

endmodule
