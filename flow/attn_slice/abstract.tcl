# Views of the routed slice for the engine: the abstract, and the timing model of one corner.
# Each corner is written in a session of its own, since with several loaded every model would
# take the slow clock-to-output.

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
set corner $env(CORNER)

read_libraries {} {} [list $corner]
read_db $level_dir/final.odb
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $level_dir/attn_slice.lef
}

# The model is read from constraints without drivers, and with every scan arc in it.
set abstract_view 1
set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
read_spef $level_dir/final.spef
write_timing_model -library_name attn_slice_$corner $level_dir/attn_slice_$corner.lib
