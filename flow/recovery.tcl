# Procedures of the recovery stage on the routed database

# masters, places and pins of every cell and net, to find what a recovery step changed
proc layout_state {} {
    set cells {}
    set nets {}
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set cells [$inst getName] [list [$master getWidth] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return [list $cells $nets]
}

# Nets whose pins changed, or that reach a cell which moved or changed its width, lose their
# wires, so that the router takes them again. A cell that only changed Vt keeps its footprint and
# its wires.
proc unroute_changed {before} {
    lassign $before cells nets
    set block [ord::get_db_block]
    set changed {}
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getWidth] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells $name] && [dict get $cells $name] eq $now} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
            dict set changed $name $net
        }
    }
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return [list $moved [dict size $changed]]
}

# The extraction reaches timing through a SPEF, read once for each corner of the session.
proc read_extracted_parasitics {spef} {
    write_spef $spef
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $spef
    }
}


# Cells that the recovery cannot judge are kept as they are: the hold cells, whose
# paths may be timed only in shift mode or across clocks, every cell in the fan-in of an
# asynchronous reset or set pin, whose removal and recovery checks are not read here, and the
# fan-in of the scan entry latches, whose borrowed time hides their slack.
proc keep_unjudged_cells {} {
    set cells [get_cells -quiet hold*]
    set flops [get_cells -quiet -filter "ref_name =~ DFFASRHQN*" *]
    set ends [get_pins -quiet -of_objects $flops -filter "name == RESETN || name == SETN"]
    set ends [concat $ends [all_registers -level_sensitive -data_pins]]
    if {[llength $ends]} {
        foreach cell [get_fanin -to $ends -flat -only_cells] {
            if {[get_full_name $cell] ne ""} {
                lappend cells $cell
            }
        }
    }
    set_dont_touch $cells
    set ::recovery_kept $cells
}

proc release_unjudged_cells {} {
    unset_dont_touch $::recovery_kept
}

# Masters of the same function by Vt and drive: stem -> list of {drive vt master area}
proc recovery_masters {} {
    set table {}
    foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
        set name [get_name $lib_cell]
        if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> function drive strong vt]} continue
        set usable 1
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {!$usable} continue
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict lappend table $function$strong [list [string map {p .} $drive] $vt $name $area]
    }
    return $table
}

proc output_slack {cell} {
    set worst INF
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Each logic cell off the clock tree takes the slowest Vt that leaves every path through it the
# margin, and then the smallest drive that leaves it the margin and the reserve. A smaller cell is
# moved by legalizing and its nets are routed again, which cost a weak driver up to 34 ps in a
# first run, hence the reserve. A change that misses is taken back at once, and any change that
# lies on a path left under the margin once all are made is taken back too. Sequential cells, the
# clock tree and kept cells are left alone.
proc recover_cells {margin reserve} {
    set masters [recovery_masters]
    set vt_order {SL 0 L 1 R 2}
    set ::recovery_original {}
    foreach cell [get_cells *] {
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
        set name [get_full_name $cell]
        if {[regexp {^clk|^spare_} $name]} continue
        set ref [get_property $cell ref_name]
        if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $ref -> function drive strong vt]} continue
        if {[regexp {^(ICG|SDF|DFF|DHL|DLL|TIE|FILL|DECAP|TAP)} $function]} continue
        if {![dict exists $masters $function$strong]} continue
        set family [dict get $masters $function$strong]
        set current_area [lindex [lsearch -inline -index 2 $family $ref] 3]
        if {$current_area eq ""} continue
        set slack [output_slack $cell]
        if {$slack eq "INF" || $slack < $margin} continue
        set drive [string map {p .} $drive]
        set current $ref

        # slower Vt at the same drive, slowest first
        set slower {}
        foreach entry $family {
            lassign $entry entry_drive entry_vt entry_name
            if {$entry_drive == $drive && [dict get $vt_order $entry_vt] > [dict get $vt_order $vt]} {
                lappend slower [list [dict get $vt_order $entry_vt] $entry_name]
            }
        }
        foreach entry [lsort -integer -decreasing -index 0 $slower] {
            replace_cell $cell [lindex $entry 1]
            if {[output_slack $cell] >= $margin} {
                set current [lindex $entry 1]
                set vt [lindex [lsearch -inline -index 2 $family $current] 1]
                break
            }
            replace_cell $cell $current
        }

        # smaller drives at this Vt or a slower one, smallest first
        set smaller {}
        foreach entry $family {
            lassign $entry entry_drive entry_vt entry_name entry_area
            if {$entry_drive < $drive && $entry_area < $current_area
                && [dict get $vt_order $entry_vt] >= [dict get $vt_order $vt]} {
                lappend smaller [list $entry_drive [expr {-[dict get $vt_order $entry_vt]}] $entry_name]
            }
        }
        foreach entry [lsort -real -index 0 [lsort -integer -index 1 $smaller]] {
            replace_cell $cell [lindex $entry 2]
            if {[output_slack $cell] >= $margin + $reserve} {
                set current [lindex $entry 2]
                break
            }
            replace_cell $cell $current
        }
        if {$current ne $ref} {
            dict set ::recovery_original $name [list $cell $ref]
        }
    }
    take_back_under $margin
    report_recovery
}


