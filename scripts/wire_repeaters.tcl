# Repeaters of the wire limit (max_length<N>) in a level's final database: each tree of them from
# its first driver, with its wire, slew and setup slack at SS

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "func"}]
set spef [expr {[info exists env(SPEF)] && $env(SPEF) ne "" ? $env(SPEF) : "$level_dir/final.spef"}]

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) ss
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]

proc is_repeater {inst} {
    regexp {^max_length[0-9]+$} [$inst getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    ord::dbu_to_microns [$wire getLength]
}

proc worst_slew {pin} {
    set worst 0.0
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            set worst [expr {max($worst, [sta::time_ui_sta $value] * 1e12)}]
        }
    }
    return $worst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# what a tree's final load is
proc load_kind {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [expr {[string match fakeram* $master] ? "memory" : "slice port"}]
    }
    if {[regexp {^SDFH} $master]} {
        return [expr {$pin eq "SI" ? "scan SI" : ($pin eq "SE" ? "scan enable" : "flop $pin")}]
    }
    if {[regexp {^(DLL|DHL)} $master]} {
        return "lockup latch"
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        return "hold buffer"
    }
    if {[regexp {^output[0-9]+$} [$inst getName]]} {
        return "port buffer"
    }
    return logic
}

# trees: from every net that a repeater loads but no repeater drives
set detail [open $env(DETAIL) w]
puts $detail [join {root repeaters area_um2 wire_um root_wire_um slew_ps slack_ps loads load_kinds} \t]
set seen {}
set classes {}
foreach inst [$block getInsts] {
    if {![is_repeater $inst]} continue
    set root [[input_iterm $inst] getNet]
    set driver [net_driver $root]
    if {$driver ne "" && [is_repeater $driver]} continue
    if {[dict exists $seen [$root getName]]} continue
    dict set seen [$root getName] 1

    set repeaters 0
    set area 0.0
    set wire [net_length $root]
    set root_wire $wire
    set slew 0.0
    set slack ""
    set kinds {}
    set loads 0
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set slew [expr {max($slew, [worst_slew [get_pins [pin_name $iterm]]])}]
            if {[is_repeater $load]} {
                incr repeaters
                set master [$load getMaster]
                set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
                set next [output_net $load]
                set wire [expr {$wire + [net_length $next]}]
                lappend nets $next
                continue
            }
            incr loads
            dict incr kinds [load_kind $iterm]
            set value [get_property [get_pins [pin_name $iterm]] slack_max]
            if {[string is double -strict $value]} {
                set value [expr {[sta::time_ui_sta $value] * 1e12}]
                if {$slack eq "" || $value < $slack} {
                    set slack $value
                }
            }
        }
        if {[llength [$net getBTerms]]} {
            incr loads
            dict incr kinds "level port"
        }
    }
    if {$slack eq "" || ![string is double -strict $slack]} {
        set class "no timed load"
    } elseif {$slack < 50} {
        set class "under 50 ps"
    } elseif {$slack < 200} {
        set class "50 to 200 ps"
    } else {
        set class "200 ps or more"
    }
    lassign [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0 0.0 0.0}}] trees count sum_area sum_wire
    dict set classes $class [list [incr trees] [incr count $repeaters] [expr {$sum_area + $area}] [expr {$sum_wire + $wire}]]
    set name [expr {$driver eq "" ? [$root getName] : "[$driver getName] ([[$driver getMaster] getName])"}]
    puts $detail [join [list $name $repeaters [format %.2f $area] [format %.1f $wire] [format %.1f $root_wire] \
        [format %.1f $slew] [expr {$slack eq "" ? "" : [format %.1f $slack]}] $loads $kinds] \t]
}
close $detail

set channel [open $env(REPORT) w]
puts $channel "$env(LEVEL): wire repeaters by the worst setup slack at the loads of their tree, $mode at SS"
puts $channel [format "  %-16s %7s %9s %10s %14s" "slack" trees repeaters "area um2" "mean wire um"]
dict for {class values} $classes {
    lassign $values trees count sum_area sum_wire
    puts $channel [format "  %-16s %7d %9d %10.1f %14.1f" $class $trees $count $sum_area [expr {$sum_wire / $trees}]]
}
close $channel
