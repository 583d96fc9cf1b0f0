# Settings and procedures shared by every step of both levels

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $env(PLATFORM_DIR)

# libraries and views, at one corner or several; a block's Liberty name holds %s for the corner
proc read_libraries {{extra_lefs {}} {extra_libs {}} {corners ss}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(RAM_LEF)
    foreach lef $extra_lefs {
        read_lef $lef
    }
    set cell_libs {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS}
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib $::env([dict get $cell_libs $corner]) {
            read_liberty {*}$option $lib
        }

        # The memory has a typical view only, which serves every corner under a wider derate.
        read_liberty {*}$option $::env(RAM_LIB)
        foreach lib $extra_libs {
            read_liberty {*}$option [format $lib $corner]
        }
    }
}

# wire values of the kit
proc set_wire_values {} {
    source $::platform_dir/setRC.tcl

    # M8 and M9 carry no resistance in the kit's tables, which stops the grid check.
    # These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints are read with every object lookup made strict: each pattern of a lookup must match
# something, so a name in the SDC that matches nothing stops the run instead of leaving a warning.
proc strict_lookup {command args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
            lappend options $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            set patterns $word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [::strict_$command -quiet {*}$options $pattern]]} {
                error "constraint matches nothing: $command $pattern"
            }
        }
    }
    ::strict_$command {*}$args
}

proc read_constraints {sdc mode} {
    set ::SIGNOFF_MODE $mode
    set ::env(SIGNOFF_MODE) $mode
    set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $lookups {
        rename $command ::strict_$command
        interp alias {} $command {} strict_lookup $command
    }
    set failed [catch {read_sdc $sdc} message]
    foreach command $lookups {
        rename $command {}
        rename ::strict_$command $command
    }
    if {$failed} {
        error "$sdc ($mode): $message"
    }
}

# Every endpoint and input must be constrained. The report lists the offenders under a Warning
# line for each kind; the tool's own messages may come in between. Spare flops have no clock
# until an ECO gives them one, so they are left out.
proc check_constrained {} {
    with_output_to_variable report {check_setup -verbose}
    set faults {}
    foreach line [split $report "\n"] {
        set line [string trim $line]
        if {[string match {*spare_g*_flop*} $line]} continue
        if {$line ne "" && ![string match Warning:* $line] && ![string match {\[*\]*} $line]} {
            lappend faults $line
        }
    }
    if {[llength $faults]} {
        puts $report
        error "check_setup: [llength $faults] unconstrained endpoints, inputs or clocks"
    }
}

# Every supply pin must be on VDD or VSS; global_connect alone does not tell.
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# place_macro snaps a macro's pins onto their tracks, which can move it up to one track out of
# the core. Such a macro goes back one track.
proc place_macro_inside {name x y orientation} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch 0.048
    set inst [[ord::get_db_block] findInst $name]
    for {set try 0} {$try < 3} {incr try} {
        $inst setPlacementStatus NONE
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set box [[[ord::get_db_block] findInst $name] getBBox]
        set dx 0.0
        set dy 0.0
        if {[$box xMax] > [$core xMax]} { set dx -$pitch }
        if {[$box yMax] > [$core yMax]} { set dy -$pitch }
        if {[$box xMin] < [$core xMin]} { set dx $pitch }
        if {[$box yMin] < [$core yMin]} { set dy $pitch }
        if {$dx == 0 && $dy == 0} {
            return
        }
        set x [expr {$x + $dx}]
        set y [expr {$y + $dy}]
    }
}

# Macros must lie inside the core, apart from each other, on the manufacturing grid and upright.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {![string match FIRM [$inst getPlacementStatus]]
            && ![string match LOCKED [$inst getPlacementStatus]]} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MY MX R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
}

# cells, utilization and the share of each Vt
proc report_cells {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set tap_area 0.0
    set spares 0
    set spare_area 0.0
    array set vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[is_spare $inst]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
        } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
                incr vt($flavour)
            }
        }
    }
    set channel [open $file w]
    puts $channel [format "cells            %8d" $cells]
    puts $channel [format "cell area        %10.1f um2" $cell_area]
    puts $channel [format "tap area         %10.1f um2" $tap_area]
    puts $channel [format "spare cells      %8d" $spares]
    puts $channel [format "spare area       %10.1f um2" $spare_area]
    puts $channel [format "macro area       %10.1f um2" $macro_area]
    puts $channel [format "core area        %10.1f um2" $core_area]
    puts $channel [format "utilization      %10.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    puts $channel [format "with spares      %10.1f %%" \
        [expr {100.0 * ($cell_area + $spare_area + $tap_area + $macro_area) / $core_area}]]
    foreach flavour {L R SL} {
        puts $channel [format "%-4s cells       %8d %5.1f %%" ${flavour}VT $vt($flavour) [expr {100.0 * $vt($flavour) / max($cells, 1)}]]
    }
    close $channel
}

# Memories come off the clock before the tree is built, so that the tree builder does not give
# them a macro tree of their own (which clocked them up to 150 ps apart from their registers).
proc detach_memory_clocks {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match fakeram* [[$inst getMaster] getName]]} continue
        set pin [$inst findITerm clk]
        lappend detached [list $pin [$pin getNet]]
        $pin disconnect
    }
    return $detached
}

