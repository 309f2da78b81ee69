// Simulation model of the fakeram7_256x256 macro with replacing writes and an access monitor
module fakeram7_256x256 (
    output reg [255:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);

reg [255:0] memory [0:255];
integer index;

// array starts unknown
initial begin
    for (index = 0; index < 256; index = index + 1)
        memory[index] = {256{1'bx}};
end

// Read data lasts one cycle, and a write or an idle cycle makes it unknown,
// because the logic around the macro must never rely on a held output.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
        rd_out <= memory[addr_in];
    else
        rd_out <= {256{1'bx}};
end

// A write with an unknown control or address may hit any word.
always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
        memory[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
            memory[index] <= {256{1'bx}};
end

// Access monitor
// A pass writes addresses 0 to 255 in order, one every WRITE_SPACING
// cycles, and the macro stays idle between two writes of the pass. Reads
// start at address 0 and come either as an update pass, every address
// READ_REPEAT times on consecutive cycles, or as the egress, every address
// once in order with idle cycles allowed for a stalled sink.
localparam READ_REPEAT = 2;
localparam WRITE_SPACING = 2;
localparam ARM_CYCLES = 16;

localparam NO_READS = 0;
localparam FIRST_READ = 1;
localparam PASS_READS = 2;
localparam EGRESS_READS = 3;

reg     armed;
integer known_cycles;
reg     writing;
integer write_address;
integer write_age;
integer read_state;
integer read_address;
integer read_count;
integer read_age;
integer violations;

initial begin
    armed = 1'b0;
    known_cycles = 0;
    writing = 1'b0;
    write_address = 0;
    write_age = 0;
    read_state = NO_READS;
    read_address = 0;
    read_count = 0;
    read_age = 0;
    violations = 0;
end

wire access_idle = ce_in === 1'b0;
wire access_read = ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx;
wire access_write = ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx;

task violation(input string what);
    begin
        violations = violations + 1;
        if (violations <= 4)
            $error("vector macro access: %0s, address %0d", what, addr_in);
    end
endtask

// Pins are judged from ARM_CYCLES cycles after they were last unknown,
// because a gate-level run starts from random registers and the macro can
// see any access before the reset has acted.
always @(posedge clk) begin
    if (!access_idle && !access_read && !access_write) begin
        armed = 1'b0;
        known_cycles = 0;
    end else if (!armed) begin
        known_cycles = known_cycles + 1;
        if (known_cycles >= ARM_CYCLES) begin
            armed = 1'b1;
            writing = 1'b0;
            read_state = NO_READS;
        end
    end else begin
        write_age = write_age + 1;
        read_age = read_age + 1;

        // writes of a pass
        if (writing && write_age < WRITE_SPACING && !access_idle) begin
            violation(access_read ? "read between two writes of a pass" : "write early in a pass");
        end else if (writing && write_age == WRITE_SPACING && !access_write) begin
            if (access_read)
                violation("read in place of the next write of a pass");
            writing = 1'b0;
        end
        if (access_write) begin
            if (writing ? addr_in != write_address + 1 : addr_in != 0)
                violation("write out of order");
            if (read_state == PASS_READS)
                violation("write in the middle of a read pass");
            writing = addr_in != 255;
            write_address = addr_in;
            write_age = 0;
            read_state = NO_READS;
        end

        // A core reset can cut a read pass short, so an idle cycle ends it.
        if (read_state == PASS_READS && access_idle)
            read_state = NO_READS;

        // reads
        if (access_read) begin
            if (read_state == PASS_READS && read_count < READ_REPEAT) begin
                if (addr_in != read_address)
                    violation("address read fewer times than its pass needs");
                read_count = read_count + 1;
            end else if (read_state == PASS_READS) begin
                if (addr_in != read_address + 1)
                    violation("read pass out of order");
                read_count = 1;
            end else if (read_state == FIRST_READ && read_age == 1 && addr_in == 0) begin
                if (READ_REPEAT < 2)
                    violation("address read twice");
                read_state = PASS_READS;
                read_count = 2;
            end else if (addr_in == 0) begin
                read_state = FIRST_READ;
                read_count = 1;
            end else if (read_state == NO_READS) begin
                violation("read outside a pass or the egress");
                read_state = EGRESS_READS;
            end else begin
                if (addr_in != read_address + 1)
                    violation("egress read out of order");
                read_state = EGRESS_READS;
            end
            read_address = addr_in;
            read_age = 0;
            if (addr_in == 255 && (read_state == EGRESS_READS || read_count == READ_REPEAT))
                read_state = NO_READS;
        end
    end
end

endmodule
