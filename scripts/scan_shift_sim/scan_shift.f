tb/attn_fault_pkg.sv
tb/fakeram_256x128.sv
scripts/scan_shift_sim/scan_shift_tb.sv
