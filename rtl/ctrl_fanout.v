// Control distribution of the core. The launched tag (block column c, position
// j in the column and the pass settings) moves down a tag pipeline in step
// with the data, and each stage turns its own base-matrix constants into
// register copies for the check store, the lanes and the vector memory. The
// low bit of j is the half of the word. Copies are built in one or two
// register levels, each driving at most 23 loads after mapping, and are kept
// apart in synthesis. The core reset tree and the core port gate are here as
// well.
module ctrl_fanout (
    input          clk,
    input          reset_sync_in,
    output         port_open,
    output [3:0]   reset_pass,
    output [1:0]   reset_ingress,
    output         reset_egress,

    input          launch_valid,
    input  [8:0]   launch_address,
    input  [35:0]  launch_address_copy,
    input          launch_init,
    input          launch_bank,
    input          launch_read_set,
    input          launch_write_set,

    output [19:0]  group_column,
    input  [15:0]  group_start,
    output [9:0]   rotate_column,
    input  [7:0]   rotate_offset,
    output [19:0]  inverse_column,
    input  [15:0]  rotate_inverse,
    output [19:0]  product_column,
    input  [15:0]  product_coefficient,
    output [19:0]  write_column,
    input  [23:0]  write_shift,
    input          write_first,

    output         window_valid,
    output [127:0] low_zero,
    output [127:0] low_one,
    output [127:0] high_zero,
    output [127:0] high_one,
    output         prefetch_valid,
    output [31:0]  rotate_select,
    output [31:0]  inverse,
    output [3:0]   prefetch_clear,
    output [31:0]  write_rotate,
    output [511:0] write_enable,
    output [255:0] first_column,
    output [127:0] old_bank_zero,
    output [127:0] old_bank_one,
    output [63:0]  bank_enable,

    output         read_valid,
    output         capture_valid,
    output         stage_valid,
    output         write_half0_valid,
    output         write_half1_valid,
    output [19:0]  select_ram0_half0,
    output [19:0]  select_ram0_half1,
    output [19:0]  select_ram1_half0,
    output [19:0]  select_ram1_half1,
    output [19:0]  select_soft,
    output [63:0]  coefficient,

    output         vector_read_enable,
    output [3:0]   vector_read_set,
    output [7:0]   vector_read_address,
    output         vector_write_enable,
    output         vector_write_set,
    output [7:0]   vector_write_address,
    output         ingress_read_enable,
    output [7:0]   ingress_read_address,
    output         ingress_read_half,
    output         cw_release
);

genvar row;
genvar group;
genvar quad;
genvar copy;
genvar lane_index;
genvar offset;
genvar position;

// reset tree
// Two register levels below the synchronizer. The port gate opens one cycle
// after the leaves have left reset and closes one cycle after the synchronizer
// output rises.
wire [1:0] reset_level1;
wire [7:0] reset_leaf;
reg        port_open_q;

genvar leaf;

generate
    for (leaf = 0; leaf < 2; leaf = leaf + 1) begin : gen_reset_level1
        copy_register u_reset_level1 (
            .clk (clk),
            .d   (reset_sync_in),
            .q   (reset_level1[leaf])
        );
    end
    for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : gen_reset_leaf
        copy_register u_reset_leaf (
            .clk (clk),
            .d   (reset_level1[leaf / 4]),
            .q   (reset_leaf[leaf])
        );
    end
endgenerate

always @(posedge clk) begin
    port_open_q <= ~(reset_sync_in | reset_level1[1] | reset_leaf[6]);
end

wire reset_fanout = reset_leaf[6];

assign port_open = port_open_q;
assign reset_pass = reset_leaf[3:0];
assign reset_ingress = {reset_leaf[7], reset_leaf[4]};
assign reset_egress = reset_leaf[5];

// tag pipeline
// Stage names give the edge at which the stage loads, counted from the vector
// memory read edge of the symbol (ahead3 loads three cycles before it).
reg       ahead3_valid;
reg [8:0] ahead3_address;
reg       ahead3_init;
reg       ahead3_bank;
reg       ahead3_read_set;
reg       ahead3_write_set;
reg       ahead2_valid;
reg [8:0] ahead2_address;
reg       ahead2_init;
reg       ahead2_bank;
reg       ahead2_read_set;
reg       ahead2_write_set;
reg       ahead1_valid;
reg [8:0] ahead1_address;
reg       ahead1_init;
reg       ahead1_bank;
reg       ahead1_write_set;
reg       read_valid_q;
reg [8:0] read_address;
reg       read_bank;
reg       read_write_set;
reg       capture_valid_q;
reg [8:0] capture_address;
reg       capture_bank;
reg       capture_write_set;
reg       stage_valid_q;
reg [7:0] stage_address;
reg       stage_write_set;
reg [1:0] write_half_valid;

