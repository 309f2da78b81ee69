// Simulation model of the fakeram_256x128 macro with replacing writes
module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

reg [127:0] memory [0:255];
integer index;

// array starts unknown
initial begin
    for (index = 0; index < 256; index = index + 1)
        memory[index] = {128{1'bx}};
end

// Read data lasts one cycle, and a write or an idle cycle makes it unknown,
// because the logic around the macro must never rely on a held output.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
        rd_out <= memory[addr_in];
    else
        rd_out <= {128{1'bx}};
end

// A write with an unknown control or address may hit any word.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
            memory[index] <= {128{1'bx}};
end

endmodule
