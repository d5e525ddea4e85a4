# Load return and coalescing unit, top level, revision B: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                     # ceiling, twice the top's own estimate of 19,000

[limits]
ir_drop_pct = 2.5                 # the top's share of 3% per rail; a partition keeps 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No [power] macro_mw: sign-off adds it to a macro's own Liberty power, while the specification's
# 1.6 mW per 64x64 and 0.7 mW per 32x46 register file are each macro's whole power. The drop is
# judged at the Liberty's own power on the workload, which must stay at or above those figures.

# Clocks: core 1.067 GHz, ring 100 MHz, scan shift 100 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, with revision B's on the writeback and sector return ports
[[timing.port]]
name = ["wb_*"]
modes = ["func"]
output_ns = [0.0, 0.469]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["sret_*"]
modes = ["func"]
input_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.422]
output_ns = [0.0, 0.422]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and return latency, from the workload run
[[goal]]
figure = "bench_cycles_per_load"
max = 2.0

[[goal]]
figure = "bench_return_latency_cycles"
max = 12

# Outline: the row of four partitions at 48% utilization with channels of at most 8 um, and the
# band below them (55,927 um2 in the first full pass, with partitions at 48.5%; a partition at
# exactly 48% widens the row by about 3 um)
[[goal]]
figure = "die_area_um2"
max = 56500
