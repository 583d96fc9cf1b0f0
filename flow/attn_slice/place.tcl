# attn_slice placement: global placement, electrical repair and legal places

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl

read_libraries
read_db $level_dir/floorplan.odb
read_constraints $sdc func
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# pins follow a first placement of the cells
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# Legalizing moves the buffers that repair put over macros and keep-outs, so timing is
# repaired once more from legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

check_constrained $unstitched_outputs
check_supplies
file mkdir $level_dir/reports
report_cells $level_dir/reports/place_cells.txt
write_db $level_dir/place.odb
write_def $level_dir/place.def
