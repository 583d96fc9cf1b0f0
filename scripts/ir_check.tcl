# Static IR drop of one level at 1.25 times the worse of the forward workload and BIST

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level $env(LEVEL)
source $flow_dir/$level/setup.tcl
set reports $env(IR_REPORTS)
file mkdir $reports

set supply 0.7
set limit_pct [dict get {attn_slice 0.6 attn_engine 2.4} $level]
set load_factor 1.25
set macro_power 3e-3
set memory_master fakeram_256x128
# a feed point covers the M9 strap's width
set bump_point_size 1.6

proc fail {message} {
    puts "IR check failed: $message"
    exit 1
}

proc require {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
    return $file
}

# inputs. With IR_SIGNOFF_POWER the load is the sign-off's own instead: every instance at the
# power of the sign-off's power report, each slice at IR_SIGNOFF_SLICE_MW, at 1.0 times, so that
# the two analyses can be compared on one load.
set signoff_load [expr {[info exists env(IR_SIGNOFF_POWER)] && $env(IR_SIGNOFF_POWER) ne ""}]
if {$signoff_load} {
    set loads {signoff}
    set load_factor 1.0
    set limit_pct [expr {$limit_pct / 1.25}]
} else {
    set loads {workload bist}
    set activity_files [dict create workload [require $env(IR_WORKLOAD)] bist [require $env(IR_BIST)]]
}
if {$level eq "attn_engine"} {
    read_libraries [list [require $env(IR_SLICE_LEF)]] \
        [list [require [format $env(IR_SLICE_LIB) tt]]] tt
    if {!$signoff_load} {
        set slice_power_file [require $env(IR_SLICE_POWER)]
    }
} else {
    read_libraries {} {} tt
}
read_db [require $env(IR_DB)]
# The power of each load is computed with the parasitics and constraints; the sign-off's load
# comes with its powers.
if {!$signoff_load} {
    set_wire_values
    read_spef [require $env(IR_SPEF)]
    set ::clock_tree_built 1
    read_constraints $sdc func
    set_propagated_clock [all_clocks]
}

# The grid takes the kit's sheet resistance of each metal and the resistance of each cut, the
# values that the sign-off's drop analysis also uses, in place of the wire values set for timing.
set kit_resistance {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
dict for {layer ohms} $kit_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The analysis would also feed each rail over all of its pins, so the pin shapes become plain
# wires of the rail and only the sources below feed it.
foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    set pin_boxes($net_name) {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
                lappend pin_boxes($net_name) [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $bpin
        }
    }
    if {[llength [$net getBTerms]] == 0} {
        fail "$net_name has no pin"
    }
}

# A test case edits the design here, to show that the check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

# Switching activity from the simulator's SAIF file: toggles and time at 1 for each traced bit
# of the engine, keyed by its path below the engine (u_slice0.u_value_accum.term_q[8][17]).
proc read_activity {file} {
    set scope ir_bench.bench.dut
    set channel [open $file r]
    set path {}
    set open {}
    set inside 0
    set activity [dict create]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "(INSTANCE *" $line]} {
            lappend path [string map {\\ {}} [string range $line 10 end]]
            lappend open instance
            if {[join $path .] eq $scope} {
                set inside [llength $path]
            }
        } elseif {[lindex $path end] eq "u_ram"} {
            # the memory model's contents, which the macro's fixed power stands for
            if {$line eq ")"} {
                if {[lindex $open end] eq "instance"} {
                    set path [lrange $path 0 end-1]
                }
                set open [lrange $open 0 end-1]
            } elseif {[string match "(*" $line] && [string first " " $line] < 0} {
                lappend open [string range $line 1 end]
            }
        } elseif {[string match "(*" $line] && [string first " " $line] < 0} {
            lappend open [string range $line 1 end]
        } elseif {$line eq ")"} {
            if {[lindex $open end] eq "instance"} {
                set path [lrange $path 0 end-1]
                if {[llength $path] < $inside} {
                    set inside 0
                }
            }
            set open [lrange $open 0 end-1]
        } elseif {$inside && [regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$} $line -> name high toggles]} {
            set key [join [concat [lrange $path $inside end] [list [string map {\\ {}} $name]]] .]
            dict set activity $key [list $toggles $high]
        }
    }
    close $channel
    if {![dict exists $activity clk]} {
        fail "$file holds no engine clock under $scope"
    }
    return $activity
}

