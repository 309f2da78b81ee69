// Self-checking top-level testbench of ldpc_decoder
`timescale 1ns/1ps
module tb_ldpc_decoder;

localparam SLOT_BEATS = 8192;
localparam SLOTS = 11;

// vector slots
localparam WORKLOAD = 0;
localparam EARLY = 1;
localparam LIMIT1 = 2;
localparam LIMIT15 = 3;
localparam SATURATION = 4;
localparam TIES = 5;
localparam FRAMING = 6;
localparam CLEAN = 7;
localparam HANDOVER = 8;
localparam LIMIT_CHANGE = 9;
localparam HANDOVER_LIMIT = 10;

// register map
localparam [7:0] CONTROL_ADDRESS = 8'h00;
localparam [7:0] STATUS_ADDRESS = 8'h04;
localparam [7:0] COUNTS_ADDRESS = 8'h08;
localparam [7:0] FRAMING_ADDRESS = 8'h0c;
localparam [7:0] ID_ADDRESS = 8'h10;
localparam [31:0] ID_VALUE = 32'h4c44_5043;
localparam [1:0] OKAY = 2'b00;
localparam [1:0] SLVERR = 2'b10;

localparam RATE_LIMIT = 4958;
localparam PASS_CYCLES = 522;
localparam WATCHDOG_CYCLES = 150000;

// ports
reg         clk;
reg         axi_clk;
reg         rst_n;
reg         axi_rst_n;
wire        sr_valid;
wire        sr_ready;
wire [95:0] sr_data;
wire        sr_last;
wire        dec_valid;
wire        dec_ready;
wire [31:0] dec_data;
wire [15:0] dec_status;
wire [7:0]  s_axi_awaddr;
wire        s_axi_awvalid;
wire        s_axi_awready;
wire [31:0] s_axi_wdata;
wire [3:0]  s_axi_wstrb;
wire        s_axi_wvalid;
wire        s_axi_wready;
wire [1:0]  s_axi_bresp;
wire        s_axi_bvalid;
wire        s_axi_bready;
wire [7:0]  s_axi_araddr;
wire        s_axi_arvalid;
wire        s_axi_arready;
wire [31:0] s_axi_rdata;
wire [1:0]  s_axi_rresp;
wire        s_axi_rvalid;
wire        s_axi_rready;
reg         scan_en;
reg  [15:0] scan_in;
wire [15:0] scan_out;
reg         checking;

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
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

tb_stream_source #(.SLOT_BEATS(SLOT_BEATS), .SLOTS(SLOTS)) u_source (
    .clk      (clk),
    .sr_ready (sr_ready),
    .sr_valid (sr_valid),
    .sr_data  (sr_data),
    .sr_last  (sr_last)
);

tb_stream_sink #(.SLOT_BEATS(SLOT_BEATS), .SLOTS(SLOTS)) u_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_status (dec_status)
);

tb_axi_master u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
);

tb_reset_monitor #(.WIDTH(2), .NAME("core")) u_core_gate (
    .clk       (clk),
    .reset_n   (rst_n),
    .handshake ({sr_ready, dec_valid}),
    .checking  (checking)
);

tb_reset_monitor #(.WIDTH(5), .NAME("axi")) u_axi_gate (
    .clk       (axi_clk),
    .reset_n   (axi_rst_n),
    .handshake ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}),
    .checking  (checking)
);

// clocks
real    period;
real    drive_delay;
integer period_ps;

initial begin
    if (!$value$plusargs("period_ns=%f", period))
        period = 0.943;
    period_ps = $rtoi(period * 1000.0 + 0.5);
    period = period_ps / 1000.0;
    drive_delay = period / 4.0;
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
        #((period_ps - period_ps / 2) / 1000.0);
        clk = 1'b1;
        axi_clk = !axi_clk;
        #((period_ps / 2) / 1000.0);
        clk = 1'b0;
    end
end

// watchdog
integer cycle;

initial cycle = 0;

always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
        $display("ERROR watchdog: %0d cycles, %0d codewords received, %0d outstanding",
                 cycle, u_sink.codewords, u_sink.outstanding(0));
        $display("BENCH FAIL watchdog");
        $finish;
    end
end

// errors of this module
integer errors;
integer reported;

task fail(input string what);
    begin
        errors = errors + 1;
        if (reported < 40)
            $display("ERROR %0s (cycle %0d)", what, cycle);
        reported = reported + 1;
    end
endtask

// random numbers of this module
integer    seed;
reg [31:0] random_state;

function [31:0] random(input integer range);
    begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        random = random_state % range;
    end
endfunction

// Observation points lie after the edge updates of the bench modules.
task tick;
    begin
        @(posedge clk);
        #(drive_delay / 2.0);
    end
endtask

task ticks(input integer count);
    integer index;
    begin
        for (index = 0; index < count; index = index + 1)
            tick;
    end
endtask

// vectors
task load(input integer slot, input string name);
    begin
        u_source.load(slot, name);
        u_sink.load(slot, name);
        if (u_sink.codewords_in(slot) == 0)
            fail({"no vectors in case ", name});
    end
endtask

task push(input integer slot, input integer codeword);
    begin
        u_source.push_codeword(slot, codeword);
        u_sink.expect_codeword(slot, codeword);
    end
endtask

function [95:0] clean_beat(input [31:0] symbols);
    integer lane;
    integer bit_index;
    reg [3:0] symbol;
    begin
        clean_beat = 96'd0;
        for (lane = 0; lane < 8; lane = lane + 1) begin
            symbol = symbols[4 * lane +: 4];
            for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1)
                clean_beat[12 * lane + 3 * bit_index +: 3] = {symbol[bit_index], 2'b11};
        end
    end
endfunction

// Clean reads of a satisfied model result. Each read agrees with the
// codeword at magnitude 3, so the codeword ends after its initialization
// pass with the same symbols. The early case holds one such codeword from the
// model itself, and we check the derivation against it.
task make_clean(input integer slot, input integer codeword, input integer index);
    integer beat;
    reg [47:0] word;
    reg [15:0] status;
    begin
        word = u_sink.expected[u_sink.base_of(slot, codeword)];
        if (word[36] !== 1'b1)
            fail("clean codeword taken from an unsatisfied result");
        for (beat = 0; beat < 256; beat = beat + 1) begin
            word = u_sink.expected[u_sink.base_of(slot, codeword) + beat];
            status = {beat == 255, beat == 0, 9'd0, 1'b1, 4'd0};
            u_source.soft_reads[CLEAN * SLOT_BEATS + index * 256 + beat] = clean_beat(word[31:0]);
            u_sink.expected[u_sink.base_of(CLEAN, index) + beat] = {status, word[31:0]};
        end
    end
endtask

task check_clean_derivation;
    integer beat;
    integer differences;
    begin
        make_clean(EARLY, 0, 31);
        differences = 0;
        for (beat = 0; beat < 256; beat = beat + 1)
            if (u_source.soft_reads[CLEAN * SLOT_BEATS + 31 * 256 + beat] !== u_source.beat_of(EARLY, 0, beat)
                || u_sink.expected[u_sink.base_of(CLEAN, 31) + beat]
                   !== u_sink.expected[u_sink.base_of(EARLY, 0) + beat])
                differences = differences + 1;
        if (differences != 0)
            fail($sformatf("clean reads differ from the model's clean codeword on %0d beats", differences));
    end
endtask

// stream waits
task drain(input integer limit);
    integer waited;
    begin
        waited = 0;
        while ((u_sink.outstanding(0) != 0 || u_source.pending(0) != 0) && waited < limit) begin
            tick;
            waited = waited + 1;
        end
        if (waited >= limit)
            fail($sformatf("timeout: %0d codewords not received, %0d beats not sent",
                           u_sink.outstanding(0), u_source.pending(0)));
    end
endtask

// register access
integer accesses;

task write_register(input [7:0] address, input [31:0] data, input [3:0] strobe, input [1:0] response);
    begin
        u_axi.write(address, data, strobe);
        accesses = accesses + 1;
        if (u_axi.aborted)
            fail($sformatf("write to %h dropped", address));
        else if (u_axi.bresp !== response)
            fail($sformatf("write to %h: response %b, expected %b", address, u_axi.bresp, response));
    end
endtask

task read_register(input [7:0] address, output [31:0] data);
    begin
        u_axi.read(address);
        accesses = accesses + 1;
        data = u_axi.rdata;
        if (u_axi.aborted)
            fail($sformatf("read of %h dropped", address));
    end
endtask

task expect_register(input [7:0] address, input [31:0] value, input [1:0] response);
    begin
        u_axi.read(address);
        accesses = accesses + 1;
        if (u_axi.aborted)
            fail($sformatf("read of %h dropped", address));
        else if (u_axi.rdata !== value || u_axi.rresp !== response)
            fail($sformatf("read of %h: %h response %b, expected %h response %b",
                           address, u_axi.rdata, u_axi.rresp, value, response));
    end
endtask

// STATUS, COUNTS and FRAMING of an idle decoder against what the sink saw
// since the last core reset
task expect_idle_registers(input integer framing_errors);
    begin
        u_axi.align;
        expect_register(STATUS_ADDRESS, {16'd0, u_sink.last_status, 2'b00}, OKAY);
        expect_register(COUNTS_ADDRESS, {u_sink.finished_unsatisfied[15:0], u_sink.finished[15:0]}, OKAY);
        expect_register(FRAMING_ADDRESS, framing_errors, OKAY);
    end
endtask

// Poll STATUS until the masked bits match, within a number of reads.
task wait_status(input [31:0] mask, input [31:0] value, input integer limit, input string what);
    integer count;
    reg [31:0] data;
    begin
        count = 0;
        data = ~value;
        while ((data & mask) !== value && count < limit) begin
            read_register(STATUS_ADDRESS, data);
            count = count + 1;
        end
        if ((data & mask) !== value)
            fail({"STATUS never showed ", what});
    end
endtask

// resets
integer core_resets;
integer axi_resets;

task start_checks;
    begin
        checking = 1'b1;
        u_sink.checking = 1'b1;
        u_axi.checking = 1'b1;
    end
endtask

// Reset edges fall between 30% and 80% of the way to the drive point, so
// they stay clear of the clock edges and a release comes before the drive
// point of the same cycle.
function real reset_phase(input integer dummy);
    reset_phase = drive_delay * (0.3 + 0.05 * random(11));
endfunction

task at_phase(input real phase);
    begin
        @(posedge clk);
        #(phase);
    end
endtask

task core_reset_pulse;
    begin
        rst_n = 1'b0;
        core_resets = core_resets + 1;
        #(4 * period);
        rst_n = 1'b1;
    end
endtask

task axi_reset_pulse;
    begin
        axi_rst_n = 1'b0;
        axi_resets = axi_resets + 1;
        #(8 * period);
        axi_rst_n = 1'b1;
    end
endtask

// after a core reset is released: nothing of the old traffic survives
task core_restart;
    begin
        u_source.restart;
        u_sink.flush;
    end
endtask

// A beat or an address presented before f4 is taken at f5.
task check_first_beat(input integer accepted_before, input string what);
    integer edges;
    begin
        edges = 0;
        while (u_source.accepted == accepted_before && edges < 40) begin
            tick;
            edges = edges + 1;
        end
        edges = edges - 1;
        if (edges != 5)
            fail($sformatf("%0s: first soft-read beat after the reset taken at edge f%0d, expected f5",
                           what, edges));
    end
endtask

task check_first_access(input string what);
    begin
        if (u_axi.aborted)
            fail({what, ": access in the first cycle after the reset dropped"});
        else if ((u_axi.ar_cycle >= 0 && u_axi.ar_cycle != 5)
                 || (u_axi.aw_cycle >= 0 && u_axi.aw_cycle != 5)
                 || (u_axi.w_cycle >= 0 && u_axi.w_cycle != 5))
            fail($sformatf("%0s: first access taken at edges aw f%0d w f%0d ar f%0d, expected f5",
                           what, u_axi.aw_cycle, u_axi.w_cycle, u_axi.ar_cycle));
    end
endtask

// With the next codeword buffered and the sink always ready, the first beats
// of consecutive results are n + 1 passes apart, n being the update passes
// of the later codeword. The first of the group only marks the start.
task check_intervals(input integer first, input integer count);
    integer index;
    integer interval;
    integer expected;
    reg [15:0] status;
    begin
        for (index = first + 1; index < first + count; index = index + 1) begin
            status = u_sink.queued_status(index);
            expected = (status[3:0] + 1) * PASS_CYCLES;
            interval = u_sink.first_beat_interval(index);
            if (interval != expected)
                fail($sformatf("result %0d came %0d cycles after the one ahead of it, expected %0d for %0d update passes",
                               index, interval, expected, status[3:0]));
        end
    end
endtask

// workload
task test_workload;
    integer count;
    integer index;
    integer interval;
    integer longest;
    begin
        load(WORKLOAD, "workload");
        count = u_sink.codewords_in(WORKLOAD);
        if (count < 6)
            fail($sformatf("workload case has %0d codewords, at least 6 are needed", count));
        for (index = 0; index < count; index = index + 1)
            push(WORKLOAD, index);
        drain(count * RATE_LIMIT + 3000);
        check_intervals(0, count);

        longest = 0;
        for (index = 1; index < count; index = index + 1) begin
            interval = u_sink.first_beat_cycle[index] - u_sink.first_beat_cycle[index - 1];
            if (interval > longest)
                longest = interval;
        end
        $display("FIGURE codeword_cycles %0d", longest);
        if (longest > RATE_LIMIT)
            fail($sformatf("codeword interval %0d cycles above %0d", longest, RATE_LIMIT));
        expect_idle_registers(0);
    end
endtask

// early convergence
task test_early;
    integer index;
    begin
        load(EARLY, "early");
        for (index = 0; index < u_sink.codewords_in(EARLY); index = index + 1)
            push(EARLY, index);
        drain(30000);
        check_intervals(0, u_sink.codewords_in(EARLY));
        expect_idle_registers(0);
    end
endtask

// results read out during the next initialization pass
task test_handover;
    integer count;
    integer index;
    integer first;
    integer limit;
    reg [15:0] status;
    reg [15:0] follower;
    begin
        load(HANDOVER, "handover");
        count = u_sink.codewords_in(HANDOVER);
        status = u_sink.status_of(HANDOVER, 0);
        if (count < 2 || status[4:0] !== 5'b0_1000)
            fail("handover case does not start with a codeword that ends unsatisfied at the limit");
        for (index = 0; index < count; index = index + 1)
            push(HANDOVER, index);
        drain(count * RATE_LIMIT + 3000);
        check_intervals(0, count);
        expect_idle_registers(0);

        // A codeword that converges in the last pass its limit allows, then
        // one that ends unsatisfied at the same limit, so that a wrong limit
        // changes it. The limit is taken from the expected pass count and
        // must differ from the reset value, or the write would prove nothing.
        load(HANDOVER_LIMIT, "handover_limit");
        status = u_sink.status_of(HANDOVER_LIMIT, 0);
        follower = u_sink.status_of(HANDOVER_LIMIT, 1);
        limit = status[3:0];
        if (u_sink.codewords_in(HANDOVER_LIMIT) != 2 || status[4] !== 1'b1 || limit == 0 || limit == 8
            || follower[4] !== 1'b0 || follower[3:0] != limit)
            fail("handover_limit case is not a converging codeword and an unsatisfied one at one limit other than 8");
        u_axi.align;
        write_register(CONTROL_ADDRESS, limit, 4'h1, OKAY);
        expect_register(CONTROL_ADDRESS, limit, OKAY);
        first = u_sink.codewords;
        push(HANDOVER_LIMIT, 0);
        push(HANDOVER_LIMIT, 1);
        drain(2 * RATE_LIMIT + 3000);
        check_intervals(first, 2);
        write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);
        expect_idle_registers(0);
    end
endtask

// iteration limits
task test_limits;
    integer index;
    integer first;
    integer accepted;
    integer beats;
    integer differences;
    begin
        load(LIMIT1, "limit1");
        load(LIMIT15, "limit15");
        load(EARLY, "early");

        // limit 1, written as 1 and as 0
        u_axi.align;
        write_register(CONTROL_ADDRESS, 32'd1, 4'hf, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd1, OKAY);
        first = u_sink.codewords;
        push(LIMIT1, 0);
        push(LIMIT1, 1);
        drain(6000);
        check_intervals(first, 2);
        u_axi.align;
        write_register(CONTROL_ADDRESS, 32'd0, 4'hf, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd1, OKAY);
        first = u_sink.codewords;
        push(LIMIT1, 2);
        push(LIMIT1, 3);
        drain(6000);
        check_intervals(first, 2);

        // limit 15
        u_axi.align;
        write_register(CONTROL_ADDRESS, 32'd15, 4'hf, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd15, OKAY);
        first = u_sink.codewords;
        for (index = 0; index < u_sink.codewords_in(LIMIT15); index = index + 1)
            push(LIMIT15, index);
        drain(40000);
        check_intervals(first, u_sink.codewords_in(LIMIT15));

        // Limit changed from 15 to 1 while the first codeword decodes. It
        // keeps 15. The next one is still arriving when the write completes
        // and starts its initialization pass only after those 15 passes, so
        // it takes 1, as does the one sent after the write response.
        load(LIMIT_CHANGE, "limit_change");
        differences = 0;
        for (index = 0; index < 256; index = index + 1)
            if (u_sink.expected[u_sink.base_of(LIMIT_CHANGE, 0) + index][31:0]
                !== u_sink.expected[u_sink.base_of(LIMIT_CHANGE, 1) + index][31:0])
                differences = differences + 1;
        if (differences == 0)
            fail("limit change case decodes the same at limits 1 and 15");
        accepted = u_source.accepted;
        beats = u_sink.beats;
        push(LIMIT15, 1);
        push(LIMIT_CHANGE, 0);
        u_axi.align;
        wait_status(32'h1, 32'h1, 400, "busy");
        write_register(CONTROL_ADDRESS, 32'd1, 4'h1, OKAY);
        if (u_source.accepted <= accepted + 256)
            fail("the codeword after the limit change was not yet being received");
        if (u_sink.beats != beats)
            fail("the codeword decoding at 15 had ended before the limit change");
        push(LIMIT1, 1);
        drain(20000);
        expect_idle_registers(0);
    end
endtask

// saturation and argmax ties
task test_saturation;
    integer index;
    begin
        load(SATURATION, "saturation");
        load(TIES, "ties");
        for (index = 0; index < u_sink.codewords_in(SATURATION); index = index + 1)
            push(SATURATION, index);
        for (index = 0; index < u_sink.codewords_in(TIES); index = index + 1)
            push(TIES, index);
        drain(40000);
        check_intervals(0, u_sink.codewords_in(SATURATION) + u_sink.codewords_in(TIES));
        expect_idle_registers(0);
    end
endtask

// random back-pressure and the long host stall
task test_backpressure;
    integer index;
    integer first;
    integer waited;
    reg [31:0] data;
    begin
        load(EARLY, "early");
        load(FRAMING, "framing");
        check_clean_derivation;

        u_source.gap_percent = 10 + random(50);
        for (index = 0; index < u_sink.codewords_in(EARLY); index = index + 1)
            push(EARLY, index);
        for (index = 0; index < u_sink.codewords_in(FRAMING); index = index + 1)
            push(FRAMING, index);
        waited = 0;
        while ((u_sink.outstanding(0) != 0 || u_source.pending(0) != 0) && waited < 30000) begin
            case (random(6))
                0: u_sink.ready_percent = 0;
                1: u_sink.ready_percent = 10;
                2: u_sink.ready_percent = 50;
                3: u_sink.ready_percent = 90;
                default: u_sink.ready_percent = 100;
            endcase
            if (random(4) == 0)
                u_source.gap_percent = random(90);
            ticks(50 + random(400));
            waited = waited + 1;
        end
        u_sink.ready_percent = 100;
        u_source.gap_percent = 0;
        drain(5000);

        // Three clean codewords, the host stalls a few beats into the first.
        make_clean(EARLY, 2, 0);
        make_clean(EARLY, 3, 1);
        make_clean(EARLY, 4, 2);
        first = u_sink.codewords;
        for (index = 0; index < 3; index = index + 1)
            push(CLEAN, index);
        waited = 0;
        while (!(u_sink.codewords == first && u_sink.beat >= 3) && waited < 5000) begin
            tick;
            waited = waited + 1;
        end
        u_sink.ready_low = 1'b1;
        ticks(300);
        u_axi.align;
        read_register(STATUS_ADDRESS, data);
        if (data[1] !== 1'b1)
            fail($sformatf("STATUS %h shows no waiting result during the host stall", data));
        ticks(300);
        u_sink.ready_low = 1'b0;
        drain(5000);
        expect_idle_registers(0);
    end
endtask

// sr_last framing errors and a core reset in mid-codeword
task test_framing;
    integer waited;
    begin
        load(FRAMING, "framing");

        push(FRAMING, 0);

        // sr_last on beat 100
        u_source.push_beats(FRAMING, 1, 0, 100, 100);
        push(FRAMING, 2);

        // no sr_last on beat 255, it comes 20 beats later
        u_source.push_beats(FRAMING, 3, 0, 255, -1);
        u_source.push_beats(FRAMING, 1, 0, 19, 19);
        push(FRAMING, 1);
        drain(20000);
        expect_idle_registers(2);

        // core reset with beat 100 on the port, then the rest of the codeword
        u_source.push_beats(FRAMING, 3, 0, 99, -1);
        drain(2000);
        u_source.hold = 1'b1;
        u_source.push_beats(FRAMING, 3, 100, 255, 255);
        tick;

        // Beat 100 is presented at the next drive point and the reset
        // follows it within the same cycle.
        u_source.hold = 1'b0;
        #(drive_delay / 2.0 + drive_delay * (0.2 + 0.05 * random(7)));
        if (sr_valid !== 1'b1 || sr_data !== u_source.beat_of(FRAMING, 3, 100))
            fail("beat 100 not on the port when the core reset came");
        core_reset_pulse;
        u_sink.flush;
        push(FRAMING, 0);
        push(FRAMING, 2);
        drain(20000);
        expect_idle_registers(1);
    end
endtask

// register map
task test_axi;
    integer offset;
    integer address;
    reg [31:0] data;
    reg [15:0] status;
    integer same_cycle;
    integer last;
    begin
        u_axi.align;

        // reset values
        expect_register(CONTROL_ADDRESS, 32'd8, OKAY);
        expect_register(STATUS_ADDRESS, 32'd0, OKAY);
        expect_register(COUNTS_ADDRESS, 32'd0, OKAY);
        expect_register(FRAMING_ADDRESS, 32'd0, OKAY);
        expect_register(ID_ADDRESS, ID_VALUE, OKAY);

        // address bits 1:0 are ignored
        expect_register(8'h13, ID_VALUE, OKAY);
        expect_register(8'h02, 32'd8, OKAY);

        // unmapped addresses
        for (address = 32'h14; address < 256; address = address * 2 + 4)
            expect_register(address[7:0], 32'd0, SLVERR);
        expect_register(8'hfc, 32'd0, SLVERR);
        write_register(8'h14, 32'hffff_ffff, 4'hf, SLVERR);
        write_register(8'hfc, 32'h0000_0003, 4'hf, SLVERR);
        expect_register(CONTROL_ADDRESS, 32'd8, OKAY);

        // read-only registers
        write_register(STATUS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
        write_register(COUNTS_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
        write_register(FRAMING_ADDRESS, 32'hffff_ffff, 4'hf, OKAY);
        write_register(ID_ADDRESS, 32'h0000_0000, 4'hf, OKAY);
        expect_register(STATUS_ADDRESS, 32'd0, OKAY);
        expect_register(COUNTS_ADDRESS, 32'd0, OKAY);
        expect_register(FRAMING_ADDRESS, 32'd0, OKAY);
        expect_register(ID_ADDRESS, ID_VALUE, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd8, OKAY);

        // CONTROL byte strobes, zero and unused bits
        write_register(CONTROL_ADDRESS, 32'hffff_ff05, 4'b0001, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd5, OKAY);
        write_register(CONTROL_ADDRESS, 32'h0000_000a, 4'b1110, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd5, OKAY);
        write_register(CONTROL_ADDRESS, 32'h0000_0000, 4'b0000, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd5, OKAY);
        write_register(CONTROL_ADDRESS, 32'hffff_ffff, 4'b1111, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd15, OKAY);
        write_register(CONTROL_ADDRESS, 32'hffff_ff00, 4'b1111, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd1, OKAY);
        write_register(CONTROL_ADDRESS, 32'h0000_00f2, 4'b0001, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd2, OKAY);
        write_register(8'h03, 32'h0000_000c, 4'b0001, OKAY);
        expect_register(CONTROL_ADDRESS, 32'd12, OKAY);

        // channel order: AW first, W first, both, with gaps of 1 to 3 cycles
        for (offset = 1; offset <= 3; offset = offset + 1) begin
            u_axi.access(1'b1, CONTROL_ADDRESS, offset, 4'h1, 0, offset, 0, 1'b0, 8'd0, 0, 0);
            if (u_axi.aborted || u_axi.bresp !== OKAY || u_axi.w_cycle < u_axi.aw_cycle)
                fail($sformatf("AW before W: response %b, aw at %0d, w at %0d",
                               u_axi.bresp, u_axi.aw_cycle, u_axi.w_cycle));
            expect_register(CONTROL_ADDRESS, offset, OKAY);
            u_axi.access(1'b1, CONTROL_ADDRESS, offset + 4, 4'h1, offset, 0, 0, 1'b0, 8'd0, 0, 0);
            if (u_axi.aborted || u_axi.bresp !== OKAY || u_axi.aw_cycle < u_axi.w_cycle)
                fail($sformatf("W before AW: response %b, aw at %0d, w at %0d",
                               u_axi.bresp, u_axi.aw_cycle, u_axi.w_cycle));
            expect_register(CONTROL_ADDRESS, offset + 4, OKAY);
        end
        u_axi.access(1'b1, CONTROL_ADDRESS, 32'd9, 4'h1, 0, 0, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== OKAY)
            fail("AW and W together");
        expect_register(CONTROL_ADDRESS, 32'd9, OKAY);

        // held address or data of other registers and of unmapped addresses
        u_axi.access(1'b1, 8'h14, 32'd3, 4'hf, 0, 2, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== SLVERR)
            fail($sformatf("unmapped write with AW first: response %b", u_axi.bresp));
        u_axi.access(1'b1, 8'h40, 32'd3, 4'hf, 2, 0, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== SLVERR)
            fail($sformatf("unmapped write with W first: response %b", u_axi.bresp));
        u_axi.access(1'b1, STATUS_ADDRESS, 32'd3, 4'hf, 0, 2, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== OKAY)
            fail($sformatf("STATUS write with AW first: response %b", u_axi.bresp));
        u_axi.access(1'b1, ID_ADDRESS, 32'd3, 4'hf, 2, 0, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== OKAY)
            fail($sformatf("ID write with W first: response %b", u_axi.bresp));
        u_axi.access(1'b1, CONTROL_ADDRESS, 32'd3, 4'he, 2, 0, 0, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== OKAY)
            fail($sformatf("CONTROL write without byte 0, W first: response %b", u_axi.bresp));
        expect_register(CONTROL_ADDRESS, 32'd9, OKAY);
        expect_register(STATUS_ADDRESS, 32'd0, OKAY);
        expect_register(ID_ADDRESS, ID_VALUE, OKAY);

        // response back-pressure
        u_axi.access(1'b1, CONTROL_ADDRESS, 32'd10, 4'h1, 0, 0, 5, 1'b0, 8'd0, 0, 0);
        if (u_axi.aborted || u_axi.bresp !== OKAY)
            fail("write with B held off");
        u_axi.access(1'b0, 8'd0, 32'd0, 4'h0, 0, 0, 0, 1'b1, CONTROL_ADDRESS, 0, 7);
        if (u_axi.aborted || u_axi.rresp !== OKAY || u_axi.rdata !== 32'd10)
            fail($sformatf("read with R held off: %h response %b", u_axi.rdata, u_axi.rresp));
        u_axi.access(1'b1, CONTROL_ADDRESS, 32'd11, 4'h1, 0, 0, 4, 1'b1, ID_ADDRESS, 0, 6);
        if (u_axi.aborted || u_axi.bresp !== OKAY || u_axi.rdata !== ID_VALUE)
            fail("write and read with both responses held off");
        expect_register(CONTROL_ADDRESS, 32'd11, OKAY);

        // A held read response belongs to the address taken at the AR
        // handshake, whatever the master drives on s_axi_araddr after it:
        // reads of ID with an unmapped address behind them, and unmapped reads
        // with CONTROL's address behind them, each held off 1 to 3 cycles
        for (offset = 1; offset <= 3; offset = offset + 1) begin
            u_axi.idle_read_address = 8'hfc;
            u_axi.access(1'b0, 8'd0, 32'd0, 4'h0, 0, 0, 0, 1'b1, ID_ADDRESS, 0, offset);
            if (u_axi.aborted || u_axi.rresp !== OKAY || u_axi.rdata !== ID_VALUE)
                fail($sformatf("read of ID held off %0d cycles with 0xfc behind it: %h response %b",
                               offset, u_axi.rdata, u_axi.rresp));
            u_axi.idle_read_address = CONTROL_ADDRESS;
            address = offset == 1 ? 32'h14 : offset == 2 ? 32'h80 : 32'hfc;
            u_axi.access(1'b0, 8'd0, 32'd0, 4'h0, 0, 0, 0, 1'b1, address[7:0], 0, offset);
            if (u_axi.aborted || u_axi.rresp !== SLVERR || u_axi.rdata !== 32'd0)
                fail($sformatf("read of %h held off %0d cycles with CONTROL behind it: %h response %b",
                               address[7:0], offset, u_axi.rdata, u_axi.rresp));
        end
        u_axi.idle_read_address = 8'd0;

        // Read and write of CONTROL together: a read whose address is taken
        // no later than the last handshake of the write returns the old value,
        // one taken a cycle or more later the new value.
        same_cycle = 0;
        for (offset = 0; offset < 5; offset = offset + 1) begin
            write_register(CONTROL_ADDRESS, 32'd3 + offset, 4'h1, OKAY);
            u_axi.access(1'b1, CONTROL_ADDRESS, 32'd13 - offset, 4'h1, 0, offset == 4 ? 1 : 0, 0,
                         1'b1, CONTROL_ADDRESS, offset, 0);
            last = u_axi.aw_cycle > u_axi.w_cycle ? u_axi.aw_cycle : u_axi.w_cycle;
            if (u_axi.ar_cycle == last)
                same_cycle = same_cycle + 1;
            if (u_axi.aborted || u_axi.bresp !== OKAY || u_axi.rresp !== OKAY)
                fail("read and write together");
            else if (u_axi.rdata !== (u_axi.ar_cycle <= last ? 32'd3 + offset : 32'd13 - offset))
                fail($sformatf("read of CONTROL taken at %0d with a write finished at %0d returned %h",
                               u_axi.ar_cycle, last, u_axi.rdata));
            expect_register(CONTROL_ADDRESS, 32'd13 - offset, OKAY);
        end
        if (same_cycle == 0)
            fail("a read and a write of CONTROL were never taken in the same cycle");

        // STATUS and COUNTS around codewords
        load(EARLY, "early");
        load(LIMIT1, "limit1");
        write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);
        u_sink.ready_low = 1'b1;
        push(EARLY, 3);
        wait_status(32'h1, 32'h1, 600, "busy");
        wait_status(32'h3, 32'h2, 1500, "a waiting result when idle");
        expect_register(COUNTS_ADDRESS, 32'h0000_0001, OKAY);
        status = u_sink.status_of(EARLY, 3);
        expect_register(STATUS_ADDRESS, {16'd0, status[13:0], 2'b10}, OKAY);
        u_sink.ready_low = 1'b0;
        drain(2000);
        expect_idle_registers(0);

        write_register(CONTROL_ADDRESS, 32'd1, 4'h1, OKAY);
        push(LIMIT1, 0);
        push(LIMIT1, 2);
        drain(6000);
        expect_idle_registers(0);
        write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);
    end
endtask

// resets in mid-traffic
task test_resets;
    integer index;
    integer waited;
    integer accepted;
    integer delay;
    reg [31:0] data;
    begin
        load(EARLY, "early");
        load(LIMIT1, "limit1");

        // core reset alone with a beat waiting on each stream
        u_sink.ready_low = 1'b1;
        push(EARLY, 0);
        push(EARLY, 1);
        push(EARLY, 2);
        waited = 0;
        while (!(dec_valid === 1'b1 && sr_valid === 1'b1 && u_source.accepted > 300) && waited < 5000) begin
            tick;
            waited = waited + 1;
        end
        if (waited >= 5000)
            fail("no beat waiting on both streams before the core reset");
        ticks(random(100));
        at_phase(reset_phase(0));
        core_reset_pulse;
        accepted = u_source.accepted;
        core_restart;
        push(EARLY, 3);
        u_sink.ready_low = 1'b0;
        check_first_beat(accepted, "core reset");
        drain(5000);
        expect_idle_registers(0);
        expect_register(CONTROL_ADDRESS, 32'd8, OKAY);

        // AXI reset alone with both responses pending, while a codeword
        // decodes at limit 1 and must keep it
        write_register(CONTROL_ADDRESS, 32'd1, 4'h1, OKAY);
        push(LIMIT1, 0);
        wait_status(32'h1, 32'h1, 600, "busy");
        delay = random(8);
        repeat (delay)
            u_axi.align;
        fork
            u_axi.access(1'b1, CONTROL_ADDRESS, 32'd3, 4'h1, 0, 0, 1000, 1'b1, STATUS_ADDRESS, 0, 1000);
            begin
                repeat (6)
                    @(posedge axi_clk);
                #(reset_phase(0));
                if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
                    fail("B and R responses not both pending when the AXI reset came");
                axi_reset_pulse;
            end
        join
        u_axi.access(1'b0, 8'd0, 32'd0, 4'h0, 0, 0, 0, 1'b1, CONTROL_ADDRESS, 0, 0);
        check_first_access("AXI reset");
        if (u_axi.rdata !== 32'd8)
            fail($sformatf("CONTROL %h after the AXI reset, expected 8", u_axi.rdata));
        write_register(CONTROL_ADDRESS, 32'd9, 4'h1, OKAY);
        push(EARLY, 3);
        drain(8000);
        expect_idle_registers(0);

        // both resets together in mid-traffic
        u_source.gap_percent = 30;
        u_sink.ready_percent = 50;
        push(EARLY, 1);
        push(EARLY, 2);
        waited = 0;
        while (u_source.accepted < accepted + 256 * 2 + 300 + random(200) && waited < 5000) begin
            tick;
            waited = waited + 1;
        end
        u_axi.align;
        fork
            u_axi.access(1'b0, 8'd0, 32'd0, 4'h0, 0, 0, 0, 1'b1, FRAMING_ADDRESS, 0, 1000);
            begin
                repeat (4)
                    @(posedge axi_clk);
                #(reset_phase(0));
                fork
                    axi_reset_pulse;
                    begin
                        core_reset_pulse;
                        accepted = u_source.accepted;
                        core_restart;
                        u_source.gap_percent = 0;
                        u_sink.ready_percent = 100;
                        push(EARLY, 4);
                    end
                join
            end
        join
        u_axi.access(1'b1, CONTROL_ADDRESS, 32'd9, 4'h1, 0, 0, 0, 1'b0, 8'd0, 0, 0);
        check_first_access("both resets");
        expect_register(CONTROL_ADDRESS, 32'd9, OKAY);
        drain(8000);
        expect_idle_registers(0);

        // AXI reset with AR, AW and W presented from e1 on. The slave raises a
        // ready only a cycle after it sees a valid, so nothing may be taken
        // before the port reopens, and all three are taken at f5.
        u_axi.align;
        at_phase(reset_phase(0));
        fork
            axi_reset_pulse;
            begin
                repeat (2)
                    @(posedge axi_clk);
                #(u_axi.drive_delay);
                u_axi.ride_reset = 1'b1;
                u_axi.access(1'b1, CONTROL_ADDRESS, 32'd5, 4'h1, 0, 0, 0, 1'b1, ID_ADDRESS, 0, 0);
                u_axi.ride_reset = 1'b0;
            end
        join
        if (u_axi.aborted || u_axi.bresp !== OKAY || u_axi.rresp !== OKAY || u_axi.rdata !== ID_VALUE
            || u_axi.aw_cycle != 7 || u_axi.w_cycle != 7 || u_axi.ar_cycle != 7)
            fail($sformatf("access held through an AXI reset: aw f%0d w f%0d ar f%0d, ID %h, responses %b %b",
                           u_axi.aw_cycle - 2, u_axi.w_cycle - 2, u_axi.ar_cycle - 2,
                           u_axi.rdata, u_axi.bresp, u_axi.rresp));
        expect_register(CONTROL_ADDRESS, 32'd5, OKAY);
        write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);

        // A reset in each cycle of a CONTROL write and the limit crossing
        // to the core. After an AXI reset the core must use 8, after a core
        // reset the written value.
        for (delay = 0; delay < 8; delay = delay + 1) begin
            write_register(CONTROL_ADDRESS, 32'd1, 4'h1, OKAY);
            u_axi.align;
            fork
                u_axi.write(CONTROL_ADDRESS, 32'd2, 4'h1);
                begin
                    #(delay * period + reset_phase(0));
                    axi_reset_pulse;
                end
            join
            u_axi.read(CONTROL_ADDRESS);
            check_first_access("AXI reset during a write");
            if (u_axi.rdata !== 32'd8)
                fail($sformatf("CONTROL %h after an AXI reset %0d cycles into a write", u_axi.rdata, delay));
            push(EARLY, 3);
            drain(5000);

            write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);
            u_axi.align;
            fork
                u_axi.write(CONTROL_ADDRESS, 32'd1, 4'h1);
                begin
                    #(delay * period + reset_phase(0));
                    core_reset_pulse;
                    core_restart;
                end
            join
            if (u_axi.aborted || u_axi.bresp !== OKAY)
                fail($sformatf("write dropped by a core reset %0d cycles into it", delay));
            ticks(4);
            expect_register(CONTROL_ADDRESS, 32'd1, OKAY);
            push(LIMIT1, delay % 4);
            drain(5000);
            expect_idle_registers(0);
        end
        write_register(CONTROL_ADDRESS, 32'd8, 4'h1, OKAY);
    end
endtask

// run
string test_name;

initial begin
    errors = 0;
    reported = 0;
    accesses = 0;
    core_resets = 0;
    axi_resets = 0;
    checking = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (!$value$plusargs("test=%s", test_name))
        test_name = "";

    // power-up reset, both domains for four AXI cycles
    #(0.1);
    repeat (4)
        @(posedge axi_clk);
    #(reset_phase(0));
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    ticks(12);
    start_checks;
    u_source.steady = test_name != "framing" && test_name != "resets";

    if (test_name == "workload")
        test_workload;
    else if (test_name == "early")
        test_early;
    else if (test_name == "handover")
        test_handover;
    else if (test_name == "limits")
        test_limits;
    else if (test_name == "saturation")
        test_saturation;
    else if (test_name == "backpressure")
        test_backpressure;
    else if (test_name == "framing")
        test_framing;
    else if (test_name == "axi")
        test_axi;
    else if (test_name == "resets")
        test_resets;
    else
        fail({"unknown test '", test_name, "'"});

    // stray beats would show here
    ticks(600);
    finish_run;
end

task finish_run;
    integer total;
    begin
        if (u_sink.outstanding(0) != 0)
            fail($sformatf("%0d expected codewords never came out", u_sink.outstanding(0)));
        total = errors + u_source.errors + u_sink.errors + u_axi.errors + u_core_gate.errors + u_axi_gate.errors;
        $display("test %0s seed %0d: codewords expected %0d received %0d lost in resets %0d, beats in %0d out %0d",
                 test_name, seed, u_sink.queue_tail, u_sink.codewords, u_sink.lost,
                 u_source.accepted, u_sink.beats);
        $display("register accesses %0d, core resets %0d, AXI resets %0d, cycles %0d",
                 accesses, u_core_gate.resets, u_axi_gate.resets, cycle);
        $display("errors: bench %0d, soft-read stream %0d, decoded stream %0d, AXI %0d, core gate %0d, AXI gate %0d",
                 errors, u_source.errors, u_sink.errors, u_axi.errors, u_core_gate.errors, u_axi_gate.errors);
        if (total == 0 && u_sink.codewords + u_sink.lost == u_sink.queue_tail)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", total);
        $finish;
    end
endtask

endmodule
