// Shift-mode bench for the scan chains of ldpc_decoder
`timescale 1ns/1ps

module scan_shift_tb;

reg clk = 1'b0;
reg axi_clk = 1'b0;
reg [15:0] scan_in = 16'h0000;
wire [15:0] scan_out;

reg [15:0] pattern [0:65535];
reg [8*1024-1:0] pattern_path;
reg [8*1024-1:0] capture_path;
integer cycles;
integer cycle;
integer capture_file;

// both clocks from the tester at 200 MHz, in phase
always #2.5 begin
    clk = ~clk;
    axi_clk = ~axi_clk;
end

ldpc_decoder dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sr_valid(1'b0),
    .sr_last(1'b0),
    .sr_data(96'd0),
    .sr_ready(),
    .dec_ready(1'b0),
    .dec_valid(),
    .dec_data(),
    .dec_status(),
    .s_axi_awvalid(1'b0),
    .s_axi_awaddr(8'd0),
    .s_axi_awready(),
    .s_axi_wvalid(1'b0),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_wready(),
    .s_axi_bvalid(),
    .s_axi_bresp(),
    .s_axi_bready(1'b0),
    .s_axi_arvalid(1'b0),
    .s_axi_araddr(8'd0),
    .s_axi_arready(),
    .s_axi_rvalid(),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .s_axi_rready(1'b0)
);

// Outputs are sampled and inputs changed on the falling edge, half a period
// away from the capturing edge.
initial begin
    if (!$value$plusargs("patterns=%s", pattern_path) ||
        !$value$plusargs("capture=%s", capture_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
        $display("scan_shift_tb: needs +patterns, +capture and +cycles");
        $fatal(1);
    end
    if (cycles < 1 || cycles > 65536) begin
        $display("scan_shift_tb: %0d cycles is out of range", cycles);
        $fatal(1);
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    capture_file = $fopen(capture_path, "w");
    if (capture_file == 0) begin
        $display("scan_shift_tb: cannot write %0s", capture_path);
        $fatal(1);
    end

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clk);
        $fwrite(capture_file, "%b\n", scan_out);
        scan_in = pattern[cycle];
    end

    $fclose(capture_file);
    $display("scan_shift_tb: shifted %0d cycles", cycles);
    $finish;
end

endmodule
