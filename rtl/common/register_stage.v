// kept as its own module in synthesis, so that its flip-flops carry the
// instance name and the floorplan places them with the instance
(* keep_hierarchy *)
module register_stage #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk or posedge rst)
        if (rst)
            q <= {WIDTH{1'b0}};
        else
            q <= d;

endmodule
