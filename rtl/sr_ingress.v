// Soft-read ingress. Beats are registered at the pins and written one cycle
// later into the two soft-read buffers in turn, beat b at address b. A codeword
// is kept only when sr_last comes on its beat 255. Otherwise we drop the beats up
// to and including sr_last and count one framing error, so the stream realigns.
// The initialization pass reads every beat twice and lane m takes symbol m of
// the first read and symbol 4 + m of the second.
module sr_ingress (
    input         clk,
    input  [1:0]  rst,
    input         port_open,
    input         sr_valid,
    output        sr_ready,
    input  [95:0] sr_data,
    input         sr_last,
    output        cw_ready,
    input         cw_release,
    input         rd_en,
    input  [7:0]  rd_addr,
    input         rd_half,
    output [47:0] rd_data,
    output [15:0] framing_count
);

// pin registers
reg        valid_pin;
reg        last_pin;
reg [95:0] data_pin;
reg        ready_pin;

always @(posedge clk) begin
    valid_pin <= sr_valid;
    last_pin <= sr_last;
    data_pin <= sr_data;
    ready_pin <= sr_ready;
end

wire beat = valid_pin & ready_pin;

// framing
reg        fill_buffer;
reg        dropping;
reg [7:0]  position;
reg [15:0] framing_errors;

wire store = beat & ~dropping;
wire final_position = position == 8'd255;
wire complete = store & final_position & last_pin;
wire early_last = store & ~final_position & last_pin;
wire missing_last = store & final_position & ~last_pin;

always @(posedge clk) begin
    if (rst[0])
        position <= 8'd0;
    else if (store)
        position <= last_pin ? 8'd0 : position + 8'd1;
end

always @(posedge clk) begin
    if (rst[0])
        dropping <= 1'b0;
    else if (missing_last)
        dropping <= 1'b1;
    else if (beat & last_pin)
        dropping <= 1'b0;
end

always @(posedge clk) begin
    if (rst[1])
        framing_errors <= 16'd0;
    else if (early_last | missing_last)
        framing_errors <= framing_errors + 16'd1;
end

// buffer ownership
reg       read_buffer;
reg [1:0] full;

wire [1:0] filled = {complete & fill_buffer, complete & ~fill_buffer};
wire [1:0] released = {cw_release & read_buffer, cw_release & ~read_buffer};
wire [1:0] full_next = (full & ~released) | filled;
wire       fill_next = fill_buffer ^ complete;

always @(posedge clk) begin
    if (rst[0])
        fill_buffer <= 1'b0;
    else
        fill_buffer <= fill_next;
end

always @(posedge clk) begin
    if (rst[0])
        read_buffer <= 1'b0;
    else if (cw_release)
        read_buffer <= ~read_buffer;
end

always @(posedge clk) begin
    if (rst[0])
        full <= 2'b00;
    else
        full <= full_next;
end

assign cw_ready = full[read_buffer];

// ready
// A beat may already be on its way in the cycle that we decide the next
// sr_ready, because the pins are only seen a cycle later. When that beat could
// be beat 255, the beat after it needs the other buffer free as well.
reg ready_register;

wire dropping_next = (dropping & ~(beat & last_pin)) | missing_last;
wire final_next = store ? (position == 8'd254) & ~last_pin : final_position;
wire fill_free = ~full_next[fill_next];
wire other_free = ~full_next[~fill_next];

always @(posedge clk) begin
    ready_register <= fill_free & (~sr_ready | dropping_next | ~final_next | other_free);
end

assign sr_ready = ready_register & port_open;

// buffers
wire         write0 = store & ~fill_buffer;
wire         write1 = store & fill_buffer;
wire         read0 = rd_en & ~read_buffer;
wire         read1 = rd_en & read_buffer;
wire [127:0] write_word = {32'd0, data_pin};
/* verilator lint_off UNUSEDSIGNAL */
wire [127:0] buffer0_word;
wire [127:0] buffer1_word;
/* verilator lint_on UNUSEDSIGNAL */

sram_256x128 u_buffer0 (
    .clk   (clk),
    .ce    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? position : rd_addr),
    .wdata (write_word),
    .rdata (buffer0_word)
);

sram_256x128 u_buffer1 (
    .clk   (clk),
    .ce    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? position : rd_addr),
    .wdata (write_word),
    .rdata (buffer1_word)
);

// read data
// The buffer and half selects sit here beside the macros, and the selected
// symbols run to the lanes without a register. Each lane has its own copy of
// the one-hot select, loaded at the read edge from the half of that read and
// from read_buffer, which changes only after the last read of a codeword.
wire [15:0] read_select;

genvar lane_index;
genvar bit_index;

generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_read_select
        copy_register #(.WIDTH(4)) u_copy_read_select (
            .clk (clk),
            .d   ({read_buffer & rd_half, read_buffer & ~rd_half, ~read_buffer & rd_half, ~read_buffer & ~rd_half}),
            .q   (read_select[4 * lane_index + 3:4 * lane_index])
        );

        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1) begin : gen_read_data
            localparam integer LOW = 12 * lane_index + bit_index;
            localparam integer HIGH = 48 + LOW;
            assign rd_data[LOW] = (buffer0_word[LOW] & read_select[4 * lane_index])
                                | (buffer0_word[HIGH] & read_select[4 * lane_index + 1])
                                | (buffer1_word[LOW] & read_select[4 * lane_index + 2])
                                | (buffer1_word[HIGH] & read_select[4 * lane_index + 3]);
        end
    end
endgenerate

assign framing_count = framing_errors;

endmodule
