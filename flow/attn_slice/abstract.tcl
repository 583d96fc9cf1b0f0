# Early views of the placed slice for the engine: an abstract and a timing model at the slow corner

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl

read_libraries
read_db $level_dir/place.odb
write_abstract_lef -bloat_occupied_layers $level_dir/attn_slice.lef

# The model is written without a driver on clk, which would otherwise count into every arc.
set abstract_view 1
read_constraints $sdc func
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name attn_slice $level_dir/attn_slice.lib