# Each memory then goes back on the tree of its own clock net, through a buffer of its own
# beside its clock pin. The buffer hangs where the nearest leaf buffer does, so the memory is
# clocked with the registers around it, and its 25 fF pin slows no leaf.
proc attach_memory_clocks {detached} {
    set block [ord::get_db_block]
    set index 0
    foreach entry $detached {
        lassign $entry pin net
        set memory [$pin getInst]
        set box [$pin getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
        set nearest ""
        foreach leaf [clock_leaves $net] {
            set driver [net_driver $leaf]
            if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
            if {![llength [lmap iterm [$leaf getITerms] {
                expr {[is_register [$iterm getInst]] ? $iterm : [continue]}}]]} continue
            set place [$driver getBBox]
            set distance [expr {abs([$place xCenter] - $x) + abs([$place yCenter] - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $driver
                set best $distance
            }
        }
        if {$nearest eq ""} {
            error "no leaf of [$net getName] for [$memory getName]"
        }

        # beside the pin, outside the memory's edge that holds it, 5 um out: clear of the halo's
        # rails, which end at the memory and reach the grid only at the far side
        set edge [$memory getBBox]
        set offset [ord::microns_to_dbu 5.0]
        set x [expr {abs($x - [$edge xMin]) < abs($x - [$edge xMax]) ? [$edge xMin] - $offset : [$edge xMax] + $offset}]
        set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_memory_[incr index]"]
        set memory_net [odb::dbNet_create $block "clknet_memory_$index"]
        $memory_net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $memory_net
        $pin connect $memory_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "[$memory getName] clocked beside [$nearest getName]"
    }
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# nets of a clock below a net, through the buffers and inverters of its tree
proc clock_leaves {net} {
    set leaves [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend leaves {*}[clock_leaves [[$inst findITerm Y] getNet]]
        }
    }
    return $leaves
}

# spare cells, which the ECO flow connects and every count of the design's cells leaves out
proc is_spare {inst} {
    string match spare_g* [$inst getName]
}

proc is_register {inst} {
    regexp {^(SDFH|DFF|DLL|DHL)} [[$inst getMaster] getName]
}

# registers within a few cells downstream of a net
proc loaded_registers {net depth} {
    set found {}
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        if {[[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend found {*}[loaded_registers [$output getNet] [expr {$depth - 1}]]
            }
        }
    }
    lsort -unique $found
}

# registers within a few cells upstream of a pin
proc driving_registers {iterm depth} {
    set found {}
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth == 0} {
        return {}
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[is_register $inst]} {
            lappend found $inst
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend found {*}[driving_registers $input [expr {$depth - 1}]]
            }
        }
    }
    lsort -unique $found
}

# Clock arrival at the registers of port paths on clk against the mean over its registers: the
# port budgets count from that mean.
proc report_port_registers {file limit} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![get_property $pin is_register_clock]} continue
        if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set channel [open $file w]
    puts $channel [format "registers %d, clock arrival mean %.1f, least %.1f, most %.1f" [llength $values] \
        $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    set worst 0.0
    set far 0
    foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
        set name [get_full_name $port]
        if {[string match scan_* $name]} continue
        set bterm [[ord::get_db_block] findBTerm $name]
        if {[$bterm getIoType] eq "INPUT"} {
            set registers [loaded_registers [$bterm getNet] 3]
        } else {
            set registers {}
            foreach iterm [[$bterm getNet] getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[is_register $driver]} {
                    lappend registers $driver
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend registers {*}[driving_registers $input 3]
                    }
                }
            }
        }
        foreach pin [lmap register $registers { string cat [$register getName] /CLK }] {
            if {![dict exists $arrivals $pin]} continue
            set offset [expr {[dict get $arrivals $pin] - $mean}]
            set worst [expr {max($worst, abs($offset))}]
            if {abs($offset) > $limit} {
                incr far
                puts $channel [format "%-24s %-60s %+7.1f" $name $pin $offset]
            }
        }
    }
    puts $channel [format "port registers off the mean by more than %.0f: %d, worst %.1f" $limit $far $worst]
    close $channel
    return $worst
}

# worst slacks and the worst paths of the session's corners
proc report_timing_summary {file} {
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set channel [open $file w]
    puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [expr {$wns * 1e12}] \
        [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
    close $channel
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [expr {$wns * 1e12}] \
        [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
}

# The kit's delay cells are barred with every other xp cell, but they pad hold paths in far
# fewer cells than buffers do.
proc free_hold_cells {} {
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
}

# Detailed routing is started only from a global route whose timing is nearly met.
proc check_routed_timing {floor} {
    set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {$wns < $floor || $hold < $floor} {
        error [format "timing after global routing is %.1f ps setup, %.1f ps hold, below %.0f ps" $wns $hold $floor]
    }
}

# antennas, fill and supplies after detailed routing
proc finish_routing {reports} {
    set violations [check_antennas -report_file $reports/antennas.rpt]
    if {$violations} {
        repair_antennas
        detailed_route -output_drc $reports/route_drc.rpt
        set violations [check_antennas -report_file $reports/antennas.rpt]
    }
    filler_placement $::fill_cells
    global_connect
    check_supplies
    set channel [open $reports/route_summary.txt w]
    puts $channel "antenna violations $violations"
    close $channel
}