always @(posedge clk) begin
    if (reset_fanout) begin
        ahead3_valid <= 1'b0;
        ahead2_valid <= 1'b0;
        ahead1_valid <= 1'b0;
        read_valid_q <= 1'b0;
        capture_valid_q <= 1'b0;
        stage_valid_q <= 1'b0;
        write_half_valid <= 2'b00;
    end
    else begin
        ahead3_valid <= launch_valid;
        ahead2_valid <= ahead3_valid;
        ahead1_valid <= ahead2_valid;
        read_valid_q <= ahead1_valid;
        capture_valid_q <= read_valid_q;
        stage_valid_q <= capture_valid_q;
        write_half_valid <= {capture_valid_q & capture_address[0], capture_valid_q & ~capture_address[0]};
    end
end

always @(posedge clk) begin
    ahead3_address <= launch_address;
    ahead3_init <= launch_init;
    ahead3_bank <= launch_bank;
    ahead3_read_set <= launch_read_set;
    ahead3_write_set <= launch_write_set;
    ahead2_address <= ahead3_address;
    ahead2_init <= ahead3_init;
    ahead2_bank <= ahead3_bank;
    ahead2_read_set <= ahead3_read_set;
    ahead2_write_set <= ahead3_write_set;
    ahead1_address <= ahead2_address;
    ahead1_init <= ahead2_init;
    ahead1_bank <= ahead2_bank;
    ahead1_write_set <= ahead2_write_set;
    read_address <= ahead1_address;
    read_bank <= ahead1_bank;
    read_write_set <= ahead1_write_set;
end

// The capture fields hold the last symbol of a pass, so the write-side copies
// built from them keep pointing at that pass's next bank while its
// syndromes are counted.
// Rows 1 to 3 of the shift lookup and every row of the coefficient lookup
// take their own copy of the capture address, with the same enable as the
// original. The enable comes from six copies of read_valid_q, so that none of
// them selects more than eleven muxes.
wire [5:0]  capture_enable;
wire [35:0] capture_copy;
wire [19:0] product_copy;

generate
    for (copy = 0; copy < 6; copy = copy + 1) begin : gen_capture_enable
        copy_register u_copy_capture_enable (
            .clk (clk),
            .d   (~reset_fanout & ahead1_valid),
            .q   (capture_enable[copy])
        );
    end
endgenerate

always @(posedge clk) begin
    if (capture_enable[0]) begin
        capture_address <= read_address;
        capture_bank <= read_bank;
        capture_write_set <= read_write_set;
    end
end

assign capture_copy[8:0] = capture_address;

generate
    for (row = 1; row < 4; row = row + 1) begin : gen_capture_copy
        copy_register #(.WIDTH(9)) u_copy_capture_address (
            .clk (clk),
            .d   (capture_enable[row] ? read_address : capture_copy[9 * row + 8:9 * row]),
            .q   (capture_copy[9 * row + 8:9 * row])
        );
    end
    for (row = 0; row < 4; row = row + 1) begin : gen_product_copy
        copy_register #(.WIDTH(5)) u_copy_product_column (
            .clk (clk),
            .d   (capture_enable[4 + row / 2] ? read_address[8:4] : product_copy[5 * row + 4:5 * row]),
            .q   (product_copy[5 * row + 4:5 * row])
        );
    end
endgenerate

always @(posedge clk) begin
    stage_address <= capture_address[8:1];
    stage_write_set <= capture_write_set;
end

// base-matrix lookups
// The offset and inverse lookups of ahead3 use their own column copies, two
// for the offsets and one per row for the inverses.
wire [9:0]  rotate_copy;
wire [19:0] inverse_copy_column;

generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : gen_rotate_column
        copy_register #(.WIDTH(5)) u_copy_rotate_column (
            .clk (clk),
            .d   (launch_address[8:4]),
            .q   (rotate_copy[5 * copy + 4:5 * copy])
        );
    end
    for (row = 0; row < 4; row = row + 1) begin : gen_inverse_column
        copy_register #(.WIDTH(5)) u_copy_inverse_column (
            .clk (clk),
            .d   (launch_address[8:4]),
            .q   (inverse_copy_column[5 * row + 4:5 * row])
        );
    end
    for (row = 0; row < 4; row = row + 1) begin : gen_write_column
        assign write_column[5 * row + 4:5 * row] = capture_copy[9 * row + 8:9 * row + 4];
    end
