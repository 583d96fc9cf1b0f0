# attn_slice detailed routing, antennas and fill

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $root_dir/tools/pnr_hooks.tcl

read_libraries {} {} {ss ff}
read_db $level_dir/groute.odb
set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $env(DONT_USE)
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $level_dir/reports
detailed_route -output_drc $level_dir/reports/route_drc.rpt

# repair on extracted wires: hold at the fast corner moves by a few ps from the global route's estimate
repair_on_routed_wires $setup_margin $hold_margin \
    [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    [list -output_drc $level_dir/reports/route_drc.rpt]
report_timing_summary $level_dir/reports/route_timing.txt
finish_routing $level_dir/reports

write_db $level_dir/route.odb
write_def $level_dir/route.def