# The window is measured on the engine's clock: two toggles and one period at 1 per cycle.
proc window_of {activity} {
    lassign [dict get $activity clk] toggles high
    return [list [expr {$toggles / 2}] [expr {2.0 * $high}]]
}

# Register outputs, inputs and memory outputs take the simulated toggle rate and duty of
# the RTL signal of the same name, and the power tool carries them through the logic.
# A register's name is its RTL signal's with synthesis's suffix ($_DFF_P_); the scan flops
# give QN, whose duty is the complement.
proc annotate {activity prefix} {
    lassign [window_of $activity] cycles window
    set registers 0
    set missed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set plain [string map {\\ {}} $name]
        set master [$inst getMaster]
        if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} $plain -> signal]} {
            incr registers
            if {![dict exists $activity $prefix$signal]} {
                lappend missed $plain
                continue
            }
            lassign [dict get $activity $prefix$signal] toggles high
            set duty [expr {$high / $window}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                set_power_activity -pins [sta::find_pin $name/$pin] -activity [expr {double($toggles) / $cycles}] \
                    -duty [expr {$pin eq "QN" ? 1.0 - $duty : $duty}]
            }
        } elseif {[$master isBlock]} {
            set scope [expr {[$master getName] eq $::memory_master ? "[file rootname $plain].read_data" : "$plain."}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal]} continue
                set pin [[$iterm getMTerm] getName]
                regsub {^rd_out} $pin {} bit
                set key [expr {[$master getName] eq $::memory_master ? "$prefix$scope$bit" : "$prefix$scope$pin"}]
                if {![dict exists $activity $key]} continue
                lassign [dict get $activity $key] toggles high
                set_power_activity -pins [sta::find_pin $name/$pin] -activity [expr {double($toggles) / $cycles}] \
                    -duty [expr {$high / $window}]
            }
        }
    }
    foreach port [all_inputs -no_clocks] {
        set key $prefix[get_full_name $port]
        if {![dict exists $activity $key]} continue
        lassign [dict get $activity $key] toggles high
        set_power_activity -input_ports $port -activity [expr {double($toggles) / $cycles}] -duty [expr {$high / $window}]
    }
    return [list $registers $missed]
}

# A memory is active when its enable is asserted in the window.
proc memory_active {activity prefix inst} {
    set key $prefix[file rootname [string map {\\ {}} [$inst getName]]].enable
    if {![dict exists $activity $key]} {
        fail "no enable of [$inst getName] in the activity file"
    }
    expr {[lindex [dict get $activity $key] 1] > 0}
}

# Power of every instance at the load: cells and idle memories as the power tool gives them,
# active memories at 3 mW, slices at the total of their own run, all times 1.25
proc load_power {activity prefix slice_power} {
    set powers [dict create]
    set cells 0.0
    set memories 0.0
    set active 0
    set corner [sta::cmd_corner]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master eq $::memory_master && [memory_active $activity $prefix $inst]} {
            set power $::macro_power
            incr active
        } elseif {[dict exists $slice_power $name]} {
            set power [dict get $slice_power $name]
        } else {
            set power [lindex [sta::instance_power [sta::find_instance $name] $corner] 3]
        }
        set power [expr {$::load_factor * $power}]
        dict set powers $name $power
        if {$master eq $::memory_master} {
            set memories [expr {$memories + $power}]
        } elseif {![dict exists $slice_power $name]} {
            set cells [expr {$cells + $power}]
        }
    }
    return [list $powers $cells $memories $active]
}

