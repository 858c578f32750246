# Milkfish-TLA bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000                  # twice the estimate of 21,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram_256x64 = 1.5

# The outline at 52% starting utilization, counting cells and macros against
# the core: (3,367.9 um2 of synthesized cells at write-merge depth 6 + 8 x 702
# um2 of macros) / 0.52 = 17,277 um2 of core, with the die's margins.
[[goal]]
figure = "die_area_um2"
max = 17450
