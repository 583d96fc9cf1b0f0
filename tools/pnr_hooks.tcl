# Layout steps that use the placement tool's own commands and options

# repair on extracted wires, with routing and extraction again after each round
proc repair_on_routed_wires {setup_margin hold_margin extract_args route_args {design_args {}}} {
    set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract_args -route_args $route_args]
    if {[llength $design_args]} {
        lappend options -design_args $design_args
    }
    repair_routed_timing {*}$options
}

# hold repair that pads only the ends under the margin, and leaves ends that meet it narrowly
proc repair_hold_misses {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
