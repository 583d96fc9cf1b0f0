-Itb
tb/attn_fault_pkg.sv
tb/attn_ref_pkg.sv
tb/attn_scoreboard_pkg.sv
tb/attn_bench_pkg.sv
tb/attn_port_if.sv
tb/fakeram_256x128.sv
tb/attn_tb.sv
