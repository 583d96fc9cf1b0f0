# Sign-off of the engine top
include = "signoff/attn_engine.limits.toml"
design = "design.json"

# where the slice's views are read from
[vars]
slice_dir = "build/attn_slice"

[files]
synth = "build/attn_engine/synth.v"
def = "build/attn_engine/final.def"
gds = "build/attn_engine/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "attn_slice"
lef = "$slice_dir/attn_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/attn_slice_ss.lib", typical = "$slice_dir/attn_slice_tt.lib", fast = "$slice_dir/attn_slice_ff.lib" }

# modes, one constraint file chosen by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/attn_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/attn_engine.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain jumps between groups of flops, enters or leaves a slice, or changes clock"
