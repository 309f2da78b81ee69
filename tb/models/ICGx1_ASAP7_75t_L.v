// Simulation model of the ASAP7 integrated clock gate
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

reg enable_latched;

// transparent while the clock is low
/* verilator lint_off LATCH */
always @(CLK or ENA or SE) begin
    if (!CLK)
        enable_latched = ENA | SE;
end
/* verilator lint_on LATCH */

assign GCLK = CLK & enable_latched;

endmodule
