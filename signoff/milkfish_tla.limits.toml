# Milkfish-TLA top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 108000                 # twice the planned size of the top's own logic, 54,000 cells
                               # as trial synthesis corrected the estimate of 18,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
# Added to each descriptor macro's Liberty power, so the drop analysis counts
# these macros above the specification's 0.4 mW.
macro_mw.fakeregfile_32x46 = 0.4

[[goal]]
figure = "hit_beat_rate"
value = "bench_hit_beats / bench_hit_cycles"
min = 1.0

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 10

[[goal]]
figure = "hit_latency_spread_cycles"
value = "bench_hit_latency_max_cycles - bench_hit_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_fill_cycles_per_tile"
max = 128
