# The engine's constraints with the core clock at 700 ps, which no path of 1.0 GHz design meets

create_clock -name clk -period 700 [get_ports clk]
set_propagated_clock [get_clocks clk]