# Changed cells that lie on a path under the margin go back to their first master.
proc take_back_under {margin} {
    set taken_back 0
    for {set round 0} {$round < 20} {incr round} {
        set found 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach pin [[$path path] pins] {
                set name [get_full_name [get_property $pin instance]]
                if {[dict exists $::recovery_original $name]} {
                    lassign [dict get $::recovery_original $name] cell ref
                    replace_cell $cell $ref
                    dict unset ::recovery_original $name
                    incr found
                }
            }
        }
        incr taken_back $found
        if {!$found} break
    }
    puts "recovery: $taken_back cells taken back on paths under [format %.1f $margin] ps"
}

proc report_recovery {} {
    set swapped 0
    set downsized 0
    dict for {name entry} $::recovery_original {
        lassign $entry cell ref
        regexp {x([0-9p]+)f?_ASAP7} $ref -> before
        regexp {x([0-9p]+)f?_ASAP7} [get_property $cell ref_name] -> after
        if {$before eq $after} {
            incr swapped
        } else {
            incr downsized
        }
    }
    puts "recovery: $swapped cells at a slower Vt, $downsized at a smaller drive"
}

# legal places, and new wires for the nets that changed
proc route_changes {before reports} {
    detailed_placement
    check_placement
    lassign [unroute_changed $before] moved rerouted
    puts "recovery: $moved cells changed size or place, $rerouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 0
}

# Hold buffers that the final wires no longer need. A string of hold cells runs from a driver
# through cells that each drive only the next, up to the net of its loads. Without some of its
# cells each path through the string would lose their delay, so cells are taken off, longest
# delay first, while the string's worst hold slack over the given modes, less the delay taken
# off, keeps the margin and the guard. The guard covers the new wire from the driver to the
# loads. Only strings whose loads are all data pins of flops or memories are taken, so that no
# path runs through two of them and each string's slack is its own. Strings that end at an
# asynchronous reset or set pin, at a latch, at logic or at a port are kept.
proc hold_string_cells {} {
    set block [ord::get_db_block]
    set strings {}
    foreach inst [$block getInsts] {
        if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} continue
        set input [recovery_single_pin $inst input]
        set output [recovery_single_pin $inst output]
        if {$input eq "" || $output eq ""} continue
        set input_net [$input getNet]
        set driver [net_driver $input_net]
        if {$driver ne "" && [regexp {^hold[0-9]+$} [$driver getName]]
            && [llength [$input_net getITerms]] == 2 && ![llength [$input_net getBTerms]]} continue
        set cells [list $inst]
        set net [$output getNet]
        while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [regexp {^hold[0-9]+$} [[$iterm getInst] getName]]
                    && ![[$iterm getInst] isDoNotTouch]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            lappend cells $next
            set net [[recovery_single_pin $next output] getNet]
        }
        set kept 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin in {RESETN SETN} || ![regexp {^(SDFH|DFF|fakeram)} [$master getName]]} {
                set kept 1
            }
        }
        if {[llength [$net getBTerms]]} {
            set kept 1
        }
        if {!$kept} {
            lappend strings $cells
        }
    }
    return $strings
}

proc recovery_single_pin {inst direction} {
    set found ""
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            if {$found ne ""} {
                return ""
            }
            set found $iterm
        }
    }
    return $found
}

