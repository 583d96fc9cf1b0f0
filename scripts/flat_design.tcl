# The engine flat at one corner: both final netlists, the engine's parasitics and each slice's
# own under its instance, constraints of one mode
proc read_flat_engine {engine_dir slice_dir mode corner} {
    read_libraries {} {} [list $corner]
    read_verilog $slice_dir/final.v
    read_verilog $engine_dir/final.v
    link_design attn_engine
    set ::clock_tree_built 1
    read_constraints $::root_dir/constraints/attn_engine.sdc $mode
    set_propagated_clock [all_clocks]
    read_spef $engine_dir/final.spef
    foreach slice [get_cells u_slice*] {
        read_spef -path [get_full_name $slice] $slice_dir/final.spef
    }
}
