# Load return and coalescing unit, partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                     # ceiling, twice the partition's estimate of 27,000

[limits]
ir_drop_pct = 0.5                 # the partition's share of 3% per rail; the top keeps 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_32x46 = 0.7

# Clocks: core 1.067 GHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
