// Two-flop reset synchronizer, output high while in reset
module reset_sync (
    input  clk,
    input  reset_n_async,
    output reset_sync_out
);

// Plain flops without asynchronous clear, so the assertion is synchronized as
// well and every handshake output behind this changes only on the clock.
reg reset_stage1;
reg reset_stage2;

always @(posedge clk) begin
    reset_stage1 <= ~reset_n_async;
    reset_stage2 <= reset_stage1;
end

assign reset_sync_out = reset_stage2;

endmodule
