# Paths between registers, for the final timing reports

# Pins that launch and capture between registers: those of the flops, and the clock and input
# pins of the memories and hardened blocks, which Liberty gives timing checks but no register.
# Latches are left out at both ends, so that time borrowed through the scan entry latches does
# not stand in for the slack between flops.
proc register_pins {} {
    set launch [all_registers -edge_triggered -clock_pins]
    set capture [all_registers -edge_triggered -data_pins]
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                lappend launch $pin
            } else {
                lappend capture $pin
            }
        }
    }
    list $launch $capture
}

# setup paths between registers, worst first
proc register_paths {count} {
    lassign [register_pins] launch capture
    find_timing_paths -path_delay max -from $launch -to $capture -group_path_count $count \
        -endpoint_path_count 1 -sort_by_slack
}
