// Shifts, coefficients and inverse coefficients of the base matrix, looked up
// by block column. Each pipeline stage that needs constants has its own port.
// Every table row is {row 3, row 2, row 1, row 0}. A column port carries one
// register copy of the column per block row or pair of rows, because a whole
// table on one copy loads each column bit with about 50 gates.
module base_matrix (
    input  [19:0] group_column,
    output [15:0] group_start,
    input  [9:0]  rotate_column,
    output [7:0]  rotate_offset,
    input  [19:0] inverse_column,
    output [15:0] rotate_inverse,
    input  [19:0] product_column,
    output [15:0] product_coefficient,
    input  [19:0] write_column,
    output [23:0] write_shift,
    output        write_first
);

// shift s[r][c]
function [23:0] shift_table;
    input [4:0] column;
    begin
        case (column)
            5'd0: shift_table = {6'd33, 6'd22, 6'd11, 6'd0};
            5'd1: shift_table = {6'd37, 6'd25, 6'd13, 6'd1};
            5'd2: shift_table = {6'd41, 6'd28, 6'd15, 6'd2};
            5'd3: shift_table = {6'd45, 6'd31, 6'd17, 6'd3};
            5'd4: shift_table = {6'd49, 6'd34, 6'd19, 6'd4};
            5'd5: shift_table = {6'd53, 6'd37, 6'd21, 6'd5};
            5'd6: shift_table = {6'd57, 6'd40, 6'd23, 6'd6};
            5'd7: shift_table = {6'd61, 6'd43, 6'd25, 6'd7};
            5'd8: shift_table = {6'd1, 6'd46, 6'd27, 6'd8};
            5'd9: shift_table = {6'd5, 6'd49, 6'd29, 6'd9};
            5'd10: shift_table = {6'd9, 6'd52, 6'd31, 6'd10};
            5'd11: shift_table = {6'd13, 6'd55, 6'd33, 6'd11};
            5'd12: shift_table = {6'd17, 6'd58, 6'd35, 6'd12};
            5'd13: shift_table = {6'd21, 6'd61, 6'd37, 6'd13};
            5'd14: shift_table = {6'd25, 6'd0, 6'd39, 6'd14};
            5'd15: shift_table = {6'd29, 6'd3, 6'd41, 6'd15};
            5'd16: shift_table = {6'd33, 6'd6, 6'd43, 6'd16};
            5'd17: shift_table = {6'd37, 6'd9, 6'd45, 6'd17};
            5'd18: shift_table = {6'd41, 6'd12, 6'd47, 6'd18};
            5'd19: shift_table = {6'd45, 6'd15, 6'd49, 6'd19};
            5'd20: shift_table = {6'd49, 6'd18, 6'd51, 6'd20};
            5'd21: shift_table = {6'd53, 6'd21, 6'd53, 6'd21};
            5'd22: shift_table = {6'd57, 6'd24, 6'd55, 6'd22};
            5'd23: shift_table = {6'd61, 6'd27, 6'd57, 6'd23};
            5'd24: shift_table = {6'd1, 6'd30, 6'd59, 6'd24};
            5'd25: shift_table = {6'd5, 6'd33, 6'd61, 6'd25};
            5'd26: shift_table = {6'd9, 6'd36, 6'd63, 6'd26};
            5'd27: shift_table = {6'd13, 6'd39, 6'd1, 6'd27};
            5'd28: shift_table = {6'd17, 6'd42, 6'd3, 6'd28};
            5'd29: shift_table = {6'd21, 6'd45, 6'd5, 6'd29};
            5'd30: shift_table = {6'd25, 6'd48, 6'd7, 6'd30};
            5'd31: shift_table = {6'd29, 6'd51, 6'd9, 6'd31};
        endcase
    end
endfunction

