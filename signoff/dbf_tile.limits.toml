kind = "block"
kit = "asap7"
# Planned size, corrected from the first synthesis at TAPS = 6 (the first
# estimate was 27,000 cells); the size check allows 1.5 times this.
cells = 46000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_64x64 = 3.0, fakeregfile_128x64 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_psum_interval_cycles"
max = 4.0

# The outline that the 52% starting utilization gives (1.6:1).
[[goal]]
figure = "die_area_um2"
max = 17050
