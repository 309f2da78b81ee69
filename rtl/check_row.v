// The 64 checks of one block row, each with two banks of syndrome and weight.
// The current bank feeds the window fetch: two aligned quads of four checks
// are picked, rotated so that check (4j + s + i) mod 64 lands on lane i, and
// the syndromes are multiplied by h^-1. The next bank takes the lane results
// in a one-cycle read-modify-write, rotated so that check j gets position
// j mod 4, and the first block column of a pass overwrites instead of
// accumulating. Every control input arrives as register copies.
module check_row (
    input          clk,
    input          scan_en,
    input          window_valid,
    input  [31:0]  low_zero,
    input  [31:0]  low_one,
    input  [31:0]  high_zero,
    input  [31:0]  high_one,
    input          prefetch_valid,
    input  [7:0]   rotate_select,
    input  [7:0]   inverse,
    input          prefetch_clear,
    output [15:0]  lane_vote,
    output [47:0]  lane_weight,
    input  [15:0]  lane_product,
    input  [11:0]  lane_top,
    input  [7:0]   write_rotate,
    input  [127:0] write_enable,
    input  [63:0]  first_column,
    input  [31:0]  old_bank_zero,
    input  [31:0]  old_bank_one,
    input  [15:0]  bank_enable,
    output [6:0]   row_count,
    output         row_zero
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

// Check state is {W[2:0], S[3:0]}, check j in bits 7j+6:7j.
wire [447:0] bank0_state;
wire [447:0] bank1_state;

genvar group;
genvar quad;
genvar position;
genvar offset;
genvar copy;

// next bank values
wire [447:0] old_state;

generate
    for (group = 0; group < 8; group = group + 1) begin : gen_bank_select
        for (position = 0; position < 8; position = position + 1) begin : gen_check
            localparam integer CHECK = 8 * group + position;
            localparam integer COPY = 4 * group + position / 2;
            assign old_state[7 * CHECK + 6:7 * CHECK] = (bank0_state[7 * CHECK + 6:7 * CHECK] & {7{old_bank_zero[COPY]}})
                                                      | (bank1_state[7 * CHECK + 6:7 * CHECK] & {7{old_bank_one[COPY]}});
        end
    end
endgenerate

// window quads from the current bank
// Each select line picks one bank of one quad, and each line comes in two
// copies, one for positions 0 and 1 and one for positions 2 and 3. A window
// never reaches the last check of the high quad, so that one is not fetched.
wire [27:0] low_window;
wire [20:0] high_window;

generate
    for (position = 0; position < 4; position = position + 1) begin : gen_window
        wire [111:0] low_terms;
        for (quad = 0; quad < 16; quad = quad + 1) begin : gen_term
            localparam integer CHECK = 4 * quad + position;
            localparam integer COPY = 2 * quad + position / 2;
            assign low_terms[7 * quad + 6:7 * quad] = (bank0_state[7 * CHECK + 6:7 * CHECK] & {7{low_zero[COPY]}})
                                                    | (bank1_state[7 * CHECK + 6:7 * CHECK] & {7{low_one[COPY]}});
        end
        assign low_window[7 * position + 6:7 * position] = low_terms[6:0] | low_terms[13:7] | low_terms[20:14] | low_terms[27:21]
                                                         | low_terms[34:28] | low_terms[41:35] | low_terms[48:42] | low_terms[55:49]
                                                         | low_terms[62:56] | low_terms[69:63] | low_terms[76:70] | low_terms[83:77]
                                                         | low_terms[90:84] | low_terms[97:91] | low_terms[104:98] | low_terms[111:105];
    end
    for (position = 0; position < 3; position = position + 1) begin : gen_high_window
        wire [111:0] high_terms;
        for (quad = 0; quad < 16; quad = quad + 1) begin : gen_term
            localparam integer CHECK = 4 * quad + position;
            localparam integer COPY = 2 * quad + position / 2;
            assign high_terms[7 * quad + 6:7 * quad] = (bank0_state[7 * CHECK + 6:7 * CHECK] & {7{high_zero[COPY]}})
                                                     | (bank1_state[7 * CHECK + 6:7 * CHECK] & {7{high_one[COPY]}});
        end
        assign high_window[7 * position + 6:7 * position] = high_terms[6:0] | high_terms[13:7] | high_terms[20:14] | high_terms[27:21]
                                                          | high_terms[34:28] | high_terms[41:35] | high_terms[48:42] | high_terms[55:49]
                                                          | high_terms[62:56] | high_terms[69:63] | high_terms[76:70] | high_terms[83:77]
                                                          | high_terms[90:84] | high_terms[97:91] | high_terms[104:98] | high_terms[111:105];
    end
endgenerate

wire        window_clock;
reg  [27:0] window_low;
reg  [20:0] window_high;

clock_gate u_clock_gate_window (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
);

always @(posedge window_clock) begin
    window_low <= low_window;
    window_high <= high_window;
end

// rotate onto the lanes and scale by h^-1
wire [48:0] window_checks = {window_high, window_low};
wire [15:0] vote_next;
wire [11:0] weight_next;

generate
    for (position = 0; position < 4; position = position + 1) begin : gen_rotate
        localparam integer PAIR = position / 2;
        wire [27:0] terms;
        wire [6:0]  selected;
        for (offset = 0; offset < 4; offset = offset + 1) begin : gen_term
            localparam integer COPY = 2 * offset + position / 2;
            assign terms[7 * offset + 6:7 * offset] = window_checks[7 * (offset + position) + 6:7 * (offset + position)] & {7{rotate_select[COPY]}};
        end
        assign selected = terms[6:0] | terms[13:7] | terms[20:14] | terms[27:21];
        assign vote_next[4 * position + 3:4 * position] = gf_multiply(inverse[4 * PAIR + 3:4 * PAIR], selected[3:0]);
        assign weight_next[3 * position + 2:3 * position] = selected[6:4] & {3{~prefetch_clear}};
    end
endgenerate

// The weights go to 16 entries of a lane, so they are kept in four copies,
// one for each quarter of the entries.
wire        prefetch_clock;
reg  [15:0] prefetch_vote;

clock_gate u_clock_gate_prefetch (
    .clk         (clk),
    .enable      (prefetch_valid),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clock)
);

