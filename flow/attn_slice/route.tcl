# attn_slice routing; written ahead of its first run

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl

read_libraries 
read_db $level_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc func
set_wire_values
set_dont_use $env(DONT_USE)

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $level_dir/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $level_dir/reports/route_drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_supplies

write_db $level_dir/route.odb
write_def $level_dir/route.def
