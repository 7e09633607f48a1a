# Delay resampler and beam combiner, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.695

# Core clock, 115 MHz functional, 25 MHz scan shift
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Configuration clock, 25 MHz in every mode
[[timing.clock]]
name = "cfg_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Samples from the downconverters
[[timing.port]]
name = ["ant_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Epoch from the timing block across the die
[[timing.port]]
name = ["epoch"]
modes = ["func"]
input_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Combined samples to the formatter
[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Control port on cfg_clk
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Other core-clock ports (BIST, scan, clock) in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput, one combined sample every two cycles
[[goal]]
figure = "bench_cycles_per_output"
max = 2.0

# Latency from input port to output port, apart from the programmed delay
[[goal]]
figure = "bench_latency_cycles"
max = 32

# Outline 1.5:1, long side west to east
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# Outline fixed at RTL freeze: 1.5:1 at the specification's 54% utilization
# of the frozen design's placed, scan-inserted cells and SRAMs (about
# 1.22 to 1.23 mm2), within half a point either way
[[goal]]
figure = "die_area_um2"
min = 2310000
max = 2375000
