# The engine flat at one corner: both final netlists, the engine's parasitics and each slice's
# own under its instance, constraints of one mode
proc read_flat_engine {engine_dir slice_dir mode corner} {
    read_libraries {} {} [list $corner]
    read_verilog $slice_dir/final.v
    read_verilog $engine_dir/final.v
    link_design -hier attn_engine
    set ::clock_tree_built 1
    read_constraints $::root_dir/constraints/attn_engine.sdc $mode
    set_propagated_clock [all_clocks]
    read_spef $engine_dir/final.spef
    foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $slice $slice_dir/final.spef
    }
}
