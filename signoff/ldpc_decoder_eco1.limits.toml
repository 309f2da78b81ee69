# Limits of the soft-reliability GF(16) LDPC decoder block after its scan-out ECO, the same as the block's, from its specification.
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this ceiling is twice that,
# because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 3.0, fakeram_256x128 = 1.8 }

[timing]
# Asynchronous reset inputs reach their synchronizers within one core period.
max_delay_ns = 0.943

# Clocks: core 1.06 GHz and AXI 530 MHz in functional mode, 200 MHz scan shift.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.886

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 5.0

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["func", "shift"]
uncertainty_ns = [0.008, 0.030]

# Soft-read stream, west edge: adjacent channel buffer.
[[timing.port]]
name = ["sr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Decoded stream, east edge: distant host path.
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# AXI4-Lite, north edge: half the AXI period each way.
[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.943]
output_ns = [0.0, 0.943]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan shift: tester interface at 40% of the shift period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clocks, resets and scan ports.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Sustained decode rate at 4 lanes and 8 iterations: nine passes of 512 cycles plus 350.
[[goal]]
figure = "bench_codeword_cycles"
max = 4958

# Outline fixed at the four-lane RTL freeze: die 338.364 x 232.74 um (1.5:1 core at 48% utilization).
[[goal]]
figure = "die_area_um2"
max = 78751
