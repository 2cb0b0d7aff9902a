module sdram_ctrl #(
    parameter INIT_CYCLES      = 12500,
    parameter REFRESH_INTERVAL = 975,
    parameter READ_LATENCY     = 4
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        chip_rst,
    input  wire        clk_shift,

    input  wire        cmd_valid,
    output wire        cmd_ready,
    input  wire [32:0] cmd_data,
    input  wire        cmd_running,

    output reg         ret_valid,
    output reg  [32:0] ret_data,
    input  wire [9:0]  ret_free,
    input  wire        ret_running,

    output reg         init_done,
    output reg  [3:0]  refresh_owed,
    output reg         refresh_forced,

    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    (* syn_useioff *)
    output reg  [1:0]  sd_ba,
    (* syn_useioff *)
    output reg  [11:0] sd_addr,
    (* syn_useioff *)
    output reg  [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq
);

    localparam [3:0] CMD_INHIBIT   = 4'b1111;
    localparam [3:0] CMD_NOP       = 4'b0111;
    localparam [3:0] CMD_ACTIVE    = 4'b0011;
    localparam [3:0] CMD_READ      = 4'b0101;
    localparam [3:0] CMD_WRITE     = 4'b0100;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH   = 4'b0001;
    localparam [3:0] CMD_MODE      = 4'b0000;

    // cycles at 125 MHz
    localparam T_RCD = 3;
    localparam T_RP  = 3;
    localparam T_RAS = 6;
    localparam T_RFC = 9;
    localparam T_MRD = 2;

    // full-page burst, sequential, CAS latency 3, programmed burst write
    localparam [11:0] MODE_WORD = 12'b00_0_00_011_0_111;

    localparam [1:0] REPORT_DONE = 2'd1;
    localparam [1:0] REPORT_INIT = 2'd2;

    // room for one read and the unpublished words of the one before it
    localparam [9:0] RET_RESERVE = 10'd72;

    localparam [3:0] S_POWERUP   = 4'd0;
    localparam [3:0] S_INIT_REF  = 4'd1;
    localparam [3:0] S_INIT_MODE = 4'd2;
    localparam [3:0] S_IDLE      = 4'd3;
    localparam [3:0] S_ACCESS    = 4'd4;
    localparam [3:0] S_WRITE     = 4'd5;
    localparam [3:0] S_TERMINATE = 4'd6;
    localparam [3:0] S_READ      = 4'd7;
    localparam [3:0] S_PRECHARGE = 4'd8;

    // forwarded clock
    ODDRX1F clock_out (.SCLK(clk_shift), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

    // command, address and mask as issued, one cycle ahead of the pins
    reg  [3:0]  cmd;
    reg  [1:0]  cmd_ba;
    reg  [11:0] cmd_addr;
    reg  [3:0]  cmd_dqm;
    reg  [31:0] write_word;
    reg         write_drive;
    wire [31:0] read_word;

    // a flush of either crossing abandons every request read so far
    wire kill = !cmd_running || !ret_running;

    // staging, two request slots of 32 words, kept in LUT RAM because its
    // registered read would otherwise take a block RAM
    (* ram_style = "distributed" *)
    reg  [31:0] stage [0:63];
    reg  [1:0]  slot_full;
    reg  [1:0]  slot_write;
    reg  [9:0]  slot_last;
    reg  [43:0] slot_addr;
    reg         fill_slot;
    reg         fill_data;
    reg  [4:0]  fill_index;

    reg         exec_slot;
    reg         busy;

    // the request queue's block ram output is taken into a register before
    // any decoding, because its clock-to-out alone is half the sdram period
    wire        req_valid;
    wire [32:0] req_data;
    wire        req_ready = !kill && (fill_data || !slot_full[fill_slot]);
    wire        req_room;

    stream_register #(.WIDTH(33)) request_in (
        .clk(clk), .rst(rst), .flush(kill),
        .in_valid(cmd_valid && !kill), .in_ready(req_room), .in_data(cmd_data),
        .out_valid(req_valid), .out_ready(req_ready), .out_data(req_data));

    assign cmd_ready = req_room && !kill;

    wire take = req_valid && req_ready;
    wire stage_write = take && fill_data;

    always @(posedge clk)
        if (stage_write)
            stage[{fill_slot, fill_index}] <= req_data[31:0];

    // executor
    reg  [3:0]  state;
    reg  [13:0] powerup_count;
    reg         powerup_done;
    reg         cold_start;
    reg  [3:0]  wait_count;
    reg         wait_done;
    reg  [2:0]  ras_count;
    reg         init_refresh_second;
    reg         live;
    reg         cur_write;
    reg  [4:0]  cur_last;
    reg  [1:0]  cur_bank;
    reg  [7:0]  cur_col;
    reg  [4:0]  word_index;
    reg         init_report_pending;
    reg         report_pending;
    reg  [9:0]  refresh_timer;
    reg         refresh_issue;

    wire [31:0] stage_word = stage[{exec_slot, word_index}];
    wire [21:0] next_addr  = exec_slot ? slot_addr[43:22] : slot_addr[21:0];

    // The return room is compared a cycle ahead of its use, because the
    // compare's carry chain otherwise heads the whole start decision. The
    // count is then a cycle staler, which costs at most one word of the
    // reserve (a read and the tail of the one before take 66 of the 72).
    reg  ret_room;

    always @(posedge clk or posedge rst)
        if (rst)
            ret_room <= 1'b0;
        else
            ret_room <= ret_free >= RET_RESERVE;

    // A flush does not hold back a start. A request that starts in the first
    // cycle of a flush runs dead, like one already under way, and the flush
    // keeps its slot until its precharge. This keeps the flush out of the
    // start decision.
    wire start_ok  = slot_full[exec_slot] && !init_report_pending && ret_room;
    wire start_now = (state == S_IDLE) && wait_done && !refresh_forced && start_ok;
    wire busy_now  = busy || start_now;

    // read capture
    reg                     elem_valid;
    reg                     elem_last;
    reg  [READ_LATENCY:0]   pipe_valid;
    reg  [READ_LATENCY:0]   pipe_last;

    wire capture      = pipe_valid[READ_LATENCY];
    wire capture_last = pipe_last[READ_LATENCY];

    // Pin registers, each in its I/O cell, one cycle behind the issued
    // command. They have no reset, so a reset reaches the pins only at a
    // clock edge and never breaks the SDRAM's setup or hold.
    (* syn_useioff *) reg [3:0]  pin_cmd;
    (* syn_useioff *) reg [31:0] dq_out;
    (* syn_useioff *) reg [31:0] dq_in;
    wire [31:0]                  dq_pin;

    initial begin
        pin_cmd = CMD_INHIBIT;
        sd_ba   = 2'd0;
        sd_addr = 12'd0;
        sd_dqm  = 4'hf;
    end

    assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n} = pin_cmd;
    assign sd_cke    = 1'b1;
    assign read_word = dq_in;

    always @(posedge clk)
        write_word <= stage_word;

    // kept, so that equal pins of the two channels keep their own registers
    (* keep *)
    always @(posedge clk) begin
        pin_cmd    <= cmd;
        sd_ba      <= cmd_ba;
        sd_addr    <= cmd_addr;
        sd_dqm     <= cmd_dqm;
        dq_out     <= write_word;
        dq_in      <= dq_pin;
    end

    // One enable register per pin, because an I/O cell register must drive
    // its buffer alone. The buffer is instantiated for synthesis, since
    // nextpnr puts an inverter after the enable of an inferred tristate.
    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_bit
            (* syn_useioff *) reg hiz;

            initial hiz = 1'b1;

            (* keep *)
            always @(posedge clk)
                hiz <= !write_drive;

