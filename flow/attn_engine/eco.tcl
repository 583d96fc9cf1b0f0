# attn_engine ECO round on the routed database; the edits come from the script named by ECO_EDITS.
# Written ahead of its first run.

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib]
read_db $level_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc func
set_wire_values
read_spef $env(ECO_SPEF)

remove_fillers
global_route -start_incremental
source $env(ECO_EDITS)
detailed_placement
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_drc.rpt
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
global_connect
check_supplies

write_db $level_dir/eco.odb
write_def $level_dir/eco.def