// coefficient h[r][c]
function [15:0] coefficient_table;
    input [4:0] column;
    begin
        case (column)
            5'd0: coefficient_table = {4'd12, 4'd2, 4'd14, 4'd5};
            5'd1: coefficient_table = {4'd12, 4'd2, 4'd4, 4'd8};
            5'd2: coefficient_table = {4'd13, 4'd15, 4'd10, 4'd9};
            5'd3: coefficient_table = {4'd14, 4'd2, 4'd7, 4'd7};
            5'd4: coefficient_table = {4'd14, 4'd1, 4'd11, 4'd12};
            5'd5: coefficient_table = {4'd3, 4'd3, 4'd15, 4'd9};
            5'd6: coefficient_table = {4'd7, 4'd9, 4'd12, 4'd11};
            5'd7: coefficient_table = {4'd5, 4'd3, 4'd5, 4'd11};
            5'd8: coefficient_table = {4'd11, 4'd12, 4'd8, 4'd14};
            5'd9: coefficient_table = {4'd6, 4'd2, 4'd14, 4'd6};
            5'd10: coefficient_table = {4'd13, 4'd11, 4'd8, 4'd12};
            5'd11: coefficient_table = {4'd4, 4'd11, 4'd10, 4'd4};
            5'd12: coefficient_table = {4'd11, 4'd9, 4'd2, 4'd6};
            5'd13: coefficient_table = {4'd2, 4'd11, 4'd2, 4'd14};
            5'd14: coefficient_table = {4'd9, 4'd15, 4'd3, 4'd15};
            5'd15: coefficient_table = {4'd15, 4'd4, 4'd8, 4'd1};
            5'd16: coefficient_table = {4'd7, 4'd1, 4'd4, 4'd13};
            5'd17: coefficient_table = {4'd11, 4'd9, 4'd1, 4'd15};
            5'd18: coefficient_table = {4'd14, 4'd5, 4'd9, 4'd2};
            5'd19: coefficient_table = {4'd9, 4'd9, 4'd10, 4'd10};
            5'd20: coefficient_table = {4'd9, 4'd15, 4'd12, 4'd14};
            5'd21: coefficient_table = {4'd2, 4'd8, 4'd10, 4'd1};
            5'd22: coefficient_table = {4'd6, 4'd2, 4'd10, 4'd3};
            5'd23: coefficient_table = {4'd14, 4'd1, 4'd6, 4'd2};
            5'd24: coefficient_table = {4'd5, 4'd8, 4'd7, 4'd11};
            5'd25: coefficient_table = {4'd13, 4'd1, 4'd6, 4'd12};
            5'd26: coefficient_table = {4'd5, 4'd1, 4'd4, 4'd4};
            5'd27: coefficient_table = {4'd4, 4'd9, 4'd4, 4'd15};
            5'd28: coefficient_table = {4'd13, 4'd8, 4'd10, 4'd14};
            5'd29: coefficient_table = {4'd14, 4'd1, 4'd3, 4'd14};
            5'd30: coefficient_table = {4'd13, 4'd11, 4'd15, 4'd15};
            5'd31: coefficient_table = {4'd3, 4'd1, 4'd7, 4'd4};
        endcase
    end
endfunction

