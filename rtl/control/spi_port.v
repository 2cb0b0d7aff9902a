module spi_port (
    input  wire        clk,
    input  wire        rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         read_start,
    output reg         write_start,
    output reg  [15:0] address,
    output reg  [31:0] write_data,
    output wire        read_take,
    input  wire [31:0] read_data,

    output reg         frame_error,
    output reg         command_error
);

    localparam [7:0] CMD_WRITE = 8'h01;
    localparam [7:0] CMD_READ  = 8'h02;

    localparam [6:0] WRITE_BITS = 7'd56;
    localparam [6:0] READ_BITS  = 7'd64;

    // pin synchronizers, never reset
    // Every level the port sees after a ctrl reset then comes from the pin. A
    // reset value would pass for a high chip select and arm the port inside a
    // running frame.
    wire sck_s;
    wire cs_n_s;
    wire mosi_s;

    sync_bit sck_sync (.clk(clk), .rst(1'b0), .d(spi_sck), .q(sck_s));
    sync_bit cs_sync (.clk(clk), .rst(1'b0), .d(spi_cs_n), .q(cs_n_s));
    sync_bit mosi_sync (.clk(clk), .rst(1'b0), .d(spi_mosi), .q(mosi_s));

    reg        sck_last;
    reg        settled;
    reg        armed;
    reg        in_frame;
    reg        ignore;
    reg        is_read;
    reg [6:0]  bit_count;
    reg [30:0] shift_in;
    reg [30:0] shift_out;

    wire       sck_rise   = sck_s && !sck_last;
    wire       frame_on   = armed && !cs_n_s;
    wire       take_bit   = in_frame && frame_on && sck_rise && !ignore;
    wire [6:0] bits_after = bit_count + 1'b1;
    wire [7:0] command    = {shift_in[6:0], mosi_s};
    wire [6:0] frame_bits = is_read ? READ_BITS : WRITE_BITS;

    // the word goes out on the edge that closes the dummy byte
    assign read_take = take_bit && is_read && bits_after == 7'd32;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            sck_last      <= 1'b0;
            settled       <= 1'b0;
            armed         <= 1'b0;
            in_frame      <= 1'b0;
            ignore        <= 1'b0;
            is_read       <= 1'b0;
            bit_count     <= 7'd0;
            shift_in      <= 31'd0;
            shift_out     <= 31'd0;
            spi_miso      <= 1'b0;
            read_start    <= 1'b0;
            write_start   <= 1'b0;
            address       <= 16'd0;
            write_data    <= 32'd0;
            frame_error   <= 1'b0;
            command_error <= 1'b0;
        end else begin
            sck_last      <= sck_s;
            read_start    <= 1'b0;
            write_start   <= 1'b0;
            frame_error   <= 1'b0;
            command_error <= 1'b0;

            // A frame already running when reset ends is skipped. The first
            // cs_n_s after the reset was sampled a cycle before it ended, so
            // arming waits for the next one.
            settled <= 1'b1;
            if (cs_n_s && settled)
                armed <= 1'b1;
            in_frame <= frame_on;

            // frame start
            if (frame_on && !in_frame) begin
                ignore    <= 1'b0;
                is_read   <= 1'b0;
                bit_count <= 7'd0;
                spi_miso  <= 1'b0;
            end

            // frame end
            if (in_frame && !frame_on) begin
                spi_miso <= 1'b0;
                if (!ignore && bit_count != 7'd0 && bit_count < frame_bits)
                    frame_error <= 1'b1;
            end

            if (take_bit) begin
                shift_in <= {shift_in[29:0], mosi_s};
                if (bit_count != 7'd127)
                    bit_count <= bits_after;

                // command byte
                if (bits_after == 7'd8) begin
                    if (command == CMD_READ)
                        is_read <= 1'b1;
                    else if (command != CMD_WRITE) begin
                        ignore        <= 1'b1;
                        command_error <= 1'b1;
                    end
                end

                // word address
                if (bits_after == 7'd24) begin
                    address <= {shift_in[14:0], mosi_s};
                    if (is_read)
                        read_start <= 1'b1;
                end

                // write data
                if (!is_read && bits_after == WRITE_BITS) begin
                    write_data  <= {shift_in[30:0], mosi_s};
                    write_start <= 1'b1;
                end

                // read data: each bit leaves on the rising edge before the one
                // that samples it, because the synchronizers leave too little
                // of the low half at 12.5 MHz to wait for the falling edge
                if (is_read) begin
                    if (bits_after == 7'd32) begin
                        spi_miso  <= read_data[31];
                        shift_out <= read_data[30:0];
                    end else if (bits_after > 7'd32 && bits_after < READ_BITS) begin
                        spi_miso  <= shift_out[30];
                        shift_out <= {shift_out[29:0], 1'b0};
                    end else begin
                        spi_miso <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
