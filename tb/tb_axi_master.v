// AXI4-Lite master and protocol monitor of the decoder testbench
`timescale 1ns/1ps
module tb_axi_master (
    input             axi_clk,
    input             axi_rst_n,
    output reg [7:0]  s_axi_awaddr,
    output reg        s_axi_awvalid,
    input             s_axi_awready,
    output reg [31:0] s_axi_wdata,
    output reg [3:0]  s_axi_wstrb,
    output reg        s_axi_wvalid,
    input             s_axi_wready,
    input      [1:0]  s_axi_bresp,
    input             s_axi_bvalid,
    output reg        s_axi_bready,
    output reg [7:0]  s_axi_araddr,
    output reg        s_axi_arvalid,
    input             s_axi_arready,
    input      [31:0] s_axi_rdata,
    input      [1:0]  s_axi_rresp,
    input             s_axi_rvalid,
    output reg        s_axi_rready
);

real    drive_delay;
real    period;
integer errors;
integer timeout;
reg     checking;
reg     ride_reset;
// what s_axi_araddr carries while s_axi_arvalid is low, which AXI leaves free
reg [7:0] idle_read_address;

// outcome of the last access, cycles counted from its first drive point
reg        aborted;
reg [1:0]  bresp;
reg [1:0]  rresp;
reg [31:0] rdata;
integer    aw_cycle;
integer    w_cycle;
integer    ar_cycle;
integer    b_cycle;
integer    r_cycle;

initial begin
    if (!$value$plusargs("period_ns=%f", period))
        period = 0.943;
    drive_delay = period / 4.0;
    s_axi_awaddr = 8'd0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 8'd0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    errors = 0;
    timeout = 64;
    checking = 1'b0;
    ride_reset = 1'b0;
    idle_read_address = 8'd0;
    aborted = 1'b0;
end

// drive points lie a fixed delay after the rising edge of axi_clk
task align;
    begin
        @(posedge axi_clk);
        #(drive_delay);
    end
endtask

// One write, one read or both, started at the current drive point. Each
// channel opens a number of cycles after the start, and each response is
// taken a number of cycles after its valid is first seen. A reset seen on an
// edge drops the access, unless ride_reset keeps it presented until the port
// reopens.
task access(input do_write, input [7:0] write_address, input [31:0] data, input [3:0] strobe,
            input integer aw_start, input integer w_start, input integer b_wait,
            input do_read, input [7:0] read_address, input integer ar_start, input integer r_wait);
    integer cycle;
    integer b_seen;
    integer r_seen;
    reg aw_done;
    reg w_done;
    reg b_done;
    reg ar_done;
    reg r_done;
    begin
        aborted = 1'b0;
        aw_done = !do_write;
        w_done = !do_write;
        b_done = !do_write;
        ar_done = !do_read;
        r_done = !do_read;
        aw_cycle = -1;
        w_cycle = -1;
        ar_cycle = -1;
        b_cycle = -1;
        r_cycle = -1;
        bresp = 2'bxx;
        rresp = 2'bxx;
        rdata = 32'hxxxx_xxxx;
        b_seen = 0;
        r_seen = 0;
        cycle = 0;
        while (!(b_done && r_done) && !aborted) begin
            s_axi_awvalid = !aw_done && cycle >= aw_start;
            s_axi_awaddr = s_axi_awvalid ? write_address : 8'd0;
            s_axi_wvalid = !w_done && cycle >= w_start;
            s_axi_wdata = s_axi_wvalid ? data : 32'd0;
            s_axi_wstrb = s_axi_wvalid ? strobe : 4'd0;
            s_axi_arvalid = !ar_done && cycle >= ar_start;
            s_axi_araddr = s_axi_arvalid ? read_address : idle_read_address;
            s_axi_bready = !b_done && b_seen >= b_wait;
            s_axi_rready = !r_done && r_seen >= r_wait;

            @(posedge axi_clk);
            if (axi_rst_n !== 1'b1) begin
                aborted = !ride_reset;
            end else begin
                if (s_axi_awvalid && s_axi_awready === 1'b1) begin
                    aw_done = 1'b1;
                    aw_cycle = cycle;
                end
                if (s_axi_wvalid && s_axi_wready === 1'b1) begin
                    w_done = 1'b1;
                    w_cycle = cycle;
                end
                if (s_axi_arvalid && s_axi_arready === 1'b1) begin
                    ar_done = 1'b1;
                    ar_cycle = cycle;
                end
                if (!b_done && s_axi_bvalid === 1'b1) begin
                    if (s_axi_bready) begin
                        b_done = 1'b1;
                        b_cycle = cycle;
                        bresp = s_axi_bresp;
                    end else begin
                        b_seen = b_seen + 1;
                    end
                end
                if (!r_done && s_axi_rvalid === 1'b1) begin
                    if (s_axi_rready) begin
                        r_done = 1'b1;
                        r_cycle = cycle;
                        rresp = s_axi_rresp;
                        rdata = s_axi_rdata;
                    end else begin
                        r_seen = r_seen + 1;
                    end
                end
            end
            cycle = cycle + 1;
            if (!aborted && cycle > timeout + aw_start + w_start + ar_start + b_wait + r_wait) begin
                errors = errors + 1;
                $display("ERROR AXI access timed out: aw %0d w %0d b %0d ar %0d r %0d",
                         aw_done, w_done, b_done, ar_done, r_done);
                aborted = 1'b1;
            end
            #(drive_delay);
        end
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = idle_read_address;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
    end
endtask

task write(input [7:0] address, input [31:0] data, input [3:0] strobe);
    access(1'b1, address, data, strobe, 0, 0, 0, 1'b0, 8'd0, 0, 0);
endtask

task read(input [7:0] address);
    access(1'b0, 8'd0, 32'd0, 4'd0, 0, 0, 0, 1'b1, address, 0, 0);
endtask

// protocol monitor
integer aw_count;
integer w_count;
integer ar_count;
integer quiet;
reg     b_held;
reg     r_held;
reg [1:0]  held_bresp;
reg [33:0] held_read;

task monitor_error(input string what);
    begin
        errors = errors + 1;
        $display("ERROR AXI %0s at %0t", what, $realtime);
    end
endtask

initial begin
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    quiet = 0;
    b_held = 1'b0;
    r_held = 1'b0;
end

// Checks pause from a reset edge until the port has reopened (f4), because
// the reset monitor owns that window and a pending response is dropped.
always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
        aw_count = 0;
        w_count = 0;
        ar_count = 0;
        quiet = 5;
        b_held = 1'b0;
        r_held = 1'b0;
    end else if (quiet > 0) begin
        quiet = quiet - 1;
    end else if (checking) begin
        if (b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_bresp))
            monitor_error("write response withdrawn or changed while stalled");
        if (r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== held_read))
            monitor_error("read response withdrawn or changed while stalled");
        if (s_axi_bvalid === 1'b1 && (aw_count == 0 || w_count == 0))
            monitor_error("write response without an accepted write");
        if (s_axi_rvalid === 1'b1 && ar_count == 0)
            monitor_error("read response without an accepted read");
        if (s_axi_bvalid === 1'b1 && ^s_axi_bresp === 1'bx)
            monitor_error("unknown write response");
        if (s_axi_rvalid === 1'b1 && ^{s_axi_rresp, s_axi_rdata} === 1'bx)
            monitor_error("unknown read response");
        if (^{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} === 1'bx)
            monitor_error("unknown handshake output");

        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
            aw_count = aw_count - 1;
            w_count = w_count - 1;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready)
            ar_count = ar_count - 1;
        if (s_axi_awvalid && s_axi_awready === 1'b1)
            aw_count = aw_count + 1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
            w_count = w_count + 1;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
            ar_count = ar_count + 1;

        b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
        held_bresp = s_axi_bresp;
        r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
        held_read = {s_axi_rresp, s_axi_rdata};
    end
end

endmodule
