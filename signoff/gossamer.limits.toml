# Gossamer-SAR top level
kind = "block"
kit = "asap7"

# ceiling: twice the top's own estimate of 16,000 cells
cells = 32000

# top's share of the 3% rail budget; each partition holds 1%
[limits]
ir_drop_pct = 2.0

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# register ring clock
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# compute-core interface, north edge
[[timing.port]]
name = "core_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# fabric links, west edge
[[timing.port]]
name = "fabric_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# register ring, south edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# signals to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power assumed for IR analysis
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# sustained rate, every context on an interleaved strided stream
[[goal]]
figure = "bench_accesses_per_kcycle"
min = 2600

# rate with every grant on a distinct bank
[[goal]]
figure = "bench_peak_accesses_per_kcycle"
min = 3000

# grant to operand data at the core port, no contention
[[goal]]
figure = "bench_read_latency_cycles"
max = 7

# die outline at RTL freeze: 314.496 x 287.28 um, four partitions at 52% in a 2 x 2 array below the north band
[[goal]]
figure = "die_area_um2"
max = 90349
