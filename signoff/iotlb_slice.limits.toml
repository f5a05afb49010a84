# Slice partition: targets from the specification
kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.8                  # the slice's share of 3%; the top keeps 2.2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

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

# Outline at the 46% starting utilization (187.056 x 109.080 um)
[[goal]]
figure = "die_area_um2"
max = 20420
