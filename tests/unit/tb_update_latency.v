// Update latency from the first vector macro read of a word to its write
`timescale 1ns/1ps
module tb_update_latency;

localparam LATENCY_LIMIT = 11;
localparam PASSES = 8;

reg clk;
reg axi_clk;
reg rst_n;
reg axi_rst_n;

wire        sr_valid;
wire        sr_ready;
wire [95:0] sr_data;
wire        sr_last;
wire        dec_valid;
wire        dec_ready;
wire [31:0] dec_data;
wire [15:0] dec_status;
wire [15:0] scan_out;
wire        s_axi_awready;
wire        s_axi_wready;
wire [1:0]  s_axi_bresp;
wire        s_axi_bvalid;
wire        s_axi_arready;
wire [31:0] s_axi_rdata;
wire [1:0]  s_axi_rresp;
wire        s_axi_rvalid;

ldpc_decoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .sr_valid      (sr_valid),
    .sr_ready      (sr_ready),
    .sr_data       (sr_data),
    .sr_last       (sr_last),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_status    (dec_status),
    .s_axi_awaddr  (8'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (8'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
);

tb_stream_source #(.SLOT_BEATS(2048), .SLOTS(1), .QUEUE(512)) u_source (
    .clk      (clk),
    .sr_ready (sr_ready),
    .sr_valid (sr_valid),
    .sr_data  (sr_data),
    .sr_last  (sr_last)
);

tb_stream_sink #(.SLOT_BEATS(2048), .SLOTS(1), .QUEUE(4)) u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_status (dec_status)
);

// clocks
initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
        #0.472;
        clk = 1'b1;
        axi_clk = !axi_clk;
        #0.471;
        clk = 1'b0;
    end
end

// Macro pins, macro s of pair m at index 2m+s. A word is read twice on
// consecutive cycles, and its write to the other macro of the pair is matched
// with the first of those two reads. Egress reads are told apart by the pass
// access register of the macro, which is low for them.
wire [7:0] macro_ce;
wire [7:0] macro_we;
wire [7:0] macro_pass;
wire [7:0] macro_address [0:7];

genvar pair;

generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : gen_pins
        assign macro_ce[2 * pair] = dut.gen_pair[pair].u_vec_pair.u_ram0.u_macro.ce_in;
        assign macro_we[2 * pair] = dut.gen_pair[pair].u_vec_pair.u_ram0.u_macro.we_in;
        assign macro_address[2 * pair] = dut.gen_pair[pair].u_vec_pair.u_ram0.u_macro.addr_in;
        assign macro_ce[2 * pair + 1] = dut.gen_pair[pair].u_vec_pair.u_ram1.u_macro.ce_in;
        assign macro_we[2 * pair + 1] = dut.gen_pair[pair].u_vec_pair.u_ram1.u_macro.we_in;
        assign macro_address[2 * pair + 1] = dut.gen_pair[pair].u_vec_pair.u_ram1.u_macro.addr_in;
        assign macro_pass[2 * pair + 1:2 * pair] = dut.gen_pair[pair].u_vec_pair.access_enable;
    end
endgenerate

integer cycle;
integer read_cycle [0:8*256-1];
integer repeat_address [0:7];
integer samples;
integer unmatched;
integer single_reads;
integer longest;
integer shortest;
integer macro;
integer latency;
reg     second_read;

initial begin
    cycle = 0;
    samples = 0;
    unmatched = 0;
    single_reads = 0;
    longest = 0;
    shortest = 1000;
    for (macro = 0; macro < 8 * 256; macro = macro + 1)
        read_cycle[macro] = -100000;
    for (macro = 0; macro < 8; macro = macro + 1)
        repeat_address[macro] = -1;
end

// A first read must be followed by a read of the same address in the next
// cycle. A write with no read of its address in the last 600 cycles belongs
// to an initialization pass, which reads the soft-read buffer instead.
always @(posedge clk) begin
    cycle = cycle + 1;
    for (macro = 0; macro < 8; macro = macro + 1) begin
        second_read = 1'b0;
        if (macro_ce[macro] === 1'b1 && macro_we[macro] === 1'b0 && macro_pass[macro] === 1'b1) begin
            second_read = repeat_address[macro] == macro_address[macro];
            if (!second_read)
                read_cycle[256 * macro + macro_address[macro]] = cycle;
        end
        if (repeat_address[macro] != -1 && !second_read)
            single_reads = single_reads + 1;
        repeat_address[macro] = -1;
        if (macro_ce[macro] === 1'b1 && macro_we[macro] === 1'b0 && macro_pass[macro] === 1'b1 && !second_read)
            repeat_address[macro] = macro_address[macro];

        if (macro_ce[macro] === 1'b1 && macro_we[macro] === 1'b1) begin
            latency = cycle - read_cycle[256 * (macro ^ 1) + macro_address[macro]];
            if (latency > 600) begin
                unmatched = unmatched + 1;
            end else begin
                samples = samples + 1;
                if (latency > longest)
                    longest = latency;
                if (latency < shortest)
                    shortest = latency;
            end
        end
    end
end

integer waited;

initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    u_source.load(0, "workload");
    u_sink.load(0, "workload");
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    u_sink.checking = 1'b1;
    u_source.push_codeword(0, 0);
    u_sink.expect_codeword(0, 0);
    waited = 0;
    while (u_sink.outstanding(0) != 0 && waited < 12000) begin
        @(posedge clk);
        waited = waited + 1;
    end

    $display("update latency: %0d to %0d cycles over %0d word writes, %0d initialization writes, %0d words read once",
             shortest, longest, samples, unmatched, single_reads);
    if (samples < PASSES * 256 * 4)
        $fatal(1, "FAIL update latency: %0d update writes seen, at least %0d expected", samples, PASSES * 256 * 4);
    else if (single_reads != 0)
        $fatal(1, "FAIL update latency: %0d words read only once", single_reads);
    else if (longest > LATENCY_LIMIT)
        $fatal(1, "FAIL update latency: %0d cycles, limit %0d", longest, LATENCY_LIMIT);
    else if (u_sink.errors != 0 || u_sink.outstanding(0) != 0)
        $fatal(1, "FAIL update latency: decoded codeword wrong or missing");
    else
        $display("PASS update latency %0d cycles", longest);
    $finish;
end

endmodule
