kind = "block"
kit = "asap7"

# The 1,200 MHz grade of redondo_ppe: the same function, ports, cycle behaviour and outline,
# with the core clock at 0.833 ns (600 million contexts per second).

# about 50,000 cells planned; twice that as the ceiling
cells = 100000

[limits]
derate_percent = 5
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop: 3 mW and 1.5 mW at 1,062.5 MHz, scaled with the clock to 1,200 MHz
[power]
macro_mw.fakeregfile_128x64 = 3.4
macro_mw.fakeregfile_32x46 = 1.7

# core clock
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# register ring clock, unchanged
[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# The port budgets are those of the first grade: the block keeps its place in the chip, and the
# channel on the east and the timestamp route on the north do not get faster with the clock.

# context input, west
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# context output, east, across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# timestamp, north
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register ring, south
[[timing.port]]
name = ["ring_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# all ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# one context every two cycles, sustained
[[goal]]
figure = "bench_contexts_per_kcycle"
min = 500

# first beat out at most 13 cycles after first beat in
[[goal]]
figure = "bench_max_latency_longest"
max = 13

# the same latency for every context in every run
[[goal]]
figure = "latency_spread"
value = "bench_max_latency_longest - bench_min_latency_shortest"
max = 0

# the outline of release 1.1: 254.88 x 127.44 um
[[goal]]
figure = "die_area_um2"
min = 32481
max = 32482
