# Timing model and parasitics of a routed level at one corner, in a session of its own: with
# several corners loaded every model would take the slow clock-to-output.

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/$env(LEVEL)/setup.tcl
set corner $env(CORNER)
set views_dir $env(VIEWS_DIR)

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) [list $corner]
read_db $level_dir/final.odb

# parasitics of the corner
# The kit's extraction rules hold a single model, which serves every corner.
set extraction_models {ss 0 tt 0 ff 0}
define_process_corner -ext_model_index [dict get $extraction_models $corner] $corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef

# model in func mode, from the constraints without clock drivers
set abstract_view 1
set ::clock_tree_built 1
read_constraints $sdc func
set_propagated_clock [all_clocks]
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