endgenerate

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_group_column
        assign group_column[5 * row + 4:5 * row] = launch_address_copy[9 * row + 8:9 * row + 4];
    end
endgenerate

assign rotate_column = rotate_copy;
assign inverse_column = inverse_copy_column;
assign product_column = product_copy;

// window quad selects, ready at ahead2 for the window registers
// Quad g0 = (j + s / 4) mod 16 holds the window start and g0 + 1 the rest.
// Each select line also names the bank, so a line picks one bank of one
// quad. The pass reads the current bank, the one that launch_bank does not
// name. Each row has two bank copies, one for quads 0 to 7 and one for 8 to 15.
reg  [63:0] window_group_level1;
wire [15:0] window_bank_level1;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_window_level1
        localparam integer ADDRESS = 9 * row;
        wire [3:0] low_group = launch_address_copy[ADDRESS + 3:ADDRESS] + group_start[4 * row + 3:4 * row];

        always @(posedge clk) begin
            window_group_level1[16 * row + 15:16 * row] <= 16'd1 << low_group;
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_bank
            copy_register #(.WIDTH(2)) u_copy_window_bank (
                .clk (clk),
                .d   ({~launch_bank, launch_bank}),
                .q   (window_bank_level1[4 * row + 2 * copy + 1:4 * row + 2 * copy])
            );
        end
    end
endgenerate

wire [127:0] low_zero_copy;
wire [127:0] low_one_copy;
wire [127:0] high_zero_copy;
wire [127:0] high_one_copy;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_window_select
        wire [15:0] low_line = window_group_level1[16 * row + 15:16 * row];
        wire [15:0] high_line = {low_line[14:0], low_line[15]};

        for (quad = 0; quad < 16; quad = quad + 1) begin : gen_quad
            localparam integer BANK = 4 * row + 2 * (quad / 8);
            wire [3:0] line = {high_line[quad] & window_bank_level1[BANK + 1], high_line[quad] & window_bank_level1[BANK],
                               low_line[quad] & window_bank_level1[BANK + 1], low_line[quad] & window_bank_level1[BANK]};

            for (copy = 0; copy < 2; copy = copy + 1) begin : gen_copy
                localparam integer INDEX = 32 * row + 2 * quad + copy;
                copy_register #(.WIDTH(4)) u_copy_window_select (
                    .clk (clk),
                    .d   (line),
                    .q   ({high_one_copy[INDEX], high_zero_copy[INDEX], low_one_copy[INDEX], low_zero_copy[INDEX]})
                );
            end
        end
    end
endgenerate

assign window_valid = ahead2_valid;
assign low_zero = low_zero_copy;
assign low_one = low_one_copy;
assign high_zero = high_zero_copy;
assign high_one = high_one_copy;

// window rotation and h^-1, ready at ahead1 for the prefetch registers
reg  [15:0] rotate_level1;
reg  [15:0] inverse_level1;
wire [31:0] rotate_select_copy;
wire [31:0] inverse_copy;
wire [3:0]  prefetch_clear_copy;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_rotate_select
        always @(posedge clk) begin
            rotate_level1[4 * row + 3:4 * row] <= 4'd1 << rotate_offset[2 * row + 1:2 * row];
            inverse_level1[4 * row + 3:4 * row] <= rotate_inverse[4 * row + 3:4 * row];
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_rotate_copy
            wire [3:0] lines;
            copy_register #(.WIDTH(4)) u_copy_rotate (
                .clk (clk),
                .d   (rotate_level1[4 * row + 3:4 * row]),
                .q   (lines)
            );
            for (offset = 0; offset < 4; offset = offset + 1) begin : gen_line
                assign rotate_select_copy[8 * row + 2 * offset + copy] = lines[offset];
            end
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_inverse_copy
            copy_register #(.WIDTH(4)) u_copy_inverse (
                .clk (clk),
                .d   (inverse_level1[4 * row + 3:4 * row]),
                .q   (inverse_copy[8 * row + 4 * copy + 3:8 * row + 4 * copy])
            );
        end

        copy_register u_copy_prefetch_clear (
            .clk (clk),
            .d   (ahead2_init),
            .q   (prefetch_clear_copy[row])
        );
    end
endgenerate

assign prefetch_valid = ahead1_valid;
assign rotate_select = rotate_select_copy;
assign inverse = inverse_copy;
assign prefetch_clear = prefetch_clear_copy;

