// kept as its own module in synthesis, so that every cell of an instance
// carries the instance name and the floorplan places it with its own end
(* keep_hierarchy *)
module stream_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // Two entries with a read and a write pointer. A word is written where
    // it lands and never moves, so out_ready only steps the read pointer and
    // the two flags, and never enables the data registers. in_ready is a
    // flip-flop, held low in reset and for the first cycle after it.
    reg [WIDTH-1:0] entry_0, entry_1;
    reg             write_select, read_select;
    reg             full;

    wire push = in_valid && in_ready;
    wire pop  = out_valid && out_ready;

    assign out_data = read_select ? entry_1 : entry_0;

    // occupancy
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid    <= 1'b0;
            full         <= 1'b0;
            in_ready     <= 1'b0;
            write_select <= 1'b0;
            read_select  <= 1'b0;
        end else begin
            if (push && !pop) begin
                out_valid <= 1'b1;
                full      <= out_valid;
                in_ready  <= !out_valid;
            end else if (pop && !push) begin
                out_valid <= full;
                full      <= 1'b0;
                in_ready  <= 1'b1;
            end else begin
                in_ready  <= !full;
            end

            if (push)
                write_select <= !write_select;
            if (pop)
                read_select <= !read_select;
        end
    end

    always @(posedge clk) begin
        if (push && !write_select)
            entry_0 <= in_data;
        if (push && write_select)
            entry_1 <= in_data;
    end

endmodule
