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