// lane word selects, ready at the read edge
// A lane input bit picks half 0 or half 1 of the read macro, or the soft-read
// vector. The half alternates every cycle, so all five selects are rebuilt
// from the tag every cycle. Each lane has one level-1 copy and five leaves,
// one per slice of the lane word.
wire       ahead2_half = ahead2_address[0];
wire       ahead2_update = ~ahead2_init;
wire [4:0] lane_select = {ahead2_init,
                          ahead2_update & ahead2_read_set & ahead2_half,
                          ahead2_update & ahead2_read_set & ~ahead2_half,
                          ahead2_update & ~ahead2_read_set & ahead2_half,
                          ahead2_update & ~ahead2_read_set & ~ahead2_half};
wire [19:0] lane_select_level1;
wire [19:0] select_ram0_half0_copy;
wire [19:0] select_ram0_half1_copy;
wire [19:0] select_ram1_half0_copy;
wire [19:0] select_ram1_half1_copy;
wire [19:0] select_soft_copy;

generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_lane_select
        copy_register #(.WIDTH(5)) u_copy_lane_level1 (
            .clk (clk),
            .d   (lane_select),
            .q   (lane_select_level1[5 * lane_index + 4:5 * lane_index])
        );

        for (copy = 0; copy < 5; copy = copy + 1) begin : gen_copy
            localparam integer INDEX = 5 * lane_index + copy;
            copy_register #(.WIDTH(5)) u_copy_lane_select (
                .clk (clk),
                .d   (lane_select_level1[5 * lane_index + 4:5 * lane_index]),
                .q   ({select_soft_copy[INDEX], select_ram1_half1_copy[INDEX], select_ram1_half0_copy[INDEX],
                       select_ram0_half1_copy[INDEX], select_ram0_half0_copy[INDEX]})
            );
        end
    end
endgenerate

assign read_valid = read_valid_q;
assign capture_valid = capture_valid_q;
assign stage_valid = stage_valid_q;
assign write_half0_valid = write_half_valid[0];
assign write_half1_valid = write_half_valid[1];
assign select_ram0_half0 = select_ram0_half0_copy;
assign select_ram0_half1 = select_ram0_half1_copy;
assign select_ram1_half0 = select_ram1_half0_copy;
assign select_ram1_half1 = select_ram1_half1_copy;
assign select_soft = select_soft_copy;

// coefficients for the lane products, one copy per lane
generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : gen_coefficient
        copy_register #(.WIDTH(16)) u_copy_coefficient (
            .clk (clk),
            .d   (product_coefficient),
            .q   (coefficient[16 * copy + 15:16 * copy])
        );
    end
endgenerate