`ifdef SYNTHESIS
            BB pad (.I(dq_out[bit_index]), .T(hiz), .O(dq_pin[bit_index]), .B(sd_dq[bit_index]));
`else
            assign sd_dq[bit_index]  = hiz ? 1'bz : dq_out[bit_index];
            assign dq_pin[bit_index] = sd_dq[bit_index];
`endif
        end
    endgenerate

    // The part needs its 100 us power-up wait only after a chip reset. The
    // flag is set by the chip reset alone and cleared when the wait ends, so
    // a domain reset during the wait leaves the wait still to be done.
    always @(posedge clk or posedge chip_rst)
        if (chip_rst)
            cold_start <= 1'b1;
        else if (state == S_POWERUP && powerup_done)
            cold_start <= 1'b0;

    // refresh bookkeeping. Only a chip reset clears it, so the refreshes owed
    // before and during a reset of the domain are made up after its
    // initialization and the refresh average holds across any run of resets.
    // The count stops at 15 in a stop long enough to lose the payloads anyway.
    wire       refresh_tick = !cold_start && (refresh_timer == 0) && (refresh_owed != 4'd15);
    wire [3:0] owed_next    = refresh_owed + {3'd0, refresh_tick} - {3'd0, refresh_issue};

    // Whether a refresh is owed is kept as a flag beside the count, so the
    // idle decision reads one register instead of a compare.
    reg refresh_any;

    always @(posedge clk or posedge chip_rst) begin
        if (chip_rst) begin
            refresh_timer  <= REFRESH_INTERVAL - 1;
            refresh_owed   <= 4'd0;
            refresh_any    <= 1'b0;
            refresh_forced <= 1'b0;
        end else begin
            if (cold_start || refresh_timer == 0)
                refresh_timer <= REFRESH_INTERVAL - 1;
            else
                refresh_timer <= refresh_timer - 1'b1;
            refresh_owed <= owed_next;
            refresh_any  <= owed_next != 4'd0;
            if (owed_next >= 4'd8)
                refresh_forced <= 1'b1;
            else if (owed_next == 4'd0)
                refresh_forced <= 1'b0;
        end
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            cmd                 <= CMD_INHIBIT;
            cmd_ba              <= 2'd0;
            cmd_addr            <= 12'd0;
            cmd_dqm             <= 4'hf;
            write_drive         <= 1'b0;
            slot_full           <= 2'b00;
            slot_write          <= 2'b00;
            slot_last           <= 10'd0;
            slot_addr           <= 44'd0;
            fill_slot           <= 1'b0;
            fill_data           <= 1'b0;
            fill_index          <= 5'd0;
            exec_slot           <= 1'b0;
            busy                <= 1'b0;
            state               <= S_POWERUP;
            powerup_count       <= INIT_CYCLES - 1;
            powerup_done        <= INIT_CYCLES == 1;
            wait_count          <= T_RFC - 1;
            wait_done           <= 1'b0;
            ras_count           <= 3'd0;
            init_refresh_second <= 1'b0;
            live                <= 1'b0;
            cur_write           <= 1'b0;
            cur_last            <= 5'd0;
            cur_bank            <= 2'd0;
            cur_col             <= 8'd0;
            word_index          <= 5'd0;
            init_done           <= 1'b0;
            init_report_pending <= 1'b0;
            report_pending      <= 1'b0;
            refresh_issue       <= 1'b0;
            elem_valid          <= 1'b0;
            elem_last           <= 1'b0;
            pipe_valid          <= {(READ_LATENCY + 1){1'b0}};
            pipe_last           <= {(READ_LATENCY + 1){1'b0}};
            ret_valid           <= 1'b0;
            ret_data            <= 33'd0;
        end else begin
            cmd           <= CMD_NOP;
            write_drive   <= 1'b0;
            elem_valid    <= 1'b0;
            elem_last     <= 1'b0;
            refresh_issue <= 1'b0;

            // The done flags are high exactly while their count is zero and
            // are taken a cycle ahead, because every state decides on them.
            // Every reload below is at least one, so each reload clears
            // wait_done. The long power-up wait has a count of its own, so
            // the decisions reload only four bits.
            if (powerup_count != 0)
                powerup_count <= powerup_count - 1'b1;
            powerup_done <= powerup_count <= 14'd1;
            if (wait_count != 0)
                wait_count <= wait_count - 1'b1;
            wait_done <= wait_count <= 4'd1;
            if (ras_count != 0)
                ras_count <= ras_count - 1'b1;

            // staging fill
            if (take) begin
                // a stray data word between requests is dropped
                if (!fill_data && req_data[32]) begin
                    slot_write[fill_slot] <= req_data[31];
                    if (fill_slot) begin
                        slot_last[9:5]   <= req_data[30:26];
                        slot_addr[43:22] <= req_data[21:0];
                    end else begin
                        slot_last[4:0]   <= req_data[30:26];
                        slot_addr[21:0]  <= req_data[21:0];
                    end
                    fill_index <= 5'd0;
                    if (req_data[31]) begin
                        fill_data <= 1'b1;
                    end else begin
                        slot_full[fill_slot] <= 1'b1;
                        fill_slot <= ~fill_slot;
                    end
                end else if (fill_data) begin
                    fill_index <= fill_index + 1'b1;
                    if (fill_index == (fill_slot ? slot_last[9:5] : slot_last[4:0])) begin
                        fill_data <= 1'b0;
                        slot_full[fill_slot] <= 1'b1;
                        fill_slot <= ~fill_slot;
                    end
                end
            end

            // Address, bank and the request under way are loaded in every
            // cycle of their state, not only with the command, so their
            // enables never wait for the start or refresh decision. The
            // SDRAM ignores the address under NOP.
            case (state)
                S_POWERUP:   cmd_addr[10] <= 1'b1;
                S_INIT_MODE: begin
                    cmd_ba   <= 2'd0;
                    cmd_addr <= MODE_WORD;
                end
                S_IDLE: begin
                    cmd_ba     <= next_addr[6:5];
                    cmd_addr   <= next_addr[21:10];
                    cur_write  <= slot_write[exec_slot];
                    cur_last   <= exec_slot ? slot_last[9:5] : slot_last[4:0];
                    cur_bank   <= next_addr[6:5];
                    cur_col    <= {next_addr[9:7], next_addr[4:0]};
                    word_index <= 5'd0;
                    ras_count  <= T_RAS - 1;
                end
                S_ACCESS: begin
                    cmd_ba   <= cur_bank;
                    cmd_addr <= {4'b0000, cur_col};
                end
                S_PRECHARGE: begin
                    cmd_ba       <= cur_bank;
                    cmd_addr[10] <= 1'b0;
                end
                default: ;
            endcase

            case (state)
                // after a domain reset alone the precharge waits only
                // out the longest recovery that the reset may have cut short
                S_POWERUP:
                    if (powerup_done || (wait_done && !cold_start)) begin
                        cmd          <= CMD_PRECHARGE;
                        wait_count   <= T_RP - 1;
                        wait_done    <= 1'b0;
                        state        <= S_INIT_REF;
                    end

                S_INIT_REF:
                    if (wait_done) begin
                        cmd                 <= CMD_REFRESH;
                        wait_count          <= T_RFC - 1;
                        wait_done           <= 1'b0;
                        init_refresh_second <= 1'b1;
                        if (init_refresh_second)
                            state <= S_INIT_MODE;
                    end

                S_INIT_MODE:
                    if (wait_done) begin
                        cmd                 <= CMD_MODE;
                        wait_count          <= T_MRD - 1;
                        wait_done           <= 1'b0;
                        cmd_dqm             <= 4'h0;
                        init_done           <= 1'b1;
                        init_report_pending <= 1'b1;
                        state               <= S_IDLE;
                    end

                S_IDLE:
                    if (wait_done) begin
                        if (refresh_forced || (refresh_any && !start_ok)) begin
                            cmd           <= CMD_REFRESH;
                            wait_count    <= T_RFC - 1;
                            wait_done     <= 1'b0;
                            refresh_issue <= 1'b1;
                        end else if (start_ok) begin
                            cmd        <= CMD_ACTIVE;
                            busy       <= 1'b1;
                            live       <= 1'b1;
                            wait_count <= T_RCD - 1;
                            wait_done  <= 1'b0;
                            state      <= S_ACCESS;
                        end
                    end

                S_ACCESS:
                    if (wait_done) begin
                        word_index <= word_index + 1'b1;
                        if (cur_write) begin
                            cmd         <= CMD_WRITE;
                            write_drive <= 1'b1;
                            state       <= (cur_last == 0) ? S_TERMINATE : S_WRITE;
                        end else begin
                            cmd        <= CMD_READ;
                            elem_valid <= live;
                            elem_last  <= (cur_last == 0);
                            state      <= (cur_last == 0) ? S_PRECHARGE : S_READ;
                        end
                    end

                S_WRITE: begin
                    write_drive <= 1'b1;
                    word_index  <= word_index + 1'b1;
                    if (word_index == cur_last)
                        state <= S_TERMINATE;
                end

                // data on the terminate cycle is ignored, and the precharge
                // that follows meets the write recovery time
                S_TERMINATE: begin
                    cmd   <= CMD_TERMINATE;
                    state <= S_PRECHARGE;
                end

                S_READ: begin
                    elem_valid <= live;
                    elem_last  <= (word_index == cur_last);
                    word_index <= word_index + 1'b1;
                    if (word_index == cur_last)
                        state <= S_PRECHARGE;
                end

                // the precharge also ends the full-page read burst, CAS
                // latency minus one cycles after the last element wanted
                S_PRECHARGE:
                    if (ras_count == 0) begin
                        cmd          <= CMD_PRECHARGE;
                        wait_count   <= T_RP - 1;
                        wait_done    <= 1'b0;
                        busy         <= 1'b0;
                        slot_full[exec_slot] <= 1'b0;
                        exec_slot    <= ~exec_slot;
                        if (cur_write && live)
                            report_pending <= 1'b1;
                        state        <= S_IDLE;
                    end

                default:
                    state <= S_IDLE;
            endcase

            // read capture and return
            pipe_valid <= {pipe_valid[READ_LATENCY-1:0], elem_valid};
            pipe_last  <= {pipe_last[READ_LATENCY-1:0], elem_last};
            ret_valid  <= 1'b0;
            if (capture) begin
                ret_valid <= !kill;
                ret_data  <= {1'b0, read_word};
                if (capture_last)
                    report_pending <= 1'b1;
            end else if (report_pending && !kill) begin
                ret_valid      <= 1'b1;
                ret_data       <= {1'b1, 30'd0, REPORT_DONE};
                report_pending <= 1'b0;
            end else if (init_report_pending && !kill) begin
                ret_valid           <= 1'b1;
                ret_data            <= {1'b1, 30'd0, REPORT_INIT};
                init_report_pending <= 1'b0;
            end

            // the slot under execution is released by its own precharge
            if (kill) begin
                live           <= 1'b0;
                fill_data      <= 1'b0;
                fill_slot      <= busy_now ? ~exec_slot : exec_slot;
                pipe_valid     <= {(READ_LATENCY + 1){1'b0}};
                pipe_last      <= {(READ_LATENCY + 1){1'b0}};
                report_pending <= 1'b0;
                if (!(busy_now && !exec_slot))
                    slot_full[0] <= 1'b0;
                if (!(busy_now && exec_slot))
                    slot_full[1] <= 1'b0;
            end
        end
    end

endmodule
