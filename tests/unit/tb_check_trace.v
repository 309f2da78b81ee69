// Check-store state and vector words pass by pass against the model's trace of the passes case
`timescale 1ns/1ps
module tb_check_trace;

localparam BLOCKS = 14;
localparam PASS_TIMEOUT = 1200;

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

tb_stream_source #(.SLOT_BEATS(512), .SLOTS(1), .QUEUE(1024)) u_source (
    .clk      (clk),
    .sr_ready (sr_ready),
    .sr_valid (sr_valid),
    .sr_data  (sr_data),
    .sr_last  (sr_last)
);

tb_stream_sink #(.SLOT_BEATS(512), .SLOTS(1), .QUEUE(4)) u_sink (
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

// both banks of every check, check 64r+j in bits 7j+6:7j of row r
wire [447:0] bank0 [0:3];
wire [447:0] bank1 [0:3];

genvar row;
genvar group;

generate
    for (row = 0; row < 4; row = row + 1) begin : gen_row
        for (group = 0; group < 8; group = group + 1) begin : gen_group
            assign bank0[row][56 * group +: 56] = dut.u_check_store.gen_row[row].u_check_row.gen_group[group].bank0_group;
            assign bank1[row][56 * group +: 56] = dut.u_check_store.gen_row[row].u_check_row.gen_group[group].bank1_group;
        end
    end
endgenerate

// model trace, one block of 256 checks and 1024 vector words per pass
reg [3:0]   syndrome [0:BLOCKS*256-1];
reg [2:0]   weight [0:BLOCKS*256-1];
reg [199:0] vectors [0:BLOCKS*1024-1];

function integer differences(input integer bank, input integer block);
    integer check;
    reg [6:0] state;
    begin
        differences = 0;
        for (check = 0; check < 256; check = check + 1) begin
            state = bank == 0 ? bank0[check / 64][7 * (check % 64) +: 7] : bank1[check / 64][7 * (check % 64) +: 7];
            if (state !== {weight[256 * block + check], syndrome[256 * block + check]})
                differences = differences + 1;
        end
    end
endfunction

task show(input integer bank, input integer block);
    integer check;
    integer shown;
    reg [6:0] state;
    begin
        shown = 0;
        for (check = 0; check < 256 && shown < 8; check = check + 1) begin
            state = bank == 0 ? bank0[check / 64][7 * (check % 64) +: 7] : bank1[check / 64][7 * (check % 64) +: 7];
            if (state !== {weight[256 * block + check], syndrome[256 * block + check]}) begin
                $display("  check %0d: bank %0d holds S %h W %0d, model S %h W %0d", check, bank,
                         state[3:0], state[6:4], syndrome[256 * block + check], weight[256 * block + check]);
                shown = shown + 1;
            end
        end
    end
endtask

// Word a of macro s of pair m. Bits 255:200 must read as zero.
function [255:0] vector_word(input integer set, input integer pair, input integer address);
    begin
        case (2 * pair + set)
            0: vector_word = dut.gen_pair[0].u_vec_pair.u_ram0.u_macro.memory[address];
            1: vector_word = dut.gen_pair[0].u_vec_pair.u_ram1.u_macro.memory[address];
            2: vector_word = dut.gen_pair[1].u_vec_pair.u_ram0.u_macro.memory[address];
            3: vector_word = dut.gen_pair[1].u_vec_pair.u_ram1.u_macro.memory[address];
            4: vector_word = dut.gen_pair[2].u_vec_pair.u_ram0.u_macro.memory[address];
            5: vector_word = dut.gen_pair[2].u_vec_pair.u_ram1.u_macro.memory[address];
            6: vector_word = dut.gen_pair[3].u_vec_pair.u_ram0.u_macro.memory[address];
            default: vector_word = dut.gen_pair[3].u_vec_pair.u_ram1.u_macro.memory[address];
        endcase
    end
endfunction

function integer word_differences(input integer set, input integer block);
    integer pair;
    integer address;
    reg [255:0] word;
    begin
        word_differences = 0;
        for (pair = 0; pair < 4; pair = pair + 1)
            for (address = 0; address < 256; address = address + 1) begin
                word = vector_word(set, pair, address);
                if (word !== {56'd0, vectors[1024 * block + 256 * pair + address]})
                    word_differences = word_differences + 1;
            end
    end
endfunction

task show_words(input integer set, input integer block);
    integer pair;
    integer address;
    integer shown;
    reg [255:0] word;
    begin
        shown = 0;
        for (pair = 0; pair < 4; pair = pair + 1)
            for (address = 0; address < 256; address = address + 1) begin
                word = vector_word(set, pair, address);
                if (word !== {56'd0, vectors[1024 * block + 256 * pair + address]} && shown < 4) begin
                    $display("  pair %0d macro %0d address %0d: %h", pair, set, address, word);
                    $display("  model                      %h", {56'd0, vectors[1024 * block + 256 * pair + address]});
                    shown = shown + 1;
                end
            end
    end
endtask

integer block;
integer waited;
integer words;
integer best_set;
integer best_bank;
integer best;
integer count;
integer failures;

initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    failures = 0;
    $readmemh("tests/cases/passes/trace_syn.hex", syndrome);
    $readmemh("tests/cases/passes/trace_wt.hex", weight);
    $readmemh("tests/cases/passes/trace_mem.hex", vectors);
    u_source.load(0, "passes");
    u_sink.load(0, "passes");
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    u_sink.checking = 1'b1;
    u_source.push_codeword(0, 0);
    u_source.push_codeword(0, 1);
    u_sink.expect_codeword(0, 0);
    u_sink.expect_codeword(0, 1);

    // Each block must show up in one bank within a pass time of the last.
    for (block = 0; block < BLOCKS; block = block + 1) begin
        waited = 0;
        best = 257;
        while (best != 0 && waited < PASS_TIMEOUT + (block == 0 || block == 5 ? 600 : 0)) begin
            @(posedge clk);
            #0.1;
            waited = waited + 1;
            best = differences(0, block);
            best_bank = 0;
            count = differences(1, block);
            if (count < best) begin
                best = count;
                best_bank = 1;
            end
        end
        // The last vector write of a pass falls on the edge of its last
        // check-store update, so the written set is complete here.
        if (best == 0) begin
            words = word_differences(0, block);
            best_set = 0;
            count = word_differences(1, block);
            if (count < words) begin
                words = count;
                best_set = 1;
            end
        end
        if (best == 0 && words == 0) begin
            $display("pass block %0d matched in bank %0d and vector set %0d after %0d cycles", block, best_bank, best_set, waited);
        end else if (best == 0) begin
            $display("ERROR pass block %0d (codeword %0d pass %0d): %0d vector words differ at best",
                     block, block < 5 ? 0 : 1, block < 5 ? block : block - 5, words);
            show_words(best_set, block);
            failures = failures + 1;
            block = BLOCKS;
        end else begin
            $display("ERROR pass block %0d (codeword %0d pass %0d) never matched, %0d checks differ at best",
                     block, block < 5 ? 0 : 1, block < 5 ? block : block - 5, best);
            show(best_bank, block);
            failures = failures + 1;
            block = BLOCKS;
        end
    end

    waited = 0;
    while (u_sink.outstanding(0) != 0 && waited < 3000) begin
        @(posedge clk);
        waited = waited + 1;
    end
    if (u_sink.errors != 0 || u_sink.outstanding(0) != 0)
        failures = failures + 1;
    if (failures == 0)
        $display("PASS check-store trace, %0d pass blocks", BLOCKS);
    else
        $fatal(1, "FAIL check-store trace");
    $finish;
end

endmodule
