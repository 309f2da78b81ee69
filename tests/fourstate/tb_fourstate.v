// Four-state reset check: no control output unknown after each reset
`timescale 1ns/1ps
module tb_fourstate;

reg         clk;
reg         axi_clk;
reg         rst_n;
reg         axi_rst_n;
reg         sr_valid;
reg  [95:0] sr_data;
reg         sr_last;
reg         dec_ready;
reg  [7:0]  awaddr;
reg         awvalid;
reg  [31:0] wdata;
reg  [3:0]  wstrb;
reg         wvalid;
reg         bready;
reg  [7:0]  araddr;
reg         arvalid;
reg         rready;

wire        sr_ready;
wire        dec_valid;
wire [31:0] dec_data;
wire [15:0] dec_status;
wire        awready;
wire        wready;
wire [1:0]  bresp;
wire        bvalid;
wire        arready;
wire [31:0] rdata;
wire [1:0]  rresp;
wire        rvalid;
wire [15:0] scan_out;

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
    .s_axi_awaddr  (awaddr),
    .s_axi_awvalid (awvalid),
    .s_axi_awready (awready),
    .s_axi_wdata   (wdata),
    .s_axi_wstrb   (wstrb),
    .s_axi_wvalid  (wvalid),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (bready),
    .s_axi_araddr  (araddr),
    .s_axi_arvalid (arvalid),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (rready),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
);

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

// checks, armed per domain from f5 of its reset
reg     core_armed;
reg     axi_armed;
integer failures;
integer checked;

integer status_failures;

always @(posedge clk) begin
    if (core_armed) begin
        checked = checked + 1;
        if (^{sr_ready, dec_valid} === 1'bx || (dec_valid === 1'b1 && ^{dec_status, dec_data} === 1'bx)) begin
            failures = failures + 1;
            if (failures < 10)
                $display("ERROR core outputs unknown at %0t: sr_ready %b dec_valid %b dec_status %h",
                         $realtime, sr_ready, dec_valid, dec_status);
        end

        // dec_status is a control output here even without dec_valid
        if (^dec_status === 1'bx) begin
            status_failures = status_failures + 1;
            if (status_failures == 1)
                $display("ERROR dec_status unknown with dec_valid %b at %0t: %h", dec_valid, $realtime, dec_status);
        end
    end
end

always @(posedge axi_clk) begin
    if (axi_armed) begin
        if (^{awready, wready, bvalid, arready, rvalid} === 1'bx
            || (bvalid === 1'b1 && ^bresp === 1'bx)
            || (rvalid === 1'b1 && ^{rresp, rdata} === 1'bx)) begin
            failures = failures + 1;
            if (failures < 10)
                $display("ERROR AXI outputs unknown at %0t: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b rdata %h",
                         $realtime, awready, wready, bvalid, bresp, arready, rvalid, rresp, rdata);
        end
    end
end

// Each reset is held for exactly its minimum of 4 cycles of its clock,
// asserted and released away from the edges.
task core_reset;
    begin
        @(posedge clk);
        #0.2;
        core_armed = 1'b0;
        rst_n = 1'b0;
        repeat (4)
            @(posedge clk);
        #0.2;
        rst_n = 1'b1;
        repeat (5)
            @(posedge clk);
        #0.2;
        core_armed = 1'b1;
    end
endtask

task axi_reset;
    begin
        @(posedge axi_clk);
        #0.2;
        axi_armed = 1'b0;
        axi_rst_n = 1'b0;
        repeat (4)
            @(posedge axi_clk);
        #0.2;
        axi_rst_n = 1'b1;
        repeat (5)
            @(posedge axi_clk);
        #0.2;
        axi_armed = 1'b1;
    end
endtask

// A read and a write, with responses taken at once.
task axi_traffic;
    begin
        @(posedge axi_clk);
        #0.2;
        awaddr = 8'h00;
        wdata = 32'd5;
        wstrb = 4'h1;
        awvalid = 1'b1;
        wvalid = 1'b1;
        bready = 1'b1;
        araddr = 8'h10;
        arvalid = 1'b1;
        rready = 1'b1;
        repeat (3)
            @(posedge axi_clk);
        #0.2;
        awvalid = 1'b0;
        wvalid = 1'b0;
        arvalid = 1'b0;
        repeat (4)
            @(posedge axi_clk);
    end
endtask

initial begin
    core_armed = 1'b0;
    axi_armed = 1'b0;
    failures = 0;
    status_failures = 0;
    checked = 0;
    rst_n = 1'bx;
    axi_rst_n = 1'bx;
    sr_valid = 1'b0;
    sr_data = 96'd0;
    sr_last = 1'b0;
    dec_ready = 1'b1;
    awaddr = 8'd0;
    awvalid = 1'b0;
    wdata = 32'd0;
    wstrb = 4'd0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = 8'd0;
    arvalid = 1'b0;
    rready = 1'b0;

    // power-up, both domains, then each alone
    fork
        core_reset;
        axi_reset;
    join
    axi_traffic;
    @(posedge clk);
    #0.2;
    sr_valid = 1'b1;
    repeat (8)
        @(posedge clk);
    #0.2;
    sr_valid = 1'b0;
    core_reset;
    axi_reset;
    axi_traffic;
    repeat (10)
        @(posedge clk);

    $display("core cycles checked %0d, unknown handshakes or responses %0d, unknown dec_status %0d",
             checked, failures, status_failures);
    if (failures == 0 && status_failures == 0 && checked > 20) begin
        $display("PASS four-state reset check");
        $finish;
    end else begin
        $fatal(1, "FAIL four-state reset check");
    end
end

endmodule
