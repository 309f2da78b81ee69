// One update lane. Each cycle it takes one symbol, as a half of its pair's
// vector word or as a vector built from the soft reads in the initialization
// pass, adds the weights of the votes of its four checks and picks the new hard
// symbol. The two halves of a word come on consecutive cycles and fill the two
// halves of the write register, which drives the macro data pins. The products
// h * z' and the top weight of every symbol go to the check store.
module lane (
    input          clk,
    input          scan_en,
    input          read_valid,
    input          capture_valid,
    input          stage_valid,
    input          write_half0_valid,
    input          write_half1_valid,
    input  [4:0]   select_ram0_half0,
    input  [4:0]   select_ram0_half1,
    input  [4:0]   select_ram1_half0,
    input  [4:0]   select_ram1_half1,
    input  [4:0]   select_soft,
    input  [199:0] ram0_word,
    input  [199:0] ram1_word,
    input  [11:0]  soft_read,
    input  [15:0]  syndrome_vote,
    input  [47:0]  check_weight,
    input  [15:0]  coefficient,
    output [199:0] write_word,
    output [15:0]  result_product,
    output [11:0]  result_weight
);

function [3:0] gf_multiply;
    input [3:0] a;
    input [3:0] b;
    reg   [6:0] product;
    integer     bit_index;
    begin
        product = 7'd0;
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
            if (b[bit_index])
                product = product ^ ({3'd0, a} << bit_index);
        gf_multiply[0] = product[0] ^ product[4];
        gf_multiply[1] = product[1] ^ product[4] ^ product[5];
        gf_multiply[2] = product[2] ^ product[5] ^ product[6];
        gf_multiply[3] = product[3] ^ product[6];
    end
endfunction

genvar slice;
genvar entry;
genvar row;
genvar pair;

// initial vector from the soft reads
// Entry v sums 3 * (m + 1) over the reads whose sign agrees with bit k of v.
// The two low reads and the two high reads are summed separately first.
wire [3:0] read_weight [0:3];
wire [3:0] read_sign;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_read
        assign read_sign[row] = soft_read[3 * row + 2];
        assign read_weight[row] = {2'd0, soft_read[3 * row + 1:3 * row]} + {1'b0, soft_read[3 * row + 1:3 * row], 1'b0} + 4'd3;
    end
endgenerate

wire [4:0] low_partial [0:3];
wire [4:0] high_partial [0:3];

generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_partial
        localparam [1:0] BITS = pair;
        assign low_partial[pair] = (BITS[0] == read_sign[0] ? {1'b0, read_weight[0]} : 5'd0) + (BITS[1] == read_sign[1] ? {1'b0, read_weight[1]} : 5'd0);
        assign high_partial[pair] = (BITS[0] == read_sign[2] ? {1'b0, read_weight[2]} : 5'd0) + (BITS[1] == read_sign[3] ? {1'b0, read_weight[3]} : 5'd0);
    end
endgenerate

wire [99:0] soft_word;

generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : gen_soft_entry
        assign soft_word[6 * entry + 5:6 * entry] = {1'b0, low_partial[entry % 4]} + {1'b0, high_partial[entry / 4]};
    end
endgenerate

assign soft_word[99:96] = 4'd0;

// word select
// One select copy per source and slice keeps every copy near 20 loads. The
// last slice is shorter, because the hard symbol bits in it take more loads.
wire [99:0] word;

generate
    for (slice = 0; slice < 5; slice = slice + 1) begin : gen_select
        localparam integer WIDTH = slice == 4 ? 16 : 21;
        localparam integer LOW = 21 * slice;
        localparam integer HIGH = 100 + LOW;
        assign word[LOW + WIDTH - 1:LOW] = (ram0_word[LOW + WIDTH - 1:LOW] & {WIDTH{select_ram0_half0[slice]}})
                                         | (ram0_word[HIGH + WIDTH - 1:HIGH] & {WIDTH{select_ram0_half1[slice]}})
                                         | (ram1_word[LOW + WIDTH - 1:LOW] & {WIDTH{select_ram1_half0[slice]}})
                                         | (ram1_word[HIGH + WIDTH - 1:HIGH] & {WIDTH{select_ram1_half1[slice]}})
                                         | (soft_word[LOW + WIDTH - 1:LOW] & {WIDTH{select_soft[slice]}});
    end
endgenerate

// votes and masked weight sums
wire [3:0] hard = word[99:96];
// Entries 4q to 4q + 3 take weight copy q.
wire [3:0] vote [0:3];

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_vote
        assign vote[row] = hard ^ syndrome_vote[4 * row + 3:4 * row];
    end
endgenerate

wire [79:0] vote_sums;

generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : gen_sum
        localparam [3:0] VALUE = entry;
        localparam integer BASE = 12 * (entry / 4);
        wire [4:0] weight0 = vote[0] == VALUE ? {2'd0, check_weight[BASE + 2:BASE]} : 5'd0;
        wire [4:0] weight1 = vote[1] == VALUE ? {2'd0, check_weight[BASE + 5:BASE + 3]} : 5'd0;
        wire [4:0] weight2 = vote[2] == VALUE ? {2'd0, check_weight[BASE + 8:BASE + 6]} : 5'd0;
        wire [4:0] weight3 = vote[3] == VALUE ? {2'd0, check_weight[BASE + 11:BASE + 9]} : 5'd0;
        assign vote_sums[5 * entry + 4:5 * entry] = (weight0 + weight1) + (weight2 + weight3);
    end
endgenerate

// capture registers
wire capture_clock;
reg  [95:0] capture_entries;
reg  [79:0] capture_sums;

clock_gate u_clock_gate_capture (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
);

always @(posedge capture_clock) begin
    capture_entries <= word[95:0];
    capture_sums <= vote_sums;
end

// saturating add
wire [95:0] updated;

generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : gen_add
        wire [6:0] total = {1'b0, capture_entries[6 * entry + 5:6 * entry]} + {2'b00, capture_sums[5 * entry + 4:5 * entry]};
        assign updated[6 * entry + 5:6 * entry] = total[6] ? 6'd63 : total[5:0];
    end
endgenerate

// argmax, first two levels
// The right operand wins only when strictly larger, so ties go to the lower entry.
wire [5:0] level1_value [0:7];
wire       level1_index [0:7];

generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : gen_level1
        wire [5:0] left = updated[12 * pair + 5:12 * pair];
        wire [5:0] right = updated[12 * pair + 11:12 * pair + 6];
        wire       take = right > left;
        assign level1_value[pair] = take ? right : left;
        assign level1_index[pair] = take;
    end
endgenerate

wire [23:0] level2_value;
wire [7:0]  level2_index;

generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_level2
        wire [5:0] left = level1_value[2 * pair];
        wire [5:0] right = level1_value[2 * pair + 1];
        wire       take = right > left;
        assign level2_value[6 * pair + 5:6 * pair] = take ? right : left;
        assign level2_index[2 * pair + 1:2 * pair] = take ? {1'b1, level1_index[2 * pair + 1]} : {1'b0, level1_index[2 * pair]};
    end
endgenerate

// stage registers
wire stage_clock;
reg  [95:0] stage_entries;
reg  [23:0] stage_value;
reg  [7:0]  stage_index;

clock_gate u_clock_gate_stage (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
);

always @(posedge stage_clock) begin
    stage_entries <= updated;
    stage_value <= level2_value;
    stage_index <= level2_index;
end

// argmax, last two levels
wire [5:0] level3_value [0:1];
wire [2:0] level3_index [0:1];

generate
    for (pair = 0; pair < 2; pair = pair + 1) begin : gen_level3
        wire take = stage_value[12 * pair + 11:12 * pair + 6] > stage_value[12 * pair + 5:12 * pair];
        assign level3_value[pair] = take ? stage_value[12 * pair + 11:12 * pair + 6] : stage_value[12 * pair + 5:12 * pair];
        assign level3_index[pair] = take ? {1'b1, stage_index[4 * pair + 3:4 * pair + 2]} : {1'b0, stage_index[4 * pair + 1:4 * pair]};
    end
endgenerate

wire       final_take = level3_value[1] > level3_value[0];
wire [3:0] best_index = final_take ? {1'b1, level3_index[1]} : {1'b0, level3_index[0]};
wire [2:0] best_weight = final_take ? level3_value[1][5:3] : level3_value[0][5:3];

// products h * z'
// Both finalists are multiplied while the last comparison settles, which takes
// the multiplier off the end of the longest path.
wire [15:0] best_product;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_product
        wire [3:0] left_product = gf_multiply(coefficient[4 * row + 3:4 * row], {1'b0, level3_index[0]});
        wire [3:0] right_product = gf_multiply(coefficient[4 * row + 3:4 * row], {1'b1, level3_index[1]});
        assign best_product[4 * row + 3:4 * row] = final_take ? right_product : left_product;
    end
endgenerate

// write and result registers
// Half 0 and half 1 of the word load through their own clock gates, so half 0
// holds for the write without a recirculating mux. The results load every
// symbol, and the top weight goes to all four rows, one copy for each.
wire write_clock0;
wire write_clock1;
wire result_clock;
/* verilator lint_off MULTIDRIVEN */
reg  [199:0] write_word_q;
/* verilator lint_on MULTIDRIVEN */
reg  [15:0]  result_product_q;

clock_gate u_clock_gate_write0 (
    .clk         (clk),
    .enable      (write_half0_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock0)
);

clock_gate u_clock_gate_write1 (
    .clk         (clk),
    .enable      (write_half1_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clock1)
);

clock_gate u_clock_gate_result (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
);

always @(posedge write_clock0) begin
    write_word_q[99:0] <= {best_index, stage_entries};
end

always @(posedge write_clock1) begin
    write_word_q[199:100] <= {best_index, stage_entries};
end

always @(posedge result_clock) begin
    result_product_q <= best_product;
end

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_weight_copy
        copy_register #(.WIDTH(3)) u_copy_result_weight (
            .clk (result_clock),
            .d   (best_weight),
            .q   (result_weight[3 * row + 2:3 * row])
        );
    end
endgenerate

assign write_word = write_word_q;
assign result_product = result_product_q;

endmodule
