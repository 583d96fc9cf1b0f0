# Settings and procedures shared by every step of both levels

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $env(PLATFORM_DIR)

# libraries and views
proc read_libraries {{extra_lefs {}} {extra_libs {}}} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(RAM_LEF)
    foreach lef $extra_lefs {
        read_lef $lef
    }
    foreach lib $::env(SLOW_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(RAM_LIB)
    foreach lib $extra_libs {
        read_liberty $lib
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

# Every endpoint and input must be constrained. Until the scan chains are stitched, the scan
# outputs are tied low and have no path, so those ports alone may stand unconstrained.
proc check_constrained {{unstitched {}}} {
    with_output_to_variable report {check_setup -verbose}
    set section ""
    set faults {}
    set excused 0
    foreach line [split $report "\n"] {
        if {[regexp {^Warning: (.*)$} $line -> section]} {
            continue
        }
        set name [string trim $line]
        if {$name eq ""} continue
        set allowed 0
        if {[string match "*unconstrained endpoints*" $section]} {
            foreach pattern $unstitched {
                if {[string match $pattern $name]} {
                    set allowed 1
                }
            }
        }
        if {$allowed} {
            incr excused
        } else {
            lappend faults "$section $name"
        }
    }
    if {$excused} {
        puts "check_setup: $excused unstitched scan outputs are left unconstrained"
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
    array set vt {L 0 R 0 SL 0}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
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
    puts $channel [format "macro area       %10.1f um2" $macro_area]
    puts $channel [format "core area        %10.1f um2" $core_area]
    puts $channel [format "utilization      %10.1f %%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    foreach flavour {L R SL} {
        puts $channel [format "%-4s cells       %8d %5.1f %%" ${flavour}VT $vt($flavour) [expr {100.0 * $vt($flavour) / max($cells, 1)}]]
    }
    close $channel
}
