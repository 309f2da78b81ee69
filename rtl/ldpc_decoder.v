// Soft-reliability majority-logic decoder for the (2048, 1792) GF(16) LDPC code
module ldpc_decoder #(
    parameter LANES = 4
) (
    input          clk,
    input          rst_n,
    input          axi_clk,
    input          axi_rst_n,

    input          sr_valid,
    output         sr_ready,
    input  [95:0]  sr_data,
    input          sr_last,

    output         dec_valid,
    input          dec_ready,
    output [31:0]  dec_data,
    output [15:0]  dec_status,

    input  [7:0]   s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [7:0]   s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,

    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

// resets
wire       core_reset_sync;
wire       axi_reset_sync;
wire       port_open;
wire [3:0] reset_pass;
wire [1:0] reset_ingress;
wire       reset_egress;

reset_sync u_core_reset_sync (
    .clk            (clk),
    .reset_n_async  (rst_n),
    .reset_sync_out (core_reset_sync)
);

reset_sync u_axi_reset_sync (
    .clk            (axi_clk),
    .reset_n_async  (axi_rst_n),
    .reset_sync_out (axi_reset_sync)
);

// pass control
wire        cw_ready;
wire        cw_release;
wire [1:0]  set_busy;
wire [3:0]  iteration_limit;
wire        syndrome_zero;
wire [8:0]  unsatisfied;
wire        launch_valid;
wire [8:0]  launch_address;
wire [35:0] launch_address_copy;
wire        launch_init;
wire        launch_bank;
wire        launch_read_set;
wire        launch_write_set;
wire        result_valid;
wire        result_set;
wire [13:0] result_status;
wire        stat_busy;
wire        stat_waiting;
wire [3:0]  stat_passes;
wire        stat_satisfied;
wire [8:0]  stat_unsatisfied;
wire [15:0] count_finished;
wire [15:0] count_failed;
wire [15:0] framing_count;

pass_ctrl u_pass_ctrl (
    .clk              (clk),
    .reset            (reset_pass),
    .cw_ready         (cw_ready),
    .set_busy         (set_busy),
    .iteration_limit  (iteration_limit),
    .syndrome_zero    (syndrome_zero),
    .unsatisfied      (unsatisfied),
    .launch_valid      (launch_valid),
    .launch_address    (launch_address),
    .launch_address_copy (launch_address_copy),
    .launch_init       (launch_init),
    .launch_bank       (launch_bank),
    .launch_read_set   (launch_read_set),
    .launch_write_set  (launch_write_set),
    .result_valid     (result_valid),
    .result_set       (result_set),
    .result_status    (result_status),
    .stat_busy        (stat_busy),
    .stat_passes      (stat_passes),
    .stat_satisfied   (stat_satisfied),
    .stat_unsatisfied (stat_unsatisfied),
    .count_finished   (count_finished),
    .count_failed     (count_failed)
);

// constants and control copies
wire [19:0]  group_column;
wire [15:0]  group_start;
wire [9:0]   rotate_column;
wire [7:0]   rotate_offset;
wire [19:0]  inverse_column;
wire [15:0]  rotate_inverse;
wire [19:0]  product_column;
wire [15:0]  product_coefficient;
wire [19:0]  write_column;
wire [23:0]  write_shift;
wire         write_first;
wire         window_valid;
wire [127:0] low_zero;
wire [127:0] low_one;
wire [127:0] high_zero;
wire [127:0] high_one;
wire         prefetch_valid;
wire [31:0]  rotate_select;
wire [31:0]  inverse;
wire [3:0]   prefetch_clear;
wire [31:0]  write_rotate;
wire [511:0] write_enable;
wire [255:0] first_column;
wire [127:0] old_bank_zero;
wire [127:0] old_bank_one;
wire [63:0]  bank_enable;
wire         read_valid;
wire         capture_valid;
wire         stage_valid;
wire         write_half0_valid;
wire         write_half1_valid;
wire [19:0]  select_ram0_half0;
wire [19:0]  select_ram0_half1;
wire [19:0]  select_ram1_half0;
wire [19:0]  select_ram1_half1;
wire [19:0]  select_soft;
wire [63:0]  coefficient;
wire         vector_read_enable;
wire [3:0]   vector_read_set;
wire [7:0]   vector_read_address;
wire         vector_write_enable;
wire         vector_write_set;
wire [7:0]   vector_write_address;
wire         ingress_read_enable;
wire [7:0]   ingress_read_address;
wire         ingress_read_half;

base_matrix u_base_matrix (
    .group_column        (group_column),
    .group_start         (group_start),
    .rotate_column       (rotate_column),
    .rotate_offset       (rotate_offset),
    .inverse_column      (inverse_column),
    .rotate_inverse      (rotate_inverse),
    .product_column      (product_column),
    .product_coefficient (product_coefficient),
    .write_column        (write_column),
    .write_shift         (write_shift),
    .write_first         (write_first)
);

ctrl_fanout u_ctrl_fanout (
    .clk                  (clk),
    .reset_sync_in        (core_reset_sync),
    .port_open            (port_open),
    .reset_pass           (reset_pass),
    .reset_ingress        (reset_ingress),
    .reset_egress         (reset_egress),
    .launch_valid          (launch_valid),
    .launch_address        (launch_address),
    .launch_address_copy   (launch_address_copy),
    .launch_init           (launch_init),
    .launch_bank           (launch_bank),
    .launch_read_set       (launch_read_set),
    .launch_write_set      (launch_write_set),
    .group_column         (group_column),
    .group_start          (group_start),
    .rotate_column        (rotate_column),
    .rotate_offset        (rotate_offset),
    .inverse_column       (inverse_column),
    .rotate_inverse       (rotate_inverse),
    .product_column       (product_column),
    .product_coefficient  (product_coefficient),
    .write_column         (write_column),
    .write_shift          (write_shift),
    .write_first          (write_first),
    .window_valid         (window_valid),
    .low_zero             (low_zero),
    .low_one              (low_one),
    .high_zero            (high_zero),
    .high_one             (high_one),
    .prefetch_valid       (prefetch_valid),
    .rotate_select        (rotate_select),
    .inverse              (inverse),
    .prefetch_clear       (prefetch_clear),
    .write_rotate         (write_rotate),
    .write_enable         (write_enable),
    .first_column         (first_column),
    .old_bank_zero        (old_bank_zero),
    .old_bank_one         (old_bank_one),
    .bank_enable          (bank_enable),
    .read_valid           (read_valid),
    .capture_valid        (capture_valid),
    .stage_valid          (stage_valid),
    .write_half0_valid    (write_half0_valid),
    .write_half1_valid    (write_half1_valid),
    .select_ram0_half0    (select_ram0_half0),
    .select_ram0_half1    (select_ram0_half1),
    .select_ram1_half0    (select_ram1_half0),
    .select_ram1_half1    (select_ram1_half1),
    .select_soft          (select_soft),
    .coefficient          (coefficient),
    .vector_read_enable   (vector_read_enable),
    .vector_read_set      (vector_read_set),
    .vector_read_address  (vector_read_address),
    .vector_write_enable  (vector_write_enable),
    .vector_write_set     (vector_write_set),
    .vector_write_address (vector_write_address),
    .ingress_read_enable  (ingress_read_enable),
    .ingress_read_address (ingress_read_address),
    .ingress_read_half    (ingress_read_half),
    .cw_release           (cw_release)
);

// soft-read ingress
wire [47:0] soft_data;

sr_ingress u_sr_ingress (
    .clk           (clk),
    .rst           (reset_ingress),
    .port_open     (port_open),
    .sr_valid      (sr_valid),
    .sr_ready      (sr_ready),
    .sr_data       (sr_data),
    .sr_last       (sr_last),
    .cw_ready      (cw_ready),
    .cw_release    (cw_release),
    .rd_en         (ingress_read_enable),
    .rd_addr       (ingress_read_address),
    .rd_half       (ingress_read_half),
    .rd_data       (soft_data),
    .framing_count (framing_count)
);

// vector memory and lanes
// Only four lanes are built. Any other LANES stops elaboration on the
// missing module below.
generate
    if (LANES != 4) begin : gen_lane_count
        lanes_must_be_four u_lane_count ();
    end
endgenerate

wire         egress_read_enable;
wire         egress_read_set;
wire [7:0]   egress_read_address;
wire [31:0]  egress_symbols;
wire [63:0]  lane_vote;
wire [191:0] lane_weight;
wire [63:0]  lane_product;
wire [47:0]  lane_top;
wire [799:0] ram0_data;
wire [799:0] ram1_data;
wire [799:0] write_data;

genvar lane_index;

generate
    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_pair
        localparam integer WORD = 200 * lane_index;

        vec_pair u_vec_pair (
            .clk            (clk),
            .read_enable    (vector_read_enable),
            .read_set       (vector_read_set[lane_index]),
            .read_address   (vector_read_address),
            .write_enable   (vector_write_enable),
            .write_set      (vector_write_set),
            .write_address  (vector_write_address),
            .write_data     (write_data[WORD + 199:WORD]),
            .egress_enable  (egress_read_enable),
            .egress_set     (egress_read_set),
            .egress_address (egress_read_address),
            .ram0_data      (ram0_data[WORD + 199:WORD]),
            .ram1_data      (ram1_data[WORD + 199:WORD]),
            .egress_symbols (egress_symbols[8 * lane_index + 7:8 * lane_index])
        );
    end

    for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_lane
        localparam integer WORD = 200 * lane_index;
        localparam integer SLICE = 5 * lane_index;

        lane u_lane (
            .clk               (clk),
            .scan_en           (scan_en),
            .read_valid        (read_valid),
            .capture_valid     (capture_valid),
            .stage_valid       (stage_valid),
            .write_half0_valid (write_half0_valid),
            .write_half1_valid (write_half1_valid),
            .select_ram0_half0 (select_ram0_half0[SLICE + 4:SLICE]),
            .select_ram0_half1 (select_ram0_half1[SLICE + 4:SLICE]),
            .select_ram1_half0 (select_ram1_half0[SLICE + 4:SLICE]),
            .select_ram1_half1 (select_ram1_half1[SLICE + 4:SLICE]),
            .select_soft       (select_soft[SLICE + 4:SLICE]),
            .ram0_word         (ram0_data[WORD + 199:WORD]),
            .ram1_word         (ram1_data[WORD + 199:WORD]),
            .soft_read         (soft_data[12 * lane_index + 11:12 * lane_index]),
            .syndrome_vote     (lane_vote[16 * lane_index + 15:16 * lane_index]),
            .check_weight      (lane_weight[48 * lane_index + 47:48 * lane_index]),
            .coefficient       (coefficient[16 * lane_index + 15:16 * lane_index]),
            .write_word        (write_data[WORD + 199:WORD]),
            .result_product    (lane_product[16 * lane_index + 15:16 * lane_index]),
            .result_weight     (lane_top[12 * lane_index + 11:12 * lane_index])
        );
    end
endgenerate

// check store
check_store u_check_store (
    .clk             (clk),
    .scan_en         (scan_en),
    .window_valid    (window_valid),
    .low_zero        (low_zero),
    .low_one         (low_one),
    .high_zero       (high_zero),
    .high_one        (high_one),
    .prefetch_valid  (prefetch_valid),
    .rotate_select   (rotate_select),
    .inverse         (inverse),
    .prefetch_clear  (prefetch_clear),
    .lane_vote       (lane_vote),
    .lane_weight     (lane_weight),
    .lane_product    (lane_product),
    .lane_top        (lane_top),
    .write_rotate    (write_rotate),
    .write_enable    (write_enable),
    .first_column    (first_column),
    .old_bank_zero   (old_bank_zero),
    .old_bank_one    (old_bank_one),
    .bank_enable     (bank_enable),
    .syndrome_zero   (syndrome_zero),
    .unsatisfied     (unsatisfied)
);

// decoded-stream egress
dec_egress u_dec_egress (
    .clk            (clk),
    .rst            (reset_egress),
    .port_open      (port_open),
    .result_valid   (result_valid),
    .result_set     (result_set),
    .result_status  (result_status),
    .set_busy       (set_busy),
    .rd_en          (egress_read_enable),
    .rd_set         (egress_read_set),
    .rd_addr        (egress_read_address),
    .rd_data        (egress_symbols),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_status     (dec_status),
    .result_waiting (stat_waiting)
);

// AXI registers
axi_regs u_axi_regs (
    .axi_clk           (axi_clk),
    .axi_reset_sync_in (axi_reset_sync),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .iteration_limit   (iteration_limit),
    .stat_busy         (stat_busy),
    .stat_waiting      (stat_waiting),
    .stat_passes       (stat_passes),
    .stat_satisfied    (stat_satisfied),
    .stat_unsatisfied  (stat_unsatisfied),
    .count_finished    (count_finished),
    .count_failed      (count_failed),
    .framing_count     (framing_count)
);

// Scan chains are stitched after synthesis.
assign scan_out = 16'd0;

endmodule
