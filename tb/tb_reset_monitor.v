// Port gate timing of one reset domain
`timescale 1ns/1ps
module tb_reset_monitor #(
    parameter WIDTH = 2,
    parameter [8*16-1:0] NAME = "domain"
) (
    input             clk,
    input             reset_n,
    input [WIDTH-1:0] handshake,
    input             checking
);

// Edges are counted as they sample the raw reset. The gate must be closed
// (every handshake output low) from edge e2 on, so the values sampled at e3
// and later are checked, and it must stay closed up to f4 inclusive.
integer low_edges;
integer high_edges;
integer errors;
integer resets;
reg     window;

initial begin
    low_edges = 0;
    high_edges = 0;
    errors = 0;
    resets = 0;
    window = 1'b0;
end

always @(posedge clk) begin
    if (reset_n === 1'b0) begin
        if (low_edges >= 3 && handshake !== {WIDTH{1'b0}}) begin
            errors = errors + 1;
            $display("ERROR %0s handshake outputs %b at edge e%0d of a reset (%0t)",
                     NAME, handshake, low_edges, $realtime);
        end
        if (low_edges == 0)
            resets = resets + 1;
        low_edges = low_edges + 1;
        high_edges = 0;
        window = 1'b1;
    end else begin
        if (window) begin
            if (handshake !== {WIDTH{1'b0}}) begin
                errors = errors + 1;
                $display("ERROR %0s handshake outputs %b at edge f%0d after a reset (%0t)",
                         NAME, handshake, high_edges, $realtime);
            end
            high_edges = high_edges + 1;
            if (high_edges > 4)
                window = 1'b0;
        end else if (checking && ^handshake === 1'bx) begin
            errors = errors + 1;
            $display("ERROR %0s handshake outputs unknown (%b) at %0t", NAME, handshake, $realtime);
        end
        low_edges = 0;
    end
end

endmodule