// write side, ready at the lane result edge for the read-modify-write
// Position q >= s mod 4 of the window lies in quad g0, the rest in g0 + 1.
// The position lines come in two copies, one for quads 0 to 7 and one for
// 8 to 15.
reg  [15:0]  write_rotate_level1;
reg  [63:0]  write_group_level1;
wire [31:0]  write_position_level1;
wire [15:0]  write_first_level1;
wire [15:0]  write_bank_level1;
wire [3:0]   write_valid_level1;
wire [31:0]  write_rotate_copy;
wire [511:0] write_enable_q;
wire [255:0] first_column_copy;
wire [127:0] old_bank_zero_copy;
wire [127:0] old_bank_one_copy;
reg  [63:0]  bank_enable_q;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_write_select
        wire [1:0] offset_value = write_shift[6 * row + 1:6 * row];
        wire [3:0] low_group = capture_copy[9 * row + 3:9 * row] + write_shift[6 * row + 5:6 * row + 2];
        wire [3:0] offset_onehot = 4'd1 << offset_value;

        always @(posedge clk) begin
            write_rotate_level1[4 * row + 3:4 * row] <= offset_onehot;
            write_group_level1[16 * row + 15:16 * row] <= 16'd1 << low_group;
        end

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_position_level1
            copy_register #(.WIDTH(4)) u_copy_write_position (
                .clk (clk),
                .d   (~(offset_onehot - 4'd1)),
                .q   (write_position_level1[8 * row + 4 * copy + 3:8 * row + 4 * copy])
            );
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_first_level1
            copy_register u_copy_first_level1 (
                .clk (clk),
                .d   (write_first),
                .q   (write_first_level1[4 * row + copy])
            );
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : gen_bank_level1
            copy_register u_copy_bank_level1 (
                .clk (clk),
                .d   (capture_bank),
                .q   (write_bank_level1[4 * row + copy])
            );
        end

        copy_register u_copy_valid_level1 (
            .clk (clk),
            .d   (capture_valid_q),
            .q   (write_valid_level1[row])
        );

        for (copy = 0; copy < 2; copy = copy + 1) begin : gen_rotate_copy
            wire [3:0] lines;
            copy_register #(.WIDTH(4)) u_copy_write_rotate (
                .clk (clk),
                .d   (write_rotate_level1[4 * row + 3:4 * row]),
                .q   (lines)
            );
            for (offset = 0; offset < 4; offset = offset + 1) begin : gen_line
                assign write_rotate_copy[8 * row + 2 * offset + copy] = lines[offset];
            end
        end

        // A group of eight checks is written when either of its quads
        // holds part of the window, which is when g0 is one of three quads.
        for (group = 0; group < 8; group = group + 1) begin : gen_group
            localparam integer BANK = 4 * row + group / 2;
            localparam integer LOW = 16 * row + 2 * group;
            localparam integer BEFORE = 16 * row + (2 * group + 15) % 16;
            wire hit = write_valid_level1[row] & (write_group_level1[BEFORE] | write_group_level1[LOW] | write_group_level1[LOW + 1]);

            always @(posedge clk) begin
                bank_enable_q[16 * row + 2 * group] <= hit & ~write_bank_level1[BANK];
                bank_enable_q[16 * row + 2 * group + 1] <= hit & write_bank_level1[BANK];
            end

            for (copy = 0; copy < 4; copy = copy + 1) begin : gen_bank_copy
                localparam integer INDEX = 32 * row + 4 * group + copy;
                copy_register #(.WIDTH(2)) u_copy_old_bank (
                    .clk (clk),
                    .d   ({write_bank_level1[BANK], ~write_bank_level1[BANK]}),
                    .q   ({old_bank_one_copy[INDEX], old_bank_zero_copy[INDEX]})
                );
            end
        end

        for (quad = 0; quad < 16; quad = quad + 1) begin : gen_quad
            localparam integer LINE = 16 * row + quad;
            localparam integer HIGH = 16 * row + (quad + 15) % 16;
            localparam integer POSITION = 8 * row + 4 * (quad / 8);

            // one enable for the syndrome and one for the weight of each check
            for (position = 0; position < 4; position = position + 1) begin : gen_check
                localparam integer CHECK = 4 * quad + position;
                localparam integer ENABLE = 128 * row + 2 * CHECK;
                wire enable = (write_group_level1[LINE] & write_position_level1[POSITION + position])
                            | (write_group_level1[HIGH] & ~write_position_level1[POSITION + position]);
                copy_register u_copy_syndrome_enable (
                    .clk (clk),
                    .d   (enable),
                    .q   (write_enable_q[ENABLE])
                );
                copy_register u_copy_weight_enable (
                    .clk (clk),
                    .d   (enable),
                    .q   (write_enable_q[ENABLE + 1])
                );
                // one first-column copy per check
                copy_register u_copy_first_column (
                    .clk (clk),
                    .d   (write_first_level1[4 * row + quad / 4]),
                    .q   (first_column_copy[64 * row + CHECK])
                );
            end
        end
    end
endgenerate

assign write_rotate = write_rotate_copy;
assign write_enable = write_enable_q;
assign first_column = first_column_copy;
assign old_bank_zero = old_bank_zero_copy;
assign old_bank_one = old_bank_one_copy;
assign bank_enable = bank_enable_q;

// vector memory and soft-read buffer requests
// Each vector pair gets its own copy of the read set. The read macro is read
// at every position, so each word address is read twice, and the write macro
// is written once per word, with the second half.
wire [3:0] read_set_copy;

generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : gen_read_set
        copy_register u_copy_read_set (
            .clk (clk),
            .d   (ahead3_read_set),
            .q   (read_set_copy[copy])
        );
    end
endgenerate

reg       ingress_read_enable_q;
reg [7:0] ingress_read_address_q;
reg       ingress_read_half_q;
reg       cw_release_q;

always @(posedge clk) begin
    if (reset_fanout) begin
        ingress_read_enable_q <= 1'b0;
        cw_release_q <= 1'b0;
    end
    else begin
        ingress_read_enable_q <= ahead2_valid & ahead2_init;
        cw_release_q <= ahead1_valid & ahead1_init & (ahead1_address == 9'd511);
    end
end

always @(posedge clk) begin
    ingress_read_address_q <= ahead2_address[8:1];
    ingress_read_half_q <= ahead2_half;
end

assign vector_read_enable = ahead2_valid & ahead2_update;
assign vector_read_set = read_set_copy;
assign vector_read_address = ahead2_address[8:1];
assign vector_write_enable = write_half_valid[1];
assign vector_write_set = stage_write_set;
assign vector_write_address = stage_address;
assign ingress_read_enable = ingress_read_enable_q;
assign ingress_read_address = ingress_read_address_q;
assign ingress_read_half = ingress_read_half_q;
assign cw_release = cw_release_q;

endmodule
