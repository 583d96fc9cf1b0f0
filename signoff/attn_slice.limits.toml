# Craiova-ATTN slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                  # twice the slice's estimate of 27,000

# core clock: 100 MHz while shifting, 1.0 GHz otherwise
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.48             # the slice's 0.6% share of 3%, at 1.0 times the load instead of 1.25

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at ARRAY_WIDTH 8: 11,236 um2 of memories and about 5,760 um2 of cells at 52%
# utilization, 1:2, with the core margins (about 33,500 um2), with 3% allowance
[[goal]]
figure = "die_area_um2"
max = 34500
