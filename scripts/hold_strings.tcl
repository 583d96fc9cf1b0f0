# Strings of hold buffers in a level's final database: where each ends, and for scan strings the
# clock leaves of the two flops and the hold slack that the hop would have without its buffers

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl
set mode [expr {[info exists env(MODE)] ? $env(MODE) : "flow"}]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "ff"}]
set spef [expr {[info exists env(SPEF)] && $env(SPEF) ne "" ? $env(SPEF) : "$level_dir/final.spef"}]

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) $corner
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
read_spef $spef

set block [ord::get_db_block]

proc is_hold {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

# kind of a string's end, from one load pin
proc end_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[string match fakeram* [$master getName]] ? "memory" : "slice port"}]
    }
    if {[regexp {^SDFH} [$master getName]]} {
        return [expr {$pin eq "SI" ? "scan SI" : ($pin eq "D" ? "flop D" : "flop $pin")}]
    }
    if {[regexp {^(DLL|DHL)} [$master getName]]} {
        return "lockup latch"
    }
    if {[regexp {^DFF} [$master getName]]} {
        return "flop D"
    }
    return other
}

# a register's clock leaf: the buffer that drives its clock pin
proc leaf_of {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    set driver [net_driver [$clock getNet]]
    expr {$driver eq "" ? "" : [$driver getName]}
}

# register that launches into a net, through at most a few buffers and inverters
proc launching_register {net} {
    for {set step 0} {$step < 4} {incr step} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[is_register $driver]} {
            return $driver
        }
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[single_input $driver] getNet]
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc least_arrival {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value]} {
            lappend values $value
        }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# strings: each starts at a hold buffer that no hold buffer drives
set strings {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    set input_net [[single_input $inst] getNet]
    set driver [net_driver $input_net]
    if {$driver ne "" && [is_hold $driver] && [llength [$input_net getITerms]] == 2} continue
    set cells [list $inst]
    set net [[single_output $inst] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_hold [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [llength [$net getITerms]] > 2} break
        lappend cells $next
        set net [[single_output $next] getNet]
    }
    lappend strings [list $cells $net]
}

set detail [open $env(DETAIL) w]
puts $detail [join {first cells end_kind end_pin launch capture same_leaf slack_ps string_ps without_ps} \t]
array set strings_by {}
array set cells_by {}
set counted 0
foreach entry $strings {
    lassign $entry cells net
    incr counted [llength $cells]
    set ends {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend ends $iterm
        }
    }
    set ports [$net getBTerms]
    if {[llength $ends] + [llength $ports] > 1} {
        set kind branches
        set end_pin "[expr {[llength $ends] + [llength $ports]}] loads"
    } elseif {[llength $ports]} {
        set kind "level port"
        set end_pin [[lindex $ports 0] getName]
    } else {
        set kind [end_kind [lindex $ends 0]]
        set end_pin [pin_name [lindex $ends 0]]
    }
    incr strings_by($kind)
    set cells_by($kind) [expr {[info exists cells_by($kind)] ? $cells_by($kind) + [llength $cells] : [llength $cells]}]

    # Without its buffers the hop would lose the string's own delay, so the slack that it would
    # have is the present hold slack less the delay from the first buffer's input to the end.
    set launch ""
    set capture ""
    set same ""
    set slack ""
    set delay ""
    set without ""
    if {$kind in {"scan SI" "flop D"}} {
        set end [lindex $ends 0]
        set capture [$end getInst]
        set launch [launching_register [[single_input [lindex $cells 0]] getNet]]
        if {$launch ne ""} {
            set same [expr {[leaf_of $launch] eq [leaf_of $capture]}]
            set launch [$launch getName]
        }
        set capture [$capture getName]
        set end_sta [get_pins $end_pin]
        set start_sta [get_pins [pin_name [single_input [lindex $cells 0]]]]
        set slack_value [get_property $end_sta slack_min]
        set end_arrival [least_arrival $end_sta]
        set start_arrival [least_arrival $start_sta]
        if {[string is double -strict $slack_value] && $end_arrival ne "" && $start_arrival ne ""} {
            set slack [format %.1f [expr {[sta::time_ui_sta $slack_value] * 1e12}]]
            set delay [format %.1f [expr {[sta::time_ui_sta [expr {$end_arrival - $start_arrival}]] * 1e12}]]
            set without [format %.1f [expr {$slack - $delay}]]
        }
    }
    puts $detail [join [list [[lindex $cells 0] getName] [llength $cells] $kind $end_pin $launch $capture $same \
        $slack $delay $without] \t]
}
close $detail

set total 0
foreach inst [$block getInsts] {
    if {[is_hold $inst]} {
        incr total
    }
}
set channel [open $env(REPORT) w]
puts $channel "$env(LEVEL): $total hold cells in [llength $strings] strings ($counted cells in strings), $mode at [string toupper $corner]"
puts $channel [format "  %-14s %8s %8s" "string end" strings cells]
foreach kind [lsort [array names strings_by]] {
    puts $channel [format "  %-14s %8d %8d" $kind $strings_by($kind) $cells_by($kind)]
}
close $channel
