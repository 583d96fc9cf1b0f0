# Sign-off of the engine after the release 1.1 ECO: the patched RTL, and the base layout changed
# in metal only, with spare cells
include = [
    "signoff/attn_engine.limits.toml",
    "signoff/attn_engine.bumps.toml",
    "signoff/parts/attn_engine_common.toml",
]
name = "attn_engine-eco"
design = "build/eco/design.json"

[vars]
slice_dir = "build/attn_slice"

# the patched RTL's synthesis is the reference for the ECO netlist
[files]
synth = "build/eco/attn_engine/synth.v"
def = "build/eco/attn_engine/final.def"
gds = "build/eco/attn_engine/final.gds"

# metal only: the base's cells, places, fill, pins, outline and clock tree stay
[frozen]
start = "build/attn_engine/final.def"
keep = ["base_layers", "placement", "pins", "outline", "clock_tree"]
reason = "release 1.1 is a metal-only ECO of the signed-off base"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Mutants of the changed logic, each planted in the patched sources: the bench must fail on each

[[fault]]
name = "eco_index_bit7"
build = "sh tests/cases/eco_mutant.sh index_bit7"
fails = "bench"

[[fault]]
name = "eco_index_bit9"
build = "sh tests/cases/eco_mutant.sh index_bit9"
fails = "bench"

[[fault]]
name = "eco_range_inverted"
build = "sh tests/cases/eco_mutant.sh range_inverted"
fails = "bench"

[[fault]]
name = "eco_ready_unchanged"
build = "sh tests/cases/eco_mutant.sh ready_unchanged"
fails = "bench"

[[fault]]
name = "eco_valid_unchanged"
build = "sh tests/cases/eco_mutant.sh valid_unchanged"
fails = "bench"

[[fault]]
name = "eco_id_bit0"
build = "sh tests/cases/eco_mutant.sh id_bit0"
fails = "bench"
