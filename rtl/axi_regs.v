// AXI4-Lite register slave in the AXI clock domain. Every input is registered at
// the pins, so we raise a ready for one cycle only after its valid has been seen
// and the handshake then follows on the next edge. One write and one read can be
// in progress at once, and both take effect in the cycle after their handshake.
module axi_regs (
    input         axi_clk,
    input         axi_reset_sync_in,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [7:0]  s_axi_awaddr,
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    input  [7:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,
    output [3:0]  iteration_limit,
    input         stat_busy,
    input         stat_waiting,
    input  [3:0]  stat_passes,
    input         stat_satisfied,
    input  [8:0]  stat_unsatisfied,
    input  [15:0] count_finished,
    input  [15:0] count_failed,
    input  [15:0] framing_count
);

// reset tree and port gate
reg reset_level1;
reg reset_level2;
reg port_open;

always @(posedge axi_clk) begin
    reset_level1 <= axi_reset_sync_in;
    reset_level2 <= reset_level1;
    port_open <= ~(axi_reset_sync_in | reset_level2);
end

wire rst = reset_level2;

// pin registers
reg [5:0] awaddr_pin;
reg       awvalid_pin;
reg       awready_pin;
reg [3:0] wdata_pin;
reg       wstrb_pin;
reg       wvalid_pin;
reg       wready_pin;
reg [4:0] read_select_pin;
reg       arvalid_pin;
reg       arready_pin;

always @(posedge axi_clk) begin
    awaddr_pin <= s_axi_awaddr[7:2];
    awvalid_pin <= s_axi_awvalid;
    awready_pin <= s_axi_awready;
    wdata_pin <= s_axi_wdata[3:0];
    wstrb_pin <= s_axi_wstrb[0];
    wvalid_pin <= s_axi_wvalid;
    wready_pin <= s_axi_wready;
    read_select_pin[0] <= s_axi_araddr[7:2] == 6'd0;
    read_select_pin[1] <= s_axi_araddr[7:2] == 6'd1;
    read_select_pin[2] <= s_axi_araddr[7:2] == 6'd2;
    read_select_pin[3] <= s_axi_araddr[7:2] == 6'd3;
    read_select_pin[4] <= s_axi_araddr[7:2] == 6'd4;
    arvalid_pin <= s_axi_arvalid;
    arready_pin <= s_axi_arready;
end

wire address_beat = awvalid_pin & awready_pin;
wire data_beat = wvalid_pin & wready_pin;
wire read_beat = arvalid_pin & arready_pin;

// write address and data held until both are in
reg       have_address;
reg       address_control;
reg       address_mapped;
reg       have_data;
reg [3:0] data_limit;
reg       data_strobe;

wire write_now = (have_address | address_beat) & (have_data | data_beat);
wire write_control = have_address ? address_control : awaddr_pin == 6'd0;
wire write_mapped = have_address ? address_mapped : awaddr_pin <= 6'd4;
wire [3:0] write_limit = have_data ? data_limit : wdata_pin;
wire write_strobe = have_data ? data_strobe : wstrb_pin;

always @(posedge axi_clk) begin
    if (rst)
        have_address <= 1'b0;
    else
        have_address <= (have_address | address_beat) & ~write_now;
end

always @(posedge axi_clk) begin
    if (address_beat) begin
        address_control <= awaddr_pin == 6'd0;
        address_mapped <= awaddr_pin <= 6'd4;
    end
end

always @(posedge axi_clk) begin
    if (rst)
        have_data <= 1'b0;
    else
        have_data <= (have_data | data_beat) & ~write_now;
end

always @(posedge axi_clk) begin
    if (data_beat) begin
        data_limit <= wdata_pin;
        data_strobe <= wstrb_pin;
    end
end

// CONTROL
reg [3:0] limit;

always @(posedge axi_clk) begin
    if (rst)
        limit <= 4'd8;
    else if (write_now & write_control & write_strobe)
        limit <= (write_limit == 4'd0) ? 4'd1 : write_limit;
end

assign iteration_limit = limit;

// write channels and response
reg awready_register;
reg wready_register;
reg bvalid_register;
reg bresp_error;

always @(posedge axi_clk) begin
    if (rst)
        awready_register <= 1'b0;
    else
        awready_register <= awvalid_pin & ~s_axi_awready & ~(have_address | address_beat) & ~bvalid_register;
end

always @(posedge axi_clk) begin
    if (rst)
        wready_register <= 1'b0;
    else
        wready_register <= wvalid_pin & ~s_axi_wready & ~(have_data | data_beat) & ~bvalid_register;
end

always @(posedge axi_clk) begin
    if (rst)
        bvalid_register <= 1'b0;
    else if (write_now)
        bvalid_register <= 1'b1;
    else if (s_axi_bready & s_axi_bvalid)
        bvalid_register <= 1'b0;
end

always @(posedge axi_clk) begin
    if (rst)
        bresp_error <= 1'b0;
    else if (write_now)
        bresp_error <= ~write_mapped;
end

// read channels
reg        arready_register;
reg        rvalid_register;
reg        rresp_error;
reg [31:0] rdata_register;
reg [31:0] read_word;

// The read address is decoded at the pins into one select per register,
// because the binary address loaded its low bits with about 40 gates of this
// mux. The counter word has a second select for its upper half.
wire count_select_high;

copy_register u_copy_count_select (
    .clk (axi_clk),
    .d   (s_axi_araddr[7:2] == 6'd2),
    .q   (count_select_high)
);

always @(*) begin
    read_word = ({28'd0, limit} & {32{read_select_pin[0]}})
              | ({16'd0, stat_unsatisfied, stat_satisfied, stat_passes, stat_waiting, stat_busy} & {32{read_select_pin[1]}})
              | ({count_failed & {16{count_select_high}}, count_finished & {16{read_select_pin[2]}}})
              | ({16'd0, framing_count} & {32{read_select_pin[3]}})
              | (32'h4C445043 & {32{read_select_pin[4]}});
end

always @(posedge axi_clk) begin
    if (rst)
        arready_register <= 1'b0;
    else
        arready_register <= arvalid_pin & ~s_axi_arready & ~read_beat & ~rvalid_register;
end

always @(posedge axi_clk) begin
    if (rst)
        rvalid_register <= 1'b0;
    else if (read_beat)
        rvalid_register <= 1'b1;
    else if (s_axi_rready & s_axi_rvalid)
        rvalid_register <= 1'b0;
end

always @(posedge axi_clk) begin
    if (read_beat)
        rdata_register <= read_word;
end

always @(posedge axi_clk) begin
    if (rst)
        rresp_error <= 1'b0;
    else if (read_beat)
        rresp_error <= ~|read_select_pin;
end

// outputs
assign s_axi_awready = awready_register & port_open;
assign s_axi_wready = wready_register & port_open;
assign s_axi_bvalid = bvalid_register & port_open;
assign s_axi_bresp = {bresp_error, 1'b0};
assign s_axi_arready = arready_register & port_open;
assign s_axi_rvalid = rvalid_register & port_open;
assign s_axi_rresp = {rresp_error, 1'b0};
assign s_axi_rdata = rdata_register;

endmodule
