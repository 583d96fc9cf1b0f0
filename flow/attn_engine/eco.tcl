# attn_engine power and area recovery on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl
source $flow_dir/recovery.tcl
source $root_dir/tools/pnr_hooks.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib] {ss ff}
read_db $level_dir/route.odb
set ::clock_tree_built 1
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $level_dir/reports

# The layout's own mode holds every path of the functional, capture and BIST modes at once.
read_constraints $sdc flow
set_propagated_clock [all_clocks]

# Every path keeps 32 ps of setup at SS, the slice's guard band. Paths of the top that had less
# before recovery get no slower or smaller cells.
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

# The top's hold repair before routing left strings of hold cells whose paths keep far more than
# the margin on the final wires (runs/27): 638 strings of 1,404 cells that end at a flop's data
# pin would keep 10 ps or more without their cells. Cells are taken off such strings where every
# mode keeps the margin and a 10 ps guard for the new wire, at SS and FF.
set hold_guard 10
remove_surplus_hold $sdc {flow func shift capture bist} $hold_margin $hold_guard
read_constraints $sdc flow
set_propagated_clock [all_clocks]
set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
keep_unjudged_cells
recover_cells $recovery_margin $downsize_reserve
release_unjudged_cells
route_changes $before $level_dir/reports

# The new wires are read, and changes on paths that fell under the guard band are taken back.
# Capture mode sees the clock gates' test pins held high, which the layout's own mode does not
# judge the same way, so each sign-off mode is read in turn; shift mode times the crossings
# between the ring and core clocks for hold, which the other modes leave out. Hold left under
# the margin by the removal above is repaired in each mode. The repair pads only ends that miss
# the margin: the stock hold repair also padded every end that met it narrowly (572 cells
# in four rounds that each found no violation), and in shift mode that padding went in front of
# the scan entry latches, whose borrowed time then left func setup 4 ps short at the slices'
# scan inputs (runs/28).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco_routed.spef
set before [layout_state]
global_route -start_incremental
foreach mode {flow capture func shift} {
    read_constraints $sdc $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
    take_back_under $recovery_margin
    repair_hold_misses $hold_margin
}
report_recovery

# The downsizing judges slack only, and left 13 pins over the slew limit at SS in the sign-off
# (runs/28), so the design rules are repaired on the extracted wires before the last routing.
read_constraints $sdc flow
set_propagated_clock [all_clocks]
repair_design -slew_margin $routed_slew_margin
route_changes $before $level_dir/reports
finish_routing $level_dir/reports

# The last routing moves neighbouring wires too, and took a row-bus path from 40.6 to 7.2 ps
# (runs/28), so paths under the guard band on the final wires get their first Vt back. The
# design-rule repair's new buffers are no recovered cells, and one of them left a row-bus path at
# 5.4 ps, so the cells of paths still under the guard band then move to SLVT.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco.spef
foreach mode {flow capture func shift} {
    read_constraints $sdc $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
    restore_vt_under $recovery_margin
    fastest_vt_under $recovery_margin
}
read_constraints $sdc flow
set_propagated_clock [all_clocks]
report_recovery
report_timing_summary $level_dir/reports/eco_timing.txt
report_cells $level_dir/reports/eco_cells.txt

write_db $level_dir/eco.odb
write_def $level_dir/eco.def
