// Register copy for control fan-out. Synthesis keeps every instance, so
// copies with the same input stay separate flops.
(* keep_hierarchy *)
module copy_register #(
    parameter WIDTH = 1
) (
    input                  clk,
    input      [WIDTH-1:0] d,
    output reg [WIDTH-1:0] q
);

always @(posedge clk) begin
    q <= d;
end

endmodule
