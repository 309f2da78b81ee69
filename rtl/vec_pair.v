// The two vector macros of lane m. A word holds two of the lane's symbols, one
// in each 100-bit half. In a pass one macro is read and the other written, and
// the egress reads a finished set through the same ports while no pass uses
// it. Pass requests are registered here, next to the macro pins, and the
// lane's write register drives the write data directly.
module vec_pair (
    input          clk,
    input          read_enable,
    input          read_set,
    input  [7:0]   read_address,
    input          write_enable,
    input          write_set,
    input  [7:0]   write_address,
    input  [199:0] write_data,
    input          egress_enable,
    input          egress_set,
    input  [7:0]   egress_address,
    output [199:0] ram0_data,
    output [199:0] ram1_data,
    output [7:0]   egress_symbols
);

// pass access registers, one set per macro
reg [1:0] access_enable;
reg [1:0] access_write;
reg [7:0] access_address0;
reg [7:0] access_address1;

wire [1:0] read_hit = {read_enable & read_set, read_enable & ~read_set};
wire [1:0] write_hit = {write_enable & write_set, write_enable & ~write_set};

always @(posedge clk) begin
    access_enable <= read_hit | write_hit;
    access_write <= write_hit;
    access_address0 <= read_hit[0] ? read_address : write_address;
    access_address1 <= read_hit[1] ? read_address : write_address;
end

// egress reads
// One select copy per half of the word.
wire [1:0] egress_select;

genvar copy;

generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : gen_egress_select
        copy_register u_copy_egress_select (
            .clk (clk),
            .d   (egress_enable ? egress_set : egress_select[copy]),
            .q   (egress_select[copy])
        );
    end
endgenerate

// Bits 255:200 are written as zero and never used.
/* verilator lint_off UNUSEDSIGNAL */
wire [255:0] word0;
wire [255:0] word1;
/* verilator lint_on UNUSEDSIGNAL */
wire [255:0] write_word = {56'd0, write_data};

sram_256x256 u_ram0 (
    .clk   (clk),
    .ce    (access_enable[0] | (egress_enable & ~egress_set)),
    .we    (access_write[0]),
    .addr  (access_enable[0] ? access_address0 : egress_address),
    .wdata (write_word),
    .rdata (word0)
);

sram_256x256 u_ram1 (
    .clk   (clk),
    .ce    (access_enable[1] | (egress_enable & egress_set)),
    .we    (access_write[1]),
    .addr  (access_enable[1] ? access_address1 : egress_address),
    .wdata (write_word),
    .rdata (word1)
);

assign ram0_data = word0[199:0];
assign ram1_data = word1[199:0];
assign egress_symbols[3:0] = egress_select[0] ? word1[99:96] : word0[99:96];
assign egress_symbols[7:4] = egress_select[1] ? word1[199:196] : word0[199:196];

endmodule
