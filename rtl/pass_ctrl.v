// Pass sequencing. A codeword starts with an initialization pass when a soft
// codeword is buffered and its vector set is free, followed by update passes
// until every syndrome is zero or the iteration limit is reached. Each pass
// launches positions 0 to 511 (two for every word address), waits until the
// last lane result has reached the check store and its syndromes have been
// tested, then swaps banks and sets.
// The result goes to the egress with its status, and the counters and last
// status are kept here for the AXI registers.
module pass_ctrl (
    input          clk,
    input  [3:0]   reset,
    input          cw_ready,
    input  [1:0]   set_busy,
    input  [3:0]   iteration_limit,
    input          syndrome_zero,
    input  [8:0]   unsatisfied,
    output         launch_valid,
    output [8:0]   launch_address,
    output [35:0]  launch_address_copy,
    output         launch_init,
    output         launch_bank,
    output         launch_read_set,
    output         launch_write_set,
    output         result_valid,
    output         result_set,
    output [13:0]  result_status,
    output         stat_busy,
    output [3:0]   stat_passes,
    output         stat_satisfied,
    output [8:0]   stat_unsatisfied,
    output [15:0]  count_finished,
    output [15:0]  count_failed
);

localparam [1:0] IDLE = 2'd0;
localparam [1:0] LAUNCH = 2'd1;
localparam [1:0] DRAIN = 2'd2;
localparam [1:0] HOLD = 2'd3;

// Update latency, from the first of the two reads of a word to the write of
// the updated word. The second half of the word is read a cycle later, so it
// reaches the macro write and the check-store read-modify-write one cycle
// sooner after its own read.
localparam integer UPDATE_LATENCY = 5;

// The syndrome test of a pass is valid nine cycles after the state leaves
// LAUNCH: four cycles to the read edge of the last symbol (a second half),
// UPDATE_LATENCY - 1 to its read-modify-write, and two count stages, less the
// cycle of the last launch.
localparam integer DECISION = 4 + UPDATE_LATENCY - 1 + 2 - 1;
localparam [3:0] DECISION_COUNT = DECISION[3:0];

// Kept as written, so that the netlist's registers match the RTL's by name
(* fsm_encoding = "none" *)
reg  [1:0] state;
reg        launch_valid_q;
reg  [8:0] address;
reg        init;
reg        bank;
reg        read_set;
reg        write_set;
reg  [3:0] passes;
reg  [3:0] limit;
reg  [3:0] drain;
reg        finishing;
reg        busy;

// end-of-pass decision
wire [3:0] passes_done = init ? passes : passes + 4'd1;
wire       decide = (state == DRAIN) & (drain == DECISION_COUNT);
wire       codeword_done = syndrome_zero | (passes_done == limit);
wire       next_init_set = ~write_set;
wire       start_init = cw_ready & ~set_busy[next_init_set];
wire       last_address = launch_valid_q & (address == 9'd511);

reg  [1:0] state_next;

always @(*) begin
    state_next = state;
    case (state)
        IDLE:
            if (start_init)
                state_next = LAUNCH;
        LAUNCH:
            if (last_address)
                state_next = DRAIN;
        DRAIN:
            if (decide & codeword_done)
                state_next = start_init ? LAUNCH : IDLE;
            else if (decide)
                state_next = set_busy[read_set] ? HOLD : LAUNCH;
        HOLD:
            if (~set_busy[write_set])
                state_next = LAUNCH;
    endcase
end

// A new pass starts from IDLE or DRAIN with an initialization pass, or from
// DRAIN or HOLD with an update pass. After an update decision the next write
// set is the current read set, hence set_busy[read_set] above.
wire begin_init = ((state == IDLE) | (decide & codeword_done)) & start_init;
wire begin_update = (decide & ~codeword_done & ~set_busy[read_set]) | ((state == HOLD) & ~set_busy[write_set]);

always @(posedge clk) begin
    if (reset[0]) begin
        state <= IDLE;
        launch_valid_q <= 1'b0;
        bank <= 1'b0;
        write_set <= 1'b1;
        busy <= 1'b0;
    end
    else begin
        state <= state_next;
        launch_valid_q <= state_next == LAUNCH;
        if (decide)
            bank <= ~bank;
        if (begin_init)
            write_set <= next_init_set;
        else if (decide & ~codeword_done)
            write_set <= read_set;
        busy <= state_next != IDLE;
    end
end

// Each row takes its own position copy for its window selects and group start.
wire [8:0] address_next = (begin_init | begin_update) ? 9'd0 : launch_valid_q ? address + 9'd1 : address;

always @(posedge clk) begin
    address <= address_next;
end

genvar copy;

generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : gen_address_copy
        copy_register #(.WIDTH(9)) u_copy_address (
            .clk (clk),
            .d   (address_next),
            .q   (launch_address_copy[9 * copy + 8:9 * copy])
        );
    end
