# attn_slice power and area recovery on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $flow_dir/recovery.tcl

read_libraries {} {}
read_db $level_dir/route.odb
set ::clock_tree_built 1
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $level_dir/reports

# The layout's own mode holds every path of the functional, capture and BIST modes at once.
read_constraints $sdc flow
set_propagated_clock [all_clocks]

# Every path keeps 32 ps of setup at SS. The slice's sign-off read 36.1 ps in release 1.1 and
# may lose 5 ps of it. At 30 ps the sign-off read 31.08 ps on an input path into data_q, under
# the 31.1 ps goal, so 32 ps leaves about 1 ps for the new wires of the changed nets (runs/28).
# The memories have a typical view only, and the kit's cells slow by up to 1.56 from TT to SS,
# so their clock-to-output is timed at 1.64 times its typical delay (1.56 times the cells' late
# derate of 1.05), which is 118 ps over the sign-off's 1.10. Their setup time would grow by 27 ps
# at most, which the guard band already covers.
set recovery_margin 32
set downsize_reserve 20
set memory_slow_derate 1.64
set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco_before.spef
report_timing_summary $level_dir/reports/eco_before.txt
set before [layout_state]

# slower and smaller cells where the guard band holds
remove_fillers
report_cells $level_dir/reports/eco_cells_before.txt
global_route -start_incremental
keep_unjudged_cells
recover_cells $recovery_margin $downsize_reserve
release_unjudged_cells
route_changes $before $level_dir/reports

# The new wires are read, and changes on paths that fell under the guard band are taken back.
# Capture mode sees the clock gates' test pins held high, which the layout's own mode does not
# judge the same way, so each sign-off mode at speed is read in turn.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco_routed.spef
set before [layout_state]
global_route -start_incremental
foreach mode {flow capture func} {
    read_constraints $sdc $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
    take_back_under $recovery_margin
}
report_recovery

# The downsizing judges slack only, and left 607 pins over the slew limit at SS in the sign-off
# (runs/27), so the design rules are repaired on the extracted wires before the last routing.
repair_design
route_changes $before $level_dir/reports
finish_routing $level_dir/reports

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco.spef
report_timing_summary $level_dir/reports/eco_timing.txt
report_cells $level_dir/reports/eco_cells.txt

write_db $level_dir/eco.odb
write_def $level_dir/eco.def
