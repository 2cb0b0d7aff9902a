module stream_register #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst,
    input  wire             flush,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    // a word that arrives while the output stalls waits in the skid register,
    // so in_ready comes from a flip-flop and no path runs straight through
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    assign in_ready = !skid_valid;

    wire out_open = out_ready || !out_valid;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (flush) begin
            out_valid  <= 1'b0;
            skid_valid <= 1'b0;
        end else if (out_open) begin
            out_valid  <= skid_valid || in_valid;
            skid_valid <= 1'b0;
        end else if (in_valid && !skid_valid) begin
            skid_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (out_open)
            out_data <= skid_valid ? skid_data : in_data;
        if (!out_open && !skid_valid)
            skid_data <= in_data;
    end

endmodule
