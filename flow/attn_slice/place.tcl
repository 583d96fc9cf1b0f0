# attn_slice placement: global placement, scan chains, electrical repair and legal places

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

read_libraries
read_db $level_dir/floorplan.odb
read_constraints $sdc flow
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins and the scan_en tree follow a first placement of the cells
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*
scan_enable_tree scan_en $scan_enable_leaf $scan_enable_branch $scan_enable_leaf_cell $scan_enable_branch_cell
global_connect

global_placement -timing_driven -density $place_density

# scan chains in placement order; their pins then follow the chain ends
source $flow_dir/attn_slice/scan.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*

# spare groups, placed after the chains so that their flops stay out of them
place_spare_groups $spare_pitch

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves the buffers that repair put over macros and keep-outs, so timing is
# repaired once more from legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
scan_guard_hops $scan_hop_guard
detailed_placement
check_placement -verbose

check_constrained
check_supplies
file mkdir $level_dir/reports
report_cells $level_dir/reports/place_cells.txt
report_spares $level_dir/reports/spares.txt
write_db $level_dir/place.odb
write_def $level_dir/place.def