proc recovery_least_arrival {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

# worst hold slack and each cell's delay of every string, in ps, in the mode now read
proc hold_string_timing {strings} {
    set result {}
    foreach cells $strings {
        set last [lindex $cells end]
        set out_pin [get_pins [get_full_name [get_cells [$last getName]]]/[[[recovery_single_pin $last output] getMTerm] getName]]
        set slack [get_property $out_pin slack_min]
        set delays {}
        foreach inst $cells {
            set cell [get_cells [$inst getName]]
            set a [recovery_least_arrival [get_pins [get_full_name $cell]/[[[recovery_single_pin $inst input] getMTerm] getName]]]
            set y [recovery_least_arrival [get_pins [get_full_name $cell]/[[[recovery_single_pin $inst output] getMTerm] getName]]]
            lappend delays [expr {$a eq "" || $y eq "" ? "" : [sta::time_ui_sta [expr {$y - $a}]] * 1e12}]
        }
        lappend result [list $slack $delays]
    }
    return $result
}

# modes: list of mode names whose constraints are read in turn; margin and guard in ps
proc remove_surplus_hold {sdc modes margin guard} {
    set strings [hold_string_cells]
    set worst {}
    set delay {}
    foreach mode $modes {
        read_constraints $sdc $mode
        set_propagated_clock [all_clocks]
        set index 0
        foreach timing [hold_string_timing $strings] {
            lassign $timing slack delays
            if {![string is double -strict $slack] || abs($slack) >= 1e6} {
                set slack ""
            }
            if {$mode eq [lindex $modes 0]} {
                lappend worst $slack
                lappend delay $delays
            } else {
                set before [lindex $worst $index]
                if {$slack ne "" && ($before eq "" || $slack < $before)} {
                    lset worst $index $slack
                }
                set merged {}
                foreach old [lindex $delay $index] new $delays {
                    lappend merged [expr {$old eq "" || $new eq "" ? "" : max($old, $new)}]
                }
                lset delay $index $merged
            }
            incr index
        }
    }
    set removed 0
    set strings_touched 0
    foreach cells $strings slack $worst delays $delay {
        # a string whose every path is untimed is kept
        if {$slack eq "" || "" in $delays} continue
        set spare [expr {$slack - $margin - $guard}]
        set order [lsort -real -decreasing -index 1 [lmap inst $cells d $delays {list $inst $d}]]
        set taken {}
        foreach entry $order {
            lassign $entry inst d
            if {$d <= $spare} {
                set spare [expr {$spare - $d}]
                lappend taken $inst
            }
        }
        if {[llength $taken]} {
            incr strings_touched
        }
        foreach inst $taken {
            set input_net [[recovery_single_pin $inst input] getNet]
            set output_net [[recovery_single_pin $inst output] getNet]
            set loads [lmap iterm [$output_net getITerms] {expr {[$iterm getInst] eq $inst ? [continue] : $iterm}}]
            odb::dbInst_destroy $inst
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input_net
            }
            odb::dbNet_destroy $output_net
            incr removed
        }
    }
    puts "recovery: $removed hold cells taken off [llength $strings] strings ($strings_touched touched), margin [format %.1f $margin] ps and guard [format %.1f $guard] ps"
}

# After the last routing, changed cells on paths that fell under the margin get their first Vt
# back at their present drive. A Vt change keeps the footprint and the wires, so no net is routed
# again and the extraction stands.
proc restore_vt_under {margin} {
    set restored 0
    for {set round 0} {$round < 20} {incr round} {
        set found 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach pin [[$path path] pins] {
                set name [get_full_name [get_property $pin instance]]
                if {![dict exists $::recovery_original $name]} continue
                lassign [dict get $::recovery_original $name] cell ref
                regexp {_ASAP7_75t_(R|L|SL)$} $ref -> first_vt
                set current [get_property $cell ref_name]
                set faster [regsub {_ASAP7_75t_(R|L|SL)$} $current "_ASAP7_75t_$first_vt"]
                set current_master [[ord::get_db] findMaster $current]
                set faster_master [[ord::get_db] findMaster $faster]
                if {$faster eq $current || $faster_master eq "NULL"
                    || [$faster_master getWidth] != [$current_master getWidth]} continue
                replace_cell $cell $faster
                if {$faster eq $ref} {
                    dict unset ::recovery_original $name
                }
                incr found
            }
        }
        incr restored $found
        if {!$found} break
    }
    puts "recovery: $restored cells given their first Vt back on paths under [format %.1f $margin] ps"
}

# Paths still under the margin after that take their other logic and repair cells to SLVT at the
# present drive, which again keeps every footprint and wire. Hold cells, registers, clock cells
# and spares are left as they are.
proc fastest_vt_under {margin} {
    set swapped 0
    for {set round 0} {$round < 20} {incr round} {
        set found 0
        foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 \
                -endpoint_path_count 1] {
            foreach pin [[$path path] pins] {
                set cell [get_property $pin instance]
                set name [get_full_name $cell]
                if {[regexp {^(clk|spare_|hold[0-9])} $name]} continue
                set instance [sta::sta_to_db_inst $cell]
                if {$instance eq "NULL" || [$instance isDoNotTouch]} continue
                set current [get_property $cell ref_name]
                if {[regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $current]} continue
                if {![regexp {_ASAP7_75t_(R|L)$} $current]} continue
                set faster [regsub {_ASAP7_75t_(R|L)$} $current "_ASAP7_75t_SL"]
                set current_master [[ord::get_db] findMaster $current]
                set faster_master [[ord::get_db] findMaster $faster]
                if {$faster_master eq "NULL" || [$faster_master getWidth] != [$current_master getWidth]} continue
                replace_cell $cell $faster
                incr found
            }
        }
        incr swapped $found
        if {!$found} break
    }
    puts "recovery: $swapped cells moved to SLVT on paths still under [format %.1f $margin] ps"
}