endgenerate

always @(posedge clk) begin
    if (begin_init) begin
        init <= 1'b1;
        read_set <= write_set;
        passes <= 4'd0;
        limit <= iteration_limit;
    end
    else if (decide & ~codeword_done) begin
        init <= 1'b0;
        read_set <= write_set;
        passes <= passes_done;
    end
end

always @(posedge clk) begin
    if (state != DRAIN)
        drain <= 4'd0;
    else
        drain <= drain + 4'd1;
end

// result and status
// The total count lags the zero test by one cycle, so the result is built in
// the cycle after the decision.
reg        result_valid_q;
reg        result_set_q;
reg [3:0]  final_passes;
reg        final_satisfied;
reg [13:0] status_q;
reg [15:0] finished_q;
reg [15:0] failed_q;

always @(posedge clk) begin
    if (decide & codeword_done) begin
        result_set_q <= write_set;
        final_passes <= passes_done;
        final_satisfied <= syndrome_zero;
    end
end

always @(posedge clk) begin
    if (reset[0]) begin
        finishing <= 1'b0;
        result_valid_q <= 1'b0;
    end
    else begin
        finishing <= decide & codeword_done;
        result_valid_q <= finishing;
    end
end

// one copy of finishing for each half of the status and for each counter
wire [3:0]  finish_copy;
wire [13:0] status_next = {unsatisfied, final_satisfied, final_passes};

generate
    for (copy = 0; copy < 4; copy = copy + 1) begin : gen_finish_copy
        copy_register u_copy_finishing (
            .clk (clk),
            .d   (~reset[0] & decide & codeword_done),
            .q   (finish_copy[copy])
        );
    end
endgenerate

always @(posedge clk) begin
    if (reset[1])
        status_q[6:0] <= 7'd0;
    else if (finish_copy[0])
        status_q[6:0] <= status_next[6:0];
end

always @(posedge clk) begin
    if (reset[1])
        status_q[13:7] <= 7'd0;
    else if (finish_copy[1])
        status_q[13:7] <= status_next[13:7];
end

always @(posedge clk) begin
    if (reset[2])
        finished_q <= 16'd0;
    else if (finish_copy[2])
        finished_q <= finished_q + 16'd1;
end

always @(posedge clk) begin
    if (reset[3])
        failed_q <= 16'd0;
    else if (finish_copy[3] & ~final_satisfied)
        failed_q <= failed_q + 16'd1;
end

assign launch_valid = launch_valid_q;
assign launch_address = address;
assign launch_init = init;
assign launch_bank = bank;
assign launch_read_set = read_set;
assign launch_write_set = write_set;
assign result_valid = result_valid_q;
assign result_set = result_set_q;
assign result_status = status_q;
assign stat_busy = busy;
assign stat_passes = status_q[3:0];
assign stat_satisfied = status_q[4];
assign stat_unsatisfied = status_q[13:5];
assign count_finished = finished_q;
assign count_failed = failed_q;

endmodule