# Sources of a rail. The engine is fed at the bumps' points on its M9 straps, the same points
# that the sign-off's drop analysis takes from its configuration. A slice is fed through its M6
# pins, which meet the top's M7 straps of the same rail every 5.4 um.
proc bump_points {net} {
    set text [read [open [require $::env(IR_BUMPS)]]]
    set first [string first "sources.$net = \[" $text]
    set last [string first "\n\]" $text $first]
    if {$first < 0 || $last < 0} {
        fail "no $net sources in $::env(IR_BUMPS)"
    }
    set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} [string range $text $first $last]]
    if {[llength $points] == 0} {
        fail "no M9 points for $net in $::env(IR_BUMPS)"
    }
    return [lmap {match x y} $points {list $x $y}]
}
proc feed_rail {net file} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set boxes {}
    if {$::level eq "attn_engine"} {
        set half [ord::microns_to_dbu [expr {$::bump_point_size / 2}]]
        foreach point [bump_points $net] {
            lassign $point x y
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            lappend boxes [list M9 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        }
    } else {
        set pitch [ord::microns_to_dbu 5.4]
        set half [ord::microns_to_dbu 0.25]
        foreach box $::pin_boxes($net) {
            lassign $box layer x0 y0 x1 y1
            if {$layer ne $::grid_pin_layer} continue
            for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
                lappend boxes [list $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1]
            }
        }
    }
    if {[llength $boxes] == 0} {
        fail "no sources found for $net"
    }
    set pin [odb::dbBPin_create [lindex [[$block findNet $net] getBTerms] 0]]
    set channel [open $file w]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
        puts $channel [format "%s %.3f %.3f %.3f %.3f" $layer {*}[lmap value [lrange $box 1 end] {ord::dbu_to_microns $value}]]
    }
    close $channel
    $pin setPlacementStatus FIRM
    return [llength $boxes]
}

# One rail at one load: the worst drop at any cell's or memory's supply pin, from the voltage
# file that the analysis writes, and where it falls
proc analyze_rail {net load total} {
    set voltages $::reports/ir_${load}_$net.csv
    file delete $voltages
    # IR_CURRENTS also writes each segment's current, to see where the current flows
    set currents {}
    if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS) ne ""} {
        set currents [list -enable_em -em_outfile $::reports/ir_${load}_${net}_currents.csv]
    }
    if {[catch {analyze_power_grid -net $net -voltage_file $voltages {*}$currents} message]} {
        fail "analysis of $net at the $load load: $message"
    }
    if {![file exists $voltages]} {
        fail "the analysis of $net at the $load load wrote no voltages"
    }
    set channel [open $voltages r]
    gets $channel
    set worst -1.0
    set where {}
    set pins 0
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line in $voltages: $line"
        }
        lassign $fields inst terminal layer x y volts
        incr pins
        set pin_drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
        if {$pin_drop > $worst} {
            set worst $pin_drop
            set where [list [string map {\\ {}} $inst] $x $y]
        }
    }
    close $channel
    if {$pins == 0} {
        fail "the analysis of $net at the $load load gave no pin voltages"
    }
    return [list $worst $total {*}$where]
}

# The sign-off's load, from its power report (instance, cell, internal, switching, leakage and
# total watts), with the slices at the power given for each
proc signoff_power {} {
    set channel [open [require $::env(IR_SIGNOFF_POWER)] r]
    gets $channel header
    if {[lindex [split $header \t] end] ne "total_w"} {
        fail "$::env(IR_SIGNOFF_POWER) does not end its columns with total_w"
    }
    set listed [dict create]
    set cells 0.0
    set memories 0.0
    set active 0
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "unparsed line in $::env(IR_SIGNOFF_POWER): $line"
        }
        lassign $fields name master internal switching leakage power
        if {$master eq "attn_slice"} {
            set power [expr {$::env(IR_SIGNOFF_SLICE_MW) * 1e-3}]
        } elseif {$master eq $::memory_master} {
            set memories [expr {$memories + $power}]
            incr active
        } else {
            set cells [expr {$cells + $power}]
        }
        dict set listed [string map {\\ {}} $name] $power
    }
    close $channel
    set powers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {![dict exists $listed $plain]} {
            fail "[$inst getName] is not in $::env(IR_SIGNOFF_POWER)"
        }
        dict set powers [$inst getName] [dict get $listed $plain]
    }
    return [list $powers $cells $memories $active]
}

# activity and power of each load
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_power [dict create]
if {$level eq "attn_engine" && !$signoff_load} {
    set channel [open $slice_power_file r]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line load inst cells memories
        dict set slice_power $load $inst [expr {$cells + $memories}]
    }
    close $channel
    foreach load $loads {
        foreach inst $slice_instances {
            if {![dict exists $slice_power $load $inst]} {
                fail "$slice_power_file gives no $load power for $inst"
            }
        }
    }
}

# The rails are fed only at their sources, as pins of their own.
foreach net {VDD VSS} {
    feed_rail $net $reports/ir_sources_$net.txt
}

