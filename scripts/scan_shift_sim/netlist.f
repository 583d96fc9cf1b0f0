scripts/scan_shift_sim/clock_gates.sv
build/attn_slice/final.v
build/attn_engine/final.v
