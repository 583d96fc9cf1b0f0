# Setup and hold at named ports of the engine in func mode at one corner, timed either flat
# across its slices or through its timing model

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set view $env(VIEW)
set corner $env(CORNER)

# Both are read from the constraints without clock drivers, as the model was written.
set abstract_view 1
if {$view eq "flat"} {
    source [file join $root_dir scripts flat_design.tcl]
    read_flat_engine $env(ENGINE_DIR) $env(SLICE_DIR) func $corner
} else {
    read_libraries [list $env(MODEL_LEF)] [list $env(MODEL_LIB)] [list $corner]
    read_verilog $env(MODEL_TOP)
    link_design attn_engine_model
    set ::clock_tree_built 1

    # The model is timed under the same constraints, derates included: its clock-to-output arcs
    # are written without the derate, which the timer then adds as it does at the flat engine.
    # The lookups are not made strict here, so that a port missing from the model comes out in
    # the comparison of ports rather than stopping the session.
    set SIGNOFF_MODE func
    read_sdc $root_dir/constraints/attn_engine.sdc
    set_propagated_clock [all_clocks]
}

# A port's figures are worked out from its worst path, so that they do not depend on the delay
# set outside: setup is the time before the clock edge at which data must arrive at an input,
# hold the time after it until which data must stay, and at an output late and early are the
# data's arrival after the clock edge.
proc worst_path {side direction port} {
    set ends [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    return [lindex $ends 0]
}

set channel [open $env(TIMING_OUT) w]
puts $channel "# $view timing of attn_engine in func mode at $corner (ps)"
foreach name $env(PORTS) {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        puts $channel "$name port missing"
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set end [worst_path max from $port]
        if {$end eq ""} {
            puts $channel "$name setup missing"
        } else {
            set start [lindex [get_property $end points] 0]
            set period [get_property [get_property $end endpoint_clock] period]
            set setup [expr {$period - [get_property $end slack] - [get_property $start arrival]}]
            puts $channel [format "%s setup %.2f" $name $setup]
        }
        set end [worst_path min from $port]
        if {$end eq ""} {
            puts $channel "$name hold missing"
        } else {
            set start [lindex [get_property $end points] 0]
            puts $channel [format "%s hold %.2f" $name [expr {[get_property $start arrival] - [get_property $end slack]}]]
        }
    } else {
        foreach {side kind} {max late min early} {
            set end [worst_path $side to $port]
            if {$end eq ""} {
                puts $channel "$name $kind missing"
            } else {
                puts $channel [format "%s %s %.2f" $name $kind [get_property $end arrival]]
            }
        }
    }
}
close $channel
