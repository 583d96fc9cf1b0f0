# Setup and hold slack at the registers that the release 1.1 ECO feeds, in func mode at one
# corner, for the base or the ECO database

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level_dir $env(LEVEL_DIR)
source $flow_dir/attn_engine/setup.tcl

set corner $env(CORNER)
read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib] [list $corner]
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $root_dir/constraints/attn_engine.sdc func
set_propagated_clock [all_clocks]
read_spef $level_dir/final.spef

set channel [open $env(REPORT) w]
foreach register {u_load_unit.ready u_load_unit.beat_valid u_ring_node.out_data[0] u_ring_node.out_data[1]} {
    set pins [get_pins -quiet "$register\$*/D"]
    if {[llength $pins] != 1} {
        error "no single D pin for $register"
    }
    set setup [get_property [find_timing_paths -path_delay max -to $pins] slack]
    set hold [get_property [find_timing_paths -path_delay min -to $pins] slack]
    puts $channel [format "%-26s %-3s setup %8.1f ps  hold %7.1f ps" $register $corner $setup $hold]
}
close $channel
