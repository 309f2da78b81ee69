// Soft-read stream source of the decoder testbench
`timescale 1ns/1ps
module tb_stream_source #(
    parameter SLOT_BEATS = 8192,
    parameter SLOTS = 8,
    parameter QUEUE = 16384
) (
    input             clk,
    input             sr_ready,
    output reg        sr_valid,
    output reg [95:0] sr_data,
    output reg        sr_last
);

reg [95:0] soft_reads [0:SLOTS*SLOT_BEATS-1];
reg [95:0] queue_data [0:QUEUE-1];
reg        queue_last [0:QUEUE-1];
integer    queue_beat [0:QUEUE-1];

integer queue_head;
integer queue_tail;
integer accepted;
integer gap_percent;
integer restart_pending;
integer restart_head;
real    drive_delay;
reg     hold;
reg     steady;
integer errors;
reg [31:0] random_state;
real    period;
integer seed;

// soft_reads-read vectors
task load(input integer slot, input string name);
    $readmemh({"tests/cases/", name, "/soft.hex"}, soft_reads, slot * SLOT_BEATS,
              (slot + 1) * SLOT_BEATS - 1);
endtask

function [95:0] beat_of(input integer slot, input integer codeword, input integer beat);
    beat_of = soft_reads[slot * SLOT_BEATS + codeword * 256 + beat];
endfunction

// beat queue
task push_beat(input [95:0] data, input last, input integer beat);
    begin
        if (queue_tail >= QUEUE) begin
            $display("ERROR source queue full");
            $finish;
        end
        queue_data[queue_tail] = data;
        queue_last[queue_tail] = last;
        queue_beat[queue_tail] = beat;
        queue_tail = queue_tail + 1;
    end
endtask

// Beats first..final_beat of one codeword, with sr_last on beat last_beat (-1 for none).
task push_beats(input integer slot, input integer codeword, input integer first,
                input integer final_beat, input integer last_beat);
    integer beat;
    begin
        for (beat = first; beat <= final_beat; beat = beat + 1)
            push_beat(beat_of(slot, codeword, beat), beat == last_beat, beat);
    end
endtask

task push_codeword(input integer slot, input integer codeword);
    push_beats(slot, codeword, 0, 255, 255);
endtask

function integer pending;
    input dummy;
    pending = queue_tail - queue_head;
endfunction

// The beat on the port is given up at the next drive point together with the
// rest of the queue, as an upstream reset would do. Beats pushed after this
// call are sent from then on.
task restart;
    begin
        restart_pending = 1;
        restart_head = queue_tail;
    end
endtask

function [31:0] next_random;
    input dummy;
    begin
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        next_random = random_state;
    end
endfunction

initial begin
    if (!$value$plusargs("period_ns=%f", period))
        period = 0.943;
    drive_delay = period / 4.0;
    if (!$value$plusargs("seed=%d", seed))
        seed = 1;
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    sr_valid = 1'b0;
    sr_data = 96'd0;
    sr_last = 1'b0;
    queue_head = 0;
    queue_tail = 0;
    accepted = 0;
    gap_percent = 0;
    restart_pending = 0;
    restart_head = 0;
    hold = 1'b0;
    steady = 1'b0;
    errors = 0;
end

// driver
reg taken;

initial begin
    forever begin
        @(posedge clk);
        taken = sr_valid === 1'b1 && sr_ready === 1'b1;

        // Once a codeword has started, its buffer is free, so only beat 0 and
        // beat 255 may wait for sr_ready.
        if (steady && sr_valid && sr_ready !== 1'b1 && queue_beat[queue_head] > 0 && queue_beat[queue_head] < 255) begin
            errors = errors + 1;
            if (errors <= 8)
                $display("ERROR sr_ready low in the middle of a codeword, beat %0d waiting (%0t)",
                         queue_beat[queue_head], $realtime);
        end
        if (taken) begin
            queue_head = queue_head + 1;
            accepted = accepted + 1;
        end
        #(drive_delay);

        if (restart_pending != 0) begin
            restart_pending = 0;
            queue_head = restart_head;
            sr_valid = 1'b0;
        end

        // a presented beat stays until it is taken
        if (!(sr_valid && !taken)) begin
            if (queue_head < queue_tail && !hold && next_random(0) % 100 >= gap_percent) begin
                sr_valid = 1'b1;
                sr_data = queue_data[queue_head];
                sr_last = queue_last[queue_head];
            end else begin
                sr_valid = 1'b0;
                sr_data = 96'd0;
                sr_last = 1'b0;
            end
        end

        if (queue_head == queue_tail && !sr_valid && restart_pending == 0) begin
            queue_head = 0;
            queue_tail = 0;
        end
    end
end

endmodule
