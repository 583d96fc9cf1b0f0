# The five worst setup paths at SS in func mode, and the five worst between registers, with the
# unit at each end: one level from its final database, or the engine flat

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $flow_dir registers.tcl]
set view $env(VIEW)
if {$view eq "flat"} {
    source [file join $root_dir scripts flat_design.tcl]
    read_flat_engine $env(ENGINE_DIR) $env(SLICE_DIR) func ss
} else {
    set level_dir $env(LEVEL_DIR)
    source $flow_dir/$env(LEVEL)/setup.tcl
    read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) ss
    read_db $level_dir/final.odb
    set ::clock_tree_built 1
    read_constraints $sdc func
    set_propagated_clock [all_clocks]
    read_spef $level_dir/final.spef
}
check_constrained

# A path ends in a port, in a macro (a memory or a hardened slice), or in a cell whose name is its
# module instance's path, dot by dot, with the cell's own name last.
proc unit {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    set name [string map {/ .} [get_full_name $cell]]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        return $name
    }
    if {![regsub {\.[^.]*$} $name {} module]} {
        return top
    }
    return $module
}

proc path_table {channel title paths} {
    puts $channel $title
    puts $channel [format "%-4s %10s  %-28s %-28s %s" rank "slack (ps)" "start unit" "end unit" "startpoint / endpoint"]
    set rank 0
    foreach path [lrange $paths 0 4] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $channel [format "%-4d %10.1f  %-28s %-28s %s" [incr rank] [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}] \
            [unit $start] [unit $end] [get_full_name $start]]
        puts $channel [format "%74s %s" "" [get_full_name $end]]
    }
    if {$rank == 0} {
        error "$title: no path"
    }
    puts $channel ""
}

set name [expr {$view eq "flat" ? "attn_engine flat" : $env(LEVEL)}]
set channel [open $env(REPORT) w]
path_table $channel "$name, func at SS: worst setup paths" \
    [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
path_table $channel "$name, func at SS: worst setup paths between registers" [register_paths 5]
close $channel
