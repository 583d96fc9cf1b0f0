# attn_engine global routing and repair on its wires, ahead of detailed routing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl
source $flow_dir/attn_engine/lockups.tcl
source $flow_dir/scan_stitch.tcl
source $root_dir/tools/pnr_hooks.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib] {ss ff}
read_db $level_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $env(DONT_USE)
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $level_dir/reports
global_route -congestion_report_file $level_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $level_dir/reports/groute_before_repair.txt

# The repairs from here on leave out the cures of nets that switching neighbours could throw, which
# no limit reads: with them this stage buffered 796 nets into or over the slices, and the engine
# ended 86 um2 over its cell-area goal (runs/31, runs/32).
leave_noise_cures_out
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
scan_guard_hops $scan_hop_guard
scan_lockups_beside_launch $lockup_reach
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $level_dir/reports/groute_timing.txt
check_routed_timing $routing_slack_floor

write_db $level_dir/groute.odb
