# Sign-off of the slice partition
include = "signoff/attn_slice.limits.toml"
design = "designs/attn_slice.json"

[files]
synth = "build/attn_slice/synth.v"
def = "build/attn_slice/final.def"
gds = "build/attn_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# modes, one constraint file chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/attn_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/attn_slice.sdc"]

# Every slice pin is registered on both sides and the top's wires to it are short, so the
# slice keeps 40% of the period and gives 60% to the top.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain jumps between groups of flops, enters or leaves a slice, or changes clock"

# Memory power. The kit's memory is a stand-in whose Liberty charges 2.69 mW of internal power in
# every clock cycle, active or not, so each memory counts 2.82 mW in the workload. The
# specification takes 3 mW for each memory while it is active, and here each memory's enable
# (ce_in) is high in 8.43% of the cycles, which is 0.25 mW. power.macro_mw can only add to
# Liberty's figure (the check refuses a value below zero), so none is set, and the memories
# count 2.57 mW more each than the specification's model.

# Release 1.2 against release 1.1's whole sign-off (runs/26): logic power 10% lower than its
# 15.070 mW, cell area with the spare groups 5% lower than its 6,261.7 um2, and setup slack at SS
# no more than 5 ps below its 36.1 ps
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.563

[[goal]]
figure = "cell_area_um2"
max = 5948.6

[[goal]]
figure = "setup_slack_ns"
min = 0.0311
