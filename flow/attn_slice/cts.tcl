# attn_slice clock tree and timing repair at the slow and fast corners

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $flow_dir/scan_stitch.tcl

read_libraries {} {} {ss ff}
read_db $level_dir/place.odb
read_constraints $sdc flow
set_wire_values
set_dont_use $env(DONT_USE)
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree for the registers alone, its wires estimated on M5 where the trunks run
set memory_clocks [detach_memory_clocks]
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_skew_target
attach_memory_clocks $memory_clocks

# A scan hop between two leaves of the tree carries the derate of both branches, which costs a
# hold cell on most of them (runs/26), so the chains' runs of flops are stitched again in leaf order.
scan_restitch_by_leaf

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement
file mkdir $level_dir/reports
report_clock_latency > $level_dir/reports/cts_latency.txt
report_port_registers $level_dir/reports/cts_port_registers.txt $port_register_spread

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
scan_guard_hops $scan_hop_guard
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_timing_summary $level_dir/reports/cts_timing.txt
write_db $level_dir/cts.odb
