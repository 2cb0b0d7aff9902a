module flash_bridge (
    input  wire        clk,
    input  wire        rst,

    input  wire        reg_write,
    input  wire [6:0]  reg_write_address,
    input  wire [31:0] reg_write_data,
    input  wire [6:0]  reg_read_address,
    output reg  [31:0] reg_read_data,

    output wire        unlocked,
    output reg         finished,

    output reg         flash_sck,
    output reg         flash_cs_n,
    output reg         flash_mosi,
    input  wire        flash_miso
);

    localparam [6:0] REG_COMMAND = 7'h10;
    localparam [6:0] REG_ADDRESS = 7'h11;
    localparam [6:0] REG_STATUS  = 7'h12;
    localparam [6:0] REG_UNLOCK  = 7'h13;

    localparam [31:0] UNLOCK_KEY = 32'h474F4C44;
    localparam [23:0] GOLDEN_BASE = 24'h400000;

    localparam [2:0] S_IDLE     = 3'd0;
    localparam [2:0] S_SELECT   = 3'd1;
    localparam [2:0] S_SHIFT    = 3'd2;
    localparam [2:0] S_DESELECT = 3'd3;
    localparam [2:0] S_GAP      = 3'd4;

    reg  [2:0]  state;
    reg  [31:0] command_word;
    reg  [23:0] flash_address;
    reg         unlock_state;
    reg         done_flag;
    reg         refused_flag;
    reg         collision_flag;

    wire        read_back = command_word[10];
    wire        busy      = state != S_IDLE;

    assign unlocked = unlock_state;

    // page buffer, one byte lane per memory so the engine can write single bytes
    reg [7:0] lane0 [0:63];
    reg [7:0] lane1 [0:63];
    reg [7:0] lane2 [0:63];
    reg [7:0] lane3 [0:63];

    wire        host_buffer = reg_write_address[6];
    wire        host_fill   = reg_write && host_buffer && !busy;
    reg         engine_fill;
    reg  [7:0]  data_index;
    reg  [7:0]  fill_index;
    reg  [7:0]  rx_byte;
    wire [5:0]  fill_word   = host_fill ? reg_write_address[5:0] : fill_index[7:2];
    wire [31:0] fill_data   = host_fill ? reg_write_data : {4{rx_byte}};
    wire [3:0]  fill_lanes  = host_fill ? 4'hF :
                              engine_fill ? (4'b0001 << fill_index[1:0]) : 4'h0;

    always @(posedge clk) begin
        if (fill_lanes[0]) lane0[fill_word] <= fill_data[7:0];
        if (fill_lanes[1]) lane1[fill_word] <= fill_data[15:8];
        if (fill_lanes[2]) lane2[fill_word] <= fill_data[23:16];
        if (fill_lanes[3]) lane3[fill_word] <= fill_data[31:24];
    end

    wire [5:0]  host_word = reg_read_address[5:0];
    wire [31:0] host_data = {lane3[host_word], lane2[host_word], lane1[host_word], lane0[host_word]};

    reg         in_data;
    wire [7:0]  fetch_index = in_data ? data_index + 1'b1 : 8'd0;
    wire [5:0]  fetch_word  = fetch_index[7:2];
    reg  [7:0]  fetch_byte;

    always @(*) begin
        case (fetch_index[1:0])
            2'd0:    fetch_byte = lane0[fetch_word];
            2'd1:    fetch_byte = lane1[fetch_word];
            2'd2:    fetch_byte = lane2[fetch_word];
            default: fetch_byte = lane3[fetch_word];
        endcase
    end

    // golden-region protection
    // only the start address is checked, because every erase size divides
    // GOLDEN_BASE and a page program wraps inside its own page
    /* verilator lint_off UNUSEDSIGNAL */
    function permitted(input [31:0] word, input [23:0] where, input open);
        begin
            case (word[7:0])
                8'h03, 8'h0B, 8'h05, 8'h35, 8'h15, 8'h9F, 8'h90, 8'h4B, 8'h5A,
                8'hAB, 8'h06, 8'h04:
                    permitted = 1'b1;
                8'h02, 8'h20, 8'h52, 8'hD8:
                    permitted = open || (word[8] && where < GOLDEN_BASE);
                default:
                    permitted = open;
            endcase
            if (word[24:16] > 9'd256)
                permitted = 1'b0;
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // register reads
    always @(*) begin
        reg_read_data = 32'd0;
        if (reg_read_address[6])
            reg_read_data = host_data;
        else case (reg_read_address)
            REG_COMMAND: reg_read_data = command_word;
            REG_ADDRESS: reg_read_data = {8'd0, flash_address};
            REG_STATUS:  reg_read_data = {23'd0, unlock_state, 4'd0, collision_flag,
                                          refused_flag, done_flag, busy};
            REG_UNLOCK:  reg_read_data = {31'd0, unlock_state};
            default:     reg_read_data = 32'd0;
        endcase
    end

    // engine
    reg [1:0]  tick;
    reg [2:0]  bit_index;
    reg [7:0]  tx_byte;
    reg [31:0] header;
    reg [2:0]  header_left;
    reg [8:0]  data_left;
    reg [3:0]  gap_count;

    wire command_hit = reg_write && reg_write_address == REG_COMMAND;
    wire start       = command_hit && !busy && permitted(reg_write_data, flash_address, unlock_state);

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            state          <= S_IDLE;
            command_word   <= 32'd0;
            flash_address  <= 24'd0;
            unlock_state   <= 1'b0;
            done_flag      <= 1'b0;
            refused_flag   <= 1'b0;
            collision_flag <= 1'b0;
            finished       <= 1'b0;
            engine_fill    <= 1'b0;
            in_data        <= 1'b0;
            data_index     <= 8'd0;
            fill_index     <= 8'd0;
            rx_byte        <= 8'd0;
            tick           <= 2'd0;
            bit_index      <= 3'd0;
            tx_byte        <= 8'd0;
            header         <= 32'd0;
            header_left    <= 3'd0;
            data_left      <= 9'd0;
            gap_count      <= 4'd0;
            flash_sck      <= 1'b0;
            flash_cs_n     <= 1'b1;
            flash_mosi     <= 1'b0;
        end else begin
            finished    <= 1'b0;
            engine_fill <= 1'b0;

            // register writes
            if (reg_write) begin
                case (reg_write_address)
                    REG_ADDRESS: flash_address <= reg_write_data[23:0];
                    REG_UNLOCK:  unlock_state <= reg_write_data == UNLOCK_KEY;
                    REG_STATUS: begin
                        if (reg_write_data[1]) done_flag <= 1'b0;
                        if (reg_write_data[2]) refused_flag <= 1'b0;
                        if (reg_write_data[3]) collision_flag <= 1'b0;
                    end
                    default: ;
                endcase
                if (busy && (host_buffer || reg_write_address == REG_COMMAND))
                    collision_flag <= 1'b1;
            end

            if (command_hit && !busy) begin
                command_word <= reg_write_data;
                if (!start) begin
                    done_flag    <= 1'b1;
                    refused_flag <= 1'b1;
                    finished     <= 1'b1;
                end
            end

            case (state)
                S_IDLE:
                    if (start) begin
                        header      <= reg_write_data[8] ? {flash_address, 8'h00} : 32'd0;
                        header_left <= {1'b0, reg_write_data[8], reg_write_data[8]}
                                       + reg_write_data[9];
                        tx_byte     <= reg_write_data[7:0];
                        data_left   <= reg_write_data[24:16];
                        in_data     <= 1'b0;
                        data_index  <= 8'd0;
                        tick        <= 2'd0;
                        bit_index   <= 3'd0;
                        flash_cs_n  <= 1'b0;
                        state       <= S_SELECT;
                    end

                S_SELECT: begin
                    tick <= tick + 1'b1;
                    if (tick == 2'd1) begin
                        tick  <= 2'd0;
                        state <= S_SHIFT;
                    end
                end

                S_SHIFT: begin
                    tick <= tick + 1'b1;
                    case (tick)
                        2'd0: flash_mosi <= tx_byte[7];
                        2'd1: flash_sck  <= 1'b1;
                        2'd2: rx_byte    <= {rx_byte[6:0], flash_miso};
                        default: begin
                            flash_sck <= 1'b0;
                            tx_byte   <= {tx_byte[6:0], 1'b0};
                            bit_index <= bit_index + 1'b1;
                        end
                    endcase

                    // byte boundary
                    if (tick == 2'd3 && bit_index == 3'd7) begin
                        fill_index <= data_index;
                        if (in_data && read_back)
                            engine_fill <= 1'b1;
                        if (header_left != 3'd0) begin
                            tx_byte     <= header[31:24];
                            header      <= {header[23:0], 8'h00};
                            header_left <= header_left - 1'b1;
                        end else if (data_left != 9'd0) begin
                            tx_byte    <= read_back ? 8'h00 : fetch_byte;
                            data_left  <= data_left - 1'b1;
                            data_index <= fetch_index;
                            in_data    <= 1'b1;
                        end else begin
                            state <= S_DESELECT;
                        end
                    end
                end

                S_DESELECT: begin
                    flash_mosi <= 1'b0;
                    flash_cs_n <= 1'b1;
                    gap_count  <= 4'd0;
                    state      <= S_GAP;
                end

                default: begin
                    gap_count <= gap_count + 1'b1;
                    if (gap_count == 4'd7) begin
                        done_flag <= 1'b1;
                        finished  <= 1'b1;
                        state     <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
