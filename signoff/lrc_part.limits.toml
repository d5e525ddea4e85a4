# Load return and coalescing unit, partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 54000                     # ceiling, twice the partition's estimate of 27,000

[limits]
ir_drop_pct = 0.5                 # the partition's share of 3% per rail; the top keeps 2.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# No [power] macro_mw: sign-off adds it to a macro's own Liberty power, while the specification's
# 0.7 mW per 32x46 register file is each macro's whole power. The drop is judged at the Liberty's
# own power on the workload, which must stay at or above that figure.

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

# Outline at 48% utilization: standard cells and taps over the core less the nine register files
# (3,622 um2 of cells and taps and 919 um2 of macros in the first full pass, with its die margin)
[[goal]]
figure = "die_area_um2"
max = 8750
