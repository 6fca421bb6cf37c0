kind = "block"
kit = "asap7"
# Planned size of the spine and column ends, corrected from the first synthesis
# (the first estimate was 18,000 cells); the size check allows 1.5 times this.
cells = 54400

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_2048x39 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "elem_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "beam_*"
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_beam_interval_cycles"
max = 4.0

# The outline of eight tiles at their 52% outline, the spine and channels.
[[goal]]
figure = "die_area_um2"
max = 181300

# Transmit bus, port to port, at most 11 cycles and equal in both columns,
# worst over the bench's runs.
[[goal]]
figure = "bench_max_tx_west_latency_cycles"
max = 11

[[goal]]
figure = "bench_max_tx_east_latency_cycles"
max = 11

[[goal]]
figure = "tx_latency_difference_max_cycles"
value = "bench_max_tx_east_latency_cycles - bench_max_tx_west_latency_cycles"
min = 0
max = 0

[[goal]]
figure = "tx_latency_difference_min_cycles"
value = "bench_min_tx_east_latency_cycles - bench_min_tx_west_latency_cycles"
min = 0
max = 0

# Tile partial-sum register to beam output, at most 7 cycles, worst tile and run.
[[goal]]
figure = "bench_max_psum_beam_latency_cycles"
max = 7
