# attn_engine clock tree and timing repair; written ahead of its first run

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice.lib]
read_db $level_dir/place.odb
read_constraints $sdc func
set_wire_values
set_dont_use $env(DONT_USE)

# The kit's clock wire estimate is far above M5, on which the trunks run.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -max_skew $clock_skew_target
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc func
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_db $level_dir/cts.odb
