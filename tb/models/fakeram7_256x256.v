// Simulation model of the fakeram7_256x256 macro with replacing writes
module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

reg [255:0] memory [0:255];
integer index;

// array starts unknown
initial begin
    for (index = 0; index < 256; index = index + 1)
        memory[index] = {256{1'bx}};
end

// Read data lasts one cycle, and a write or an idle cycle makes it unknown,
// because the logic around the macro must never rely on a held output.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
        rd_out <= memory[addr_in];
    else
        rd_out <= {256{1'bx}};
end

// A write with an unknown control or address may hit any word.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
            memory[index] <= {256{1'bx}};
end

endmodule