set summary {}
set slice_lines {}
foreach load $loads {
    if {$load eq "signoff"} {
        lassign [signoff_power] worst_powers cells memories active
        set worst_total [tcl::mathop::+ {*}[dict values $worst_powers]]
        dict set summary $load [list $design 0 $worst_total $cells $memories $active]
    } else {
        set activity [read_activity [dict get $activity_files $load]]
        lassign [window_of $activity] cycles
        set prefixes [expr {$level eq "attn_slice" ? [lmap inst $slice_instances { string cat $inst . }] : [list {}]}]
        set worst_total -1.0
        foreach prefix $prefixes {
            lassign [annotate $activity $prefix] registers missed
            if {$registers == 0 || [llength $missed] > 0.05 * $registers} {
                fail "[llength $missed] of $registers registers have no activity in the $load file (first [lindex $missed 0])"
            }
            lassign [load_power $activity $prefix \
                [expr {$level eq "attn_engine" ? [dict get $slice_power $load] : {}}]] powers cells memories active
            set total [expr {[tcl::mathop::+ {*}[dict values $powers]]}]
            set name [expr {$prefix eq "" ? $design : [string trimright $prefix .]}]
            puts [format "%-9s %-10s cells %6.2f mW, memories %6.2f mW (%d active), total %6.2f mW at %.2f times, %d of %d registers annotated" \
                $load $name [expr {$cells * 1e3}] [expr {$memories * 1e3}] $active [expr {$total * 1e3}] $load_factor \
                [expr {$registers - [llength $missed]}] $registers]
            lappend slice_lines [format "%-9s %-10s %.6e %.6e %d" $load $name [expr {$cells / $load_factor}] \
                [expr {$memories / $load_factor}] $active]
            if {$total > $worst_total} {
                set worst_total $total
                set worst_powers $powers
                set worst_name $name
                set worst_figures [list $cells $memories $active]
            }
        }
        unset activity
        dict set summary $load [list $worst_name $cycles $worst_total {*}$worst_figures]
    }

    # drop at this load
    dict for {name power} $worst_powers {
        set_pdnsim_inst_power -inst $name -power $power
    }
    foreach net {VDD VSS} {
        dict set summary $load $net [analyze_rail $net $load $worst_total]
    }
}

# The slice's own totals at 1.0 times, for the engine's run
if {$level eq "attn_slice" && !$signoff_load} {
    set channel [open $reports/ir_slice_power.txt w]
    puts $channel "# load instance cells_W memories_W active_memories, at 1.0 times"
    puts $channel [join $slice_lines "\n"]
    close $channel
}

# report and verdict: each rail against the limit at the worse load
set limit [expr {$limit_pct / 100.0 * $supply}]
set channel [open $reports/ir_drop.txt w]
puts $channel [format "%s static IR drop at %.2f times the load, %.2f V supply, limit %.1f %% (%.2f mV)" \
    $level $load_factor $supply $limit_pct [expr {$limit * 1e3}]]
puts $channel ""
puts $channel [format "%-9s %-10s %6s %9s %9s %6s %9s %9s %9s" load activity cycles "cells mW" "mems mW" active \
    "total mW" "VDD mV" "VSS mV"]
foreach load $loads {
    lassign [dict get $summary $load] name cycles total cells memories active
    puts $channel [format "%-9s %-10s %6d %9.2f %9.2f %6d %9.2f %9.3f %9.3f" $load $name $cycles [expr {$cells * 1e3}] \
        [expr {$memories * 1e3}] $active [expr {$total * 1e3}] [expr {[lindex [dict get $summary $load VDD] 0] * 1e3}] \
        [expr {[lindex [dict get $summary $load VSS] 0] * 1e3}]]
}
puts $channel ""
set faults {}
foreach net {VDD VSS} {
    set worst -1.0
    foreach load $loads {
        lassign [dict get $summary $load $net] drop total inst x y
        if {$drop > $worst} {
            set worst $drop
            set line [format "%s worst drop %.3f mV (%.3f %%) at the %s load, at %s (%s, %s um), %.2f mW analyzed" \
                $net [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply}] $load $inst $x $y [expr {$total * 1e3}]]
        }
    }
    puts $channel $line
    puts $line
    if {$worst > $limit} {
        lappend faults [format "%s drops %.3f %% against %.1f %%" $net [expr {100.0 * $worst / $supply}] $limit_pct]
    }
}
close $channel

if {[llength $faults]} {
    fail "$level: [join $faults {, }]"
}
puts "IR check passed: $level within $limit_pct %"
