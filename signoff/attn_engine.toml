# Sign-off of the engine top
# The bump array's feed points are generated from the routed grid (make bump-sources).
include = [
    "signoff/attn_engine.limits.toml",
    "signoff/attn_engine.bumps.toml",
    "signoff/parts/attn_engine_common.toml",
]
design = "design.json"

# where the slice's views are read from
[vars]
slice_dir = "build/attn_slice"

[files]
synth = "build/attn_engine/synth.v"
def = "build/attn_engine/final.def"
gds = "build/attn_engine/final.gds"