// inverse coefficient, h[r][c] * hinv[r][c] = 1 in GF(16)
function [15:0] inverse_table;
    input [4:0] column;
    begin
        case (column)
            5'd0: inverse_table = {4'd10, 4'd9, 4'd3, 4'd11};
            5'd1: inverse_table = {4'd10, 4'd9, 4'd13, 4'd15};
            5'd2: inverse_table = {4'd4, 4'd8, 4'd12, 4'd2};
            5'd3: inverse_table = {4'd3, 4'd9, 4'd6, 4'd6};
            5'd4: inverse_table = {4'd3, 4'd1, 4'd5, 4'd10};
            5'd5: inverse_table = {4'd14, 4'd14, 4'd8, 4'd2};
            5'd6: inverse_table = {4'd6, 4'd2, 4'd10, 4'd5};
            5'd7: inverse_table = {4'd11, 4'd14, 4'd11, 4'd5};
            5'd8: inverse_table = {4'd5, 4'd10, 4'd15, 4'd3};
            5'd9: inverse_table = {4'd7, 4'd9, 4'd3, 4'd7};
            5'd10: inverse_table = {4'd4, 4'd5, 4'd15, 4'd10};
            5'd11: inverse_table = {4'd13, 4'd5, 4'd12, 4'd13};
            5'd12: inverse_table = {4'd5, 4'd2, 4'd9, 4'd7};
            5'd13: inverse_table = {4'd9, 4'd5, 4'd9, 4'd3};
            5'd14: inverse_table = {4'd2, 4'd8, 4'd14, 4'd8};
            5'd15: inverse_table = {4'd8, 4'd13, 4'd15, 4'd1};
            5'd16: inverse_table = {4'd6, 4'd1, 4'd13, 4'd4};
            5'd17: inverse_table = {4'd5, 4'd2, 4'd1, 4'd8};
            5'd18: inverse_table = {4'd3, 4'd11, 4'd2, 4'd9};
            5'd19: inverse_table = {4'd2, 4'd2, 4'd12, 4'd12};
            5'd20: inverse_table = {4'd2, 4'd8, 4'd10, 4'd3};
            5'd21: inverse_table = {4'd9, 4'd15, 4'd12, 4'd1};
            5'd22: inverse_table = {4'd7, 4'd9, 4'd12, 4'd14};
            5'd23: inverse_table = {4'd3, 4'd1, 4'd7, 4'd9};
            5'd24: inverse_table = {4'd11, 4'd15, 4'd6, 4'd5};
            5'd25: inverse_table = {4'd4, 4'd1, 4'd7, 4'd10};
            5'd26: inverse_table = {4'd11, 4'd1, 4'd13, 4'd13};
            5'd27: inverse_table = {4'd13, 4'd2, 4'd13, 4'd8};
            5'd28: inverse_table = {4'd4, 4'd15, 4'd12, 4'd3};
            5'd29: inverse_table = {4'd3, 4'd1, 4'd14, 4'd3};
            5'd30: inverse_table = {4'd4, 4'd5, 4'd8, 4'd8};
            5'd31: inverse_table = {4'd14, 4'd1, 4'd6, 4'd13};
        endcase
    end
endfunction

// Window fetch splits s into the aligned quad s / 4 and the offset s mod 4.
// Rows 0 and 1 take copy 0 of the rotate column, rows 2 and 3 copy 1.
/* verilator lint_off UNUSEDSIGNAL */
wire [23:0] rotate_shift_low = shift_table(rotate_column[4:0]);
wire [23:0] rotate_shift_high = shift_table(rotate_column[9:5]);
/* verilator lint_on UNUSEDSIGNAL */

assign rotate_offset = {rotate_shift_high[19:18], rotate_shift_high[13:12], rotate_shift_low[7:6], rotate_shift_low[1:0]};

// per-row lookups
genvar row;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
        /* verilator lint_off UNUSEDSIGNAL */
        wire [23:0] group_row = shift_table(group_column[5 * row + 4:5 * row]);
        wire [15:0] inverse_row = inverse_table(inverse_column[5 * row + 4:5 * row]);
        wire [15:0] coefficient_row = coefficient_table(product_column[5 * row + 4:5 * row]);
        wire [23:0] shift_row = shift_table(write_column[5 * row + 4:5 * row]);
        /* verilator lint_on UNUSEDSIGNAL */

        assign group_start[4 * row + 3:4 * row] = group_row[6 * row + 5:6 * row + 2];
        assign rotate_inverse[4 * row + 3:4 * row] = inverse_row[4 * row + 3:4 * row];
        assign product_coefficient[4 * row + 3:4 * row] = coefficient_row[4 * row + 3:4 * row];
        assign write_shift[6 * row + 5:6 * row] = shift_row[6 * row + 5:6 * row];
    end
endgenerate

assign write_first = write_column[4:0] == 5'd0;

endmodule
