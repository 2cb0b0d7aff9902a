// kept as its own module in synthesis, so that its cells carry the
// instance name and the floorplan places them with the instance
(* keep_hierarchy *)
module handshake_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,

    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // the request crosses in a register and the sender hears of the transfer
    // only a cycle after the receiver took it, so a completed handshake still
    // means that the receiver has accepted the word; costs two cycles a word
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            in_ready  <= 1'b0;
        end else begin
            in_ready <= 1'b0;
            if (out_valid && out_ready) begin
                out_valid <= 1'b0;
                in_ready  <= 1'b1;
            end else if (!out_valid && !in_ready && in_valid) begin
                out_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk)
        if (!out_valid && !in_ready && in_valid)
            out_data <= in_data;

endmodule
