# Bridge top level: targets from the specification
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000

[limits]
ir_drop_pct = 2.2                  # the top's share of 3%; each slice keeps 0.8%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.0     # the walk cache; the slices' memories count in each slice's own power

# Clocks: the divided control clock first, since the first matching entry binds
[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 1.776                # two core periods
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface, functional mode
[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "lnk*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "ptw_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# Translation throughput and hit latency, from the workload run
[[goal]]
figure = "bench_hit_rate_per_100"
min = 99

[[goal]]
figure = "bench_hit_latency_cycles"
max = 8

# Outline: the L of the floorplan at the slices' 46% starting utilization
# (bounding box 352.256 x 476.928 um)
[[goal]]
figure = "die_area_um2"
max = 168100
