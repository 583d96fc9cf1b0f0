# Netlist of a layout database, for the equivalence check

read_db $env(DB)
write_verilog $env(NETLIST)
