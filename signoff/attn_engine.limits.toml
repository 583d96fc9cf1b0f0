# Craiova-ATTN engine top: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own estimate of 16,000

[timing]
max_delay_ns = 1.0             # any crossing or asynchronous input, bounded within one core period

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

# register ring
[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "bist"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# TAP
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.030]

# load stream, south edge
[[timing.port]]
name = "ld_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# matrix-engine link, east edge; the partner's flops sit across the tile
[[timing.port]]
name = "me_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register ring, north edge
[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "capture", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# TAP, north edge
[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan pins
[[timing.port]]
name = "scan_*"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# any other port or mode
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[limits]
ir_drop_pct = 1.92             # the top's 2.4% share of 3%, at 1.0 times the load instead of 1.25

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput at ARRAY_WIDTH 8: steady-state cycles a query row with 1,024 keys, printed by the
# workload run; the requirements scale the 1,024 and 2,048 cycles of width 16 in proportion
[[goal]]
figure = "bench_fwd_row_cycles"
max = 2048

[[goal]]
figure = "bench_bwd_row_cycles"
max = 4096

# outline at ARRAY_WIDTH 8: the slice's outline plus a 46 um south strip and a 10 um channel in
# height, twice that in width (about 198,000 um2), with 3% allowance
[[goal]]
figure = "die_area_um2"
max = 203000
