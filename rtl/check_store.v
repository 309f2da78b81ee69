// Syndromes and weights of all 256 checks, four block rows side by side. Lane
// i reads the window results of every row and writes its products into every
// row. The per-row counts of unsatisfied checks are added up here.
module check_store (
    input           clk,
    input           scan_en,
    input           window_valid,
    input  [127:0]  low_zero,
    input  [127:0]  low_one,
    input  [127:0]  high_zero,
    input  [127:0]  high_one,
    input           prefetch_valid,
    input  [31:0]   rotate_select,
    input  [31:0]   inverse,
    input  [3:0]    prefetch_clear,
    output [63:0]   lane_vote,
    output [191:0]  lane_weight,
    input  [63:0]   lane_product,
    input  [47:0]   lane_top,
    input  [31:0]   write_rotate,
    input  [511:0]  write_enable,
    input  [255:0]  first_column,
    input  [127:0]  old_bank_zero,
    input  [127:0]  old_bank_one,
    input  [63:0]   bank_enable,
    output          syndrome_zero,
    output [8:0]    unsatisfied
);

// Lane buses carry lane i in slice i with the rows inside it; row buses carry
// row r in slice r with the lanes inside it.
wire [27:0] row_count;
wire [3:0]  row_zero;

genvar row;
genvar lane_index;
genvar copy;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
        wire [15:0] row_vote;
        wire [47:0] row_weight;
        wire [15:0] row_product;
        wire [11:0] row_top;

        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_lane_bus
            assign lane_vote[16 * lane_index + 4 * row + 3:16 * lane_index + 4 * row] = row_vote[4 * lane_index + 3:4 * lane_index];
            for (copy = 0; copy < 4; copy = copy + 1) begin : gen_weight_copy
                localparam integer LANE_BIT = 48 * lane_index + 12 * copy + 3 * row;
                localparam integer ROW_BIT = 12 * copy + 3 * lane_index;
                assign lane_weight[LANE_BIT + 2:LANE_BIT] = row_weight[ROW_BIT + 2:ROW_BIT];
            end
            assign row_product[4 * lane_index + 3:4 * lane_index] = lane_product[16 * lane_index + 4 * row + 3:16 * lane_index + 4 * row];
            assign row_top[3 * lane_index + 2:3 * lane_index] = lane_top[12 * lane_index + 3 * row + 2:12 * lane_index + 3 * row];
        end

        check_row u_check_row (
            .clk             (clk),
            .scan_en         (scan_en),
            .window_valid    (window_valid),
            .low_zero        (low_zero[32 * row + 31:32 * row]),
            .low_one         (low_one[32 * row + 31:32 * row]),
            .high_zero       (high_zero[32 * row + 31:32 * row]),
            .high_one        (high_one[32 * row + 31:32 * row]),
            .prefetch_valid  (prefetch_valid),
            .rotate_select   (rotate_select[8 * row + 7:8 * row]),
            .inverse         (inverse[8 * row + 7:8 * row]),
            .prefetch_clear  (prefetch_clear[row]),
            .lane_vote       (row_vote),
            .lane_weight     (row_weight),
            .lane_product    (row_product),
            .lane_top        (row_top),
            .write_rotate    (write_rotate[8 * row + 7:8 * row]),
            .write_enable    (write_enable[128 * row + 127:128 * row]),
            .first_column    (first_column[64 * row + 63:64 * row]),
            .old_bank_zero   (old_bank_zero[32 * row + 31:32 * row]),
            .old_bank_one    (old_bank_one[32 * row + 31:32 * row]),
            .bank_enable     (bank_enable[16 * row + 15:16 * row]),
            .row_count       (row_count[7 * row + 6:7 * row]),
            .row_zero        (row_zero[row])
        );
    end
endgenerate

// total count
reg [8:0] unsatisfied_q;

always @(posedge clk) begin
    unsatisfied_q <= {2'd0, row_count[6:0]} + {2'd0, row_count[13:7]} + {2'd0, row_count[20:14]} + {2'd0, row_count[27:21]};
end

assign syndrome_zero = &row_zero;
assign unsatisfied = unsatisfied_q;

endmodule
