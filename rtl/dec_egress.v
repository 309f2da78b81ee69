// Decoded-stream egress. Finished results queue here in order, two at most,
// each with its latched status, and we read the hard symbols of the oldest one
// beat by beat. Read data is valid for one cycle only, so a read is made only
// when the output register and the two skid registers behind it can hold every
// beat in flight even if the sink stalls. Address b of every vector pair holds
// beat b, with symbol m in half 0 of pair m and symbol 4 + m in half 1.
module dec_egress (
    input         clk,
    input         rst,
    input         port_open,
    input         result_valid,
    input         result_set,
    input  [13:0] result_status,
    output [1:0]  set_busy,
    output        rd_en,
    output        rd_set,
    output [7:0]  rd_addr,
    input  [31:0] rd_data,
    output        dec_valid,
    input         dec_ready,
    output [31:0] dec_data,
    output [15:0] dec_status,
    output        result_waiting
);

// result queue
reg        head_valid;
reg        head_set;
reg [13:0] head_status;
reg        next_valid;
reg        next_set;
reg [13:0] next_status;
reg [7:0]  read_address;

wire final_read = rd_en & (read_address == 8'd255);

always @(posedge clk) begin
    if (rst)
        read_address <= 8'd0;
    else if (rd_en)
        read_address <= read_address + 8'd1;
end

always @(posedge clk) begin
    if (rst)
        head_valid <= 1'b0;
    else if (final_read)
        head_valid <= next_valid | result_valid;
    else if (result_valid)
        head_valid <= 1'b1;
end

always @(posedge clk) begin
    if (final_read & next_valid) begin
        head_set <= next_set;
        head_status <= next_status;
    end
    else if (result_valid & (final_read | ~head_valid)) begin
        head_set <= result_set;
        head_status <= result_status;
    end
end

always @(posedge clk) begin
    if (rst)
        next_valid <= 1'b0;
    else if (final_read)
        next_valid <= next_valid & result_valid;
    else if (result_valid & head_valid)
        next_valid <= 1'b1;
end

always @(posedge clk) begin
    if (result_valid & head_valid & (next_valid | ~final_read)) begin
        next_set <= result_set;
        next_status <= result_status;
    end
end

assign set_busy[0] = (head_valid & ~head_set) | (next_valid & ~next_set);
assign set_busy[1] = (head_valid & head_set) | (next_valid & next_set);

// reads
// Every beat carries its own status, because the queue head moves on at the
// last read while earlier beats of that result are still on their way out.
reg        fetch_valid;
reg [15:0] fetch_status;
reg        out_valid;
reg        skid0_valid;
reg        skid1_valid;

wire [2:0] occupancy = {2'b00, out_valid} + {2'b00, skid0_valid} + {2'b00, skid1_valid} + {2'b00, fetch_valid};

assign rd_en = head_valid & (occupancy <= 3'd2);
assign rd_set = head_set;
assign rd_addr = read_address;

always @(posedge clk) begin
    if (rst)
        fetch_valid <= 1'b0;
    else
        fetch_valid <= rd_en;
end

always @(posedge clk) begin
    fetch_status <= {read_address == 8'd255, read_address == 8'd0, head_status};
end

// stream order
wire [31:0] beat_symbols;

genvar pair;

generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_symbols
        assign beat_symbols[4 * pair + 3:4 * pair] = rd_data[8 * pair + 3:8 * pair];
        assign beat_symbols[4 * pair + 19:4 * pair + 16] = rd_data[8 * pair + 7:8 * pair + 4];
    end
endgenerate

// output and skid registers
reg [31:0] out_data;
reg [15:0] out_status;
reg [31:0] skid0_data;
reg [15:0] skid0_status;
reg [31:0] skid1_data;
reg [15:0] skid1_status;

// dec_ready reaches the output and skid registers through this gate alone.
// It can't be registered first, because a refused beat must stay on the pins
// in the very next cycle.
wire advance = ~out_valid | (dec_ready & port_open);

always @(posedge clk) begin
    if (rst)
        out_valid <= 1'b0;
    else if (advance)
        out_valid <= skid0_valid | fetch_valid;
end

wire skid0_valid_next = rst ? 1'b0 : advance ? skid1_valid | (skid0_valid & fetch_valid) : skid0_valid | fetch_valid;

always @(posedge clk) begin
    skid0_valid <= skid0_valid_next;
end

// output select copies
// The output register's select would load skid0_valid with 48 mux inputs, so
// six copies of it drive 8 bits each.
wire [5:0]  skid0_select;
wire [47:0] skid0_beat = {skid0_status, skid0_data};
wire [47:0] fetch_beat = {fetch_status, beat_symbols};
reg  [47:0] out_beat;

genvar group;
generate
    for (group = 0; group < 6; group = group + 1) begin : gen_out_group
        copy_register u_copy_skid0_select (
            .clk (clk),
            .d   (skid0_valid_next),
            .q   (skid0_select[group])
        );

        always @(posedge clk) begin
            if (advance)
                out_beat[8*group+7:8*group] <= skid0_select[group] ? skid0_beat[8*group+7:8*group] : fetch_beat[8*group+7:8*group];
        end
    end
endgenerate

always @(*) begin
    out_data = out_beat[31:0];
    out_status = out_beat[47:32];
end

always @(posedge clk) begin
    if (advance & skid1_valid) begin
        skid0_data <= skid1_data;
        skid0_status <= skid1_status;
    end
    else if (advance ? skid0_valid : ~skid0_valid) begin
        skid0_data <= beat_symbols;
        skid0_status <= fetch_status;
    end
end

always @(posedge clk) begin
    if (rst)
        skid1_valid <= 1'b0;
    else if (advance)
        skid1_valid <= skid1_valid & fetch_valid;
    else
        skid1_valid <= skid1_valid | (skid0_valid & fetch_valid);
end

always @(posedge clk) begin
    if (advance ? skid1_valid : skid0_valid & ~skid1_valid) begin
        skid1_data <= beat_symbols;
        skid1_status <= fetch_status;
    end
end

assign dec_valid = out_valid & port_open;
assign dec_data = out_data;
// Status reads zero between beats, so no control output is unknown after reset.
assign dec_status = out_status & {16{out_valid}};
assign result_waiting = head_valid | fetch_valid | out_valid;

endmodule
