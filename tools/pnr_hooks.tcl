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

# Repairs without the placement tool's cures of nets that switching neighbours could throw: no
# limit of the specification or of the sign-off reads crosstalk, and in the engine's global-route
# stage the cures took 796 nets into or over the slices. The database keeps the setting for the
# later stages.
proc leave_noise_cures_out {} {
    set_signoff_parts -noise_cures 0
}