always @(posedge prefetch_clock) begin
    prefetch_vote <= vote_next;
end

generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : gen_weight_copy
        copy_register #(.WIDTH(12)) u_copy_prefetch_weight (
            .clk (prefetch_clock),
            .d   (weight_next),
            .q   (lane_weight[12 * copy + 11:12 * copy])
        );
    end
endgenerate

assign lane_vote = prefetch_vote;

// rotate the lane results onto check positions
// Lane i goes to position (s + i) mod 4, so position q takes lane (q - s) mod 4.
wire [27:0] lane_result;
wire [27:0] rotated;

generate
    for (position = 0; position < 4; position = position + 1) begin : gen_lane_result
        assign lane_result[7 * position + 6:7 * position] = {lane_top[3 * position + 2:3 * position], lane_product[4 * position + 3:4 * position]};
    end
    for (position = 0; position < 4; position = position + 1) begin : gen_spread
        wire [27:0] terms;
        for (offset = 0; offset < 4; offset = offset + 1) begin : gen_term
            localparam integer LANE = (position - offset + 4) % 4;
            localparam integer COPY = 2 * offset + position / 2;
            assign terms[7 * offset + 6:7 * offset] = lane_result[7 * LANE + 6:7 * LANE] & {7{write_rotate[COPY]}};
        end
        assign rotated[7 * position + 6:7 * position] = terms[6:0] | terms[13:7] | terms[20:14] | terms[27:21];
    end
endgenerate

// read-modify-write of the next bank
// In the first block column the old value is replaced by the identity of
// the update (S = 0, W = 7) instead of being cleared in bulk.
wire [447:0] new_state;
wire [63:0]  nonzero;

generate
    for (group = 0; group < 8; group = group + 1) begin : gen_update
        for (position = 0; position < 8; position = position + 1) begin : gen_check
            localparam integer CHECK = 8 * group + position;
            localparam integer SPREAD = position % 4;
            wire       first = first_column[CHECK];
            wire [3:0] old_syndrome = old_state[7 * CHECK + 3:7 * CHECK];
            wire [2:0] old_weight = old_state[7 * CHECK + 6:7 * CHECK + 4];
            wire [3:0] base_syndrome = old_syndrome & {4{~first}};
            wire [2:0] base_weight = old_weight | {3{first}};
            wire [3:0] in_syndrome = rotated[7 * SPREAD + 3:7 * SPREAD];
            wire [2:0] in_weight = rotated[7 * SPREAD + 6:7 * SPREAD + 4];
            wire [2:0] low_weight = in_weight < base_weight ? in_weight : base_weight;
            assign new_state[7 * CHECK + 3:7 * CHECK] = write_enable[2 * CHECK] ? base_syndrome ^ in_syndrome : old_syndrome;
            assign new_state[7 * CHECK + 6:7 * CHECK + 4] = write_enable[2 * CHECK + 1] ? low_weight : old_weight;
            assign nonzero[CHECK] = |old_syndrome;
        end
    end
endgenerate

generate
    for (group = 0; group < 8; group = group + 1) begin : gen_group
        wire        bank0_clock;
        wire        bank1_clock;
        reg  [55:0] bank0_group;
        reg  [55:0] bank1_group;

        clock_gate u_clock_gate_bank0 (
            .clk         (clk),
            .enable      (bank_enable[2 * group]),
            .test_enable (scan_en),
            .gated_clk   (bank0_clock)
        );

        clock_gate u_clock_gate_bank1 (
            .clk         (clk),
            .enable      (bank_enable[2 * group + 1]),
            .test_enable (scan_en),
            .gated_clk   (bank1_clock)
        );

        always @(posedge bank0_clock) begin
            bank0_group <= new_state[56 * group + 55:56 * group];
        end

        always @(posedge bank1_clock) begin
            bank1_group <= new_state[56 * group + 55:56 * group];
        end

        assign bank0_state[56 * group + 55:56 * group] = bank0_group;
        assign bank1_state[56 * group + 55:56 * group] = bank1_group;
    end
endgenerate

// unsatisfied checks of the next bank
reg [31:0] group_count;
reg [6:0]  row_count_q;
reg        row_zero_q;

generate
    for (group = 0; group < 8; group = group + 1) begin : gen_count
        wire [7:0] flags = nonzero[8 * group + 7:8 * group];
        wire [3:0] count = {3'd0, flags[0]} + {3'd0, flags[1]} + {3'd0, flags[2]} + {3'd0, flags[3]}
                         + {3'd0, flags[4]} + {3'd0, flags[5]} + {3'd0, flags[6]} + {3'd0, flags[7]};
        always @(posedge clk) begin
            group_count[4 * group + 3:4 * group] <= count;
        end
    end
endgenerate

always @(posedge clk) begin
    row_count_q <= {3'd0, group_count[3:0]} + {3'd0, group_count[7:4]} + {3'd0, group_count[11:8]} + {3'd0, group_count[15:12]}
                 + {3'd0, group_count[19:16]} + {3'd0, group_count[23:20]} + {3'd0, group_count[27:24]} + {3'd0, group_count[31:28]};
    row_zero_q <= ~|group_count;
end

assign row_count = row_count_q;
assign row_zero = row_zero_q;

endmodule
