# Clock skew on flat timing: the spread of clock arrival over the registers of each slice and
# over every register of the engine, clock by clock

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $root_dir scripts flat_design.tcl]
set corner $env(CORNER)
read_flat_engine $env(ENGINE_DIR) $env(SLICE_DIR) func $corner

# A test case edits the clock tree here, to show that the check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

set slice_limit 80.0
set engine_limit 100.0
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    foreach clock [get_property $pin clocks] {
        set name [get_name $clock]

        # A register on the inverted clock (tap_tdo) rises half a period late: its latency counts
        # from the falling edge.
        set arrival [expr {fmod($arrival, [get_property $clock period] / 2.0)}]
        if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
            dict lappend arrivals "$slice $name" $arrival
        }
        dict lappend arrivals "engine $name" $arrival
    }
}

set faults 0
foreach key [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $key]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set limit [expr {[string match u_slice* $key] ? $slice_limit : $engine_limit}]
    puts [format "%-18s %6d registers  arrival %6.1f to %6.1f ps  skew %5.1f ps  limit %3.0f" $key \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $spread $limit]
    if {$spread > $limit} {
        incr faults
    }
}
if {![dict size $arrivals] || $faults} {
    puts "skew check failed at $corner"
    exit 1
}
puts "skew check passed at $corner"
