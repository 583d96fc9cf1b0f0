# Abstract of a routed level: its pins, the grid's pins on its top supply layer, and every layer
# that it routes blocked over the die

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/$env(LEVEL)/setup.tcl

read_libraries $env(BLOCK_LEFS)
read_db $level_dir/final.odb
write_abstract_lef -bloat_occupied_layers $env(VIEWS_DIR)/$design.lef
