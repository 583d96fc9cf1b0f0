# Holds a placed level, or the database given as DB, and the flow's settings to the floorplan
# targets

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level $env(LEVEL)
source $flow_dir/$level/setup.tcl

set block_lefs {}
set block_libs {}
if {$level eq "attn_engine"} {
    set block_lefs [list $block_dir/attn_slice.lef]
}
read_libraries $block_lefs $block_libs
read_db [expr {[info exists env(DB)] ? $env(DB) : "$level_dir/place.odb"}]

# A test case edits the design here, to show that each check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

set faults {}
proc fault {text} {
    lappend ::faults $text
}
proc um {value} {
    ord::dbu_to_microns $value
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# limits of the specification
set limits [read [open $root_dir/signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer
proc level_of {layer} {
    [[ord::get_db_tech] findLayer $layer] getRoutingLevel
}

# outline
set aspect [expr {$level eq "attn_slice" ? $core_height / $core_width : $core_width / $core_height}]
if {abs($aspect - 2.0) > 0.02} {
    fault [format "outline is %.2f:1, not 2:1" $aspect]
}

# utilization, without the fill of a routed database
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $fill_cells} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
if {$level eq "attn_slice" && abs($utilization - 52.0) > 2.0} {
    fault [format "utilization %.1f%%, not 52%% within 2 points" $utilization]
}

# macros: upright, in place, with their keep-out free of cells
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        if {[$inst getOrient] ni {R0 MY}} {
            fault "[$inst getName] is not upright ([$inst getOrient])"
        }
    }
}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            fault "[$inst getName] lies in the keep-out of [$macro getName]"
            break
        }
    }
}

# The west edge of each macro, its orientation, and its row
proc macro_row {pattern} {
    set row {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend row [list [[$inst getBBox] xMin] $inst]
        }
    }
    lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }
}

if {$level eq "attn_slice"} {
    # rows of four: flush outer macros, middle pair back to back, pins facing across each channel
    set rows [list [macro_row *.u_value*] [macro_row *.u_key*]]
    foreach row $rows name {value key} {
        if {[llength $row] != 4} {
            fault "the $name row holds [llength $row] macros, not 4"
            continue
        }
        set orients [lmap inst $row { $inst getOrient }]
        if {$orients ne {MY R0 MY R0}} {
            fault "the $name row is oriented $orients, not MY R0 MY R0"
        }
        set boxes [lmap inst $row { $inst getBBox }]
        if {[[lindex $boxes 0] xMin] != [$core xMin] || [[lindex $boxes 3] xMax] != [$core xMax]} {
            fault "the $name row does not reach both core edges"
        }
        if {[[lindex $boxes 1] xMax] != [[lindex $boxes 2] xMin]} {
            fault "the middle macros of the $name row do not stand back to back"
        }
    }

    # the value row against the north edge, the key row under it with the planned gap
    set rows_complete [expr {[llength [lindex $rows 0]] == 4 && [llength [lindex $rows 1]] == 4}]
    if {$rows_complete} {
        set value_box [[lindex $rows 0 0] getBBox]
        set key_box [[lindex $rows 1 0] getBBox]
        if {[um [expr {[$core yMax] - [$value_box yMax]}]] > 0.3} {
            fault "the value row does not reach the north edge of the core"
        }
        set gap [um [expr {[$value_box yMin] - [$key_box yMax]}]]
        if {$gap < 0 || $gap > $macro_row_gap + 0.1} {
            fault [format "the key row stands %.2f um under the value row, not %.2f" $gap $macro_row_gap]
        }
    }
} else {
    # slices west to east, channels of at most 12 um
    set slices [lmap name $slice_instances { $block findInst $name }]
    set east ""
    foreach slice $slices name $slice_instances {
        if {$slice eq "NULL"} {
            fault "no slice $name"
            continue
        }
        if {[$slice getOrient] ne "R0"} {
            fault "$name is oriented [$slice getOrient]"
        }
        set box [$slice getBBox]
        if {$east ne "" && ([$box xMin] < $east || [um [expr {[$box xMin] - $east}]] > 12.0)} {
            fault [format "%s stands %.2f um from its western neighbour" $name [um [expr {[$box xMin] - $east}]]]
        }
        set east [$box xMax]
    }
}

# pins: edge by interface
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}
if {$level eq "attn_slice"} {
    set sides {* bottom}
} else {
    set sides {
        ld_* bottom  clk bottom  rst_n bottom  scan_* bottom
        me_* right
        ring_* top  tck top  tap_* top
    }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne $top_supply_layer} {
                    fault "supply pin $name is on [[$box getTechLayer] getName], not $top_supply_layer"
                }
            }
        }
        continue
    }
    set edge [edge_of $bterm]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    if {$wanted ne "" && $edge ne $wanted} {
        fault "pin $name is on the $edge edge, not $wanted"
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[level_of [[$box getTechLayer] getName]] > [level_of $top_layer]} {
                fault "pin $name is above $top_layer"
            }
        }
    }
    if {$level eq "attn_engine" && [regexp {^scan_(?:in|out)\[(\d+)\]$} $name -> chain]} {
        set slice [$block findInst [lindex $slice_instances [expr {$chain / 10}]]]
        set x [[$bterm getBBox] xCenter]
        if {$slice ne "NULL" && ($x < [[$slice getBBox] xMin] || $x > [[$slice getBBox] xMax])} {
            fault "pin $name is not beside [$slice getName]"
        }
    }
}

# memory supply pins: every shape of every memory supply pin must carry a via of its own net's grid
proc grid_vias {net} {
    set vias {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} continue
            set via [$wire getBlockVia]
            set bottom [expr {$via eq "NULL" ? [[$wire getTechVia] getBottomLayer] : [$via getBottomLayer]}]
            lappend vias [list [$bottom getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
    return $vias
}
set memory_master fakeram_256x128
set memory_shapes 0
set unjoined {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "no $net_name net"
        continue
    }
    set vias [grid_vias $net]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $memory_master} continue
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne $net} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [[$geometry getTechLayer] getName]
                    set shape [odb::Rect [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
                    $transform apply $shape
                    incr memory_shapes
                    set joined 0
                    foreach via $vias {
                        lassign $via bottom x0 y0 x1 y1
                        if {$bottom eq $layer && $x0 < [$shape xMax] && $x1 > [$shape xMin]
                            && $y0 < [$shape yMax] && $y1 > [$shape yMin]} {
                            set joined 1
                            break
                        }
                    }
                    if {!$joined} {
                        set key "[$inst getName] $net_name"
                        if {![dict exists $unjoined $key]} {
                            dict set unjoined $key [list 0 [format "(%.3f, %.3f)" [um [$shape xMin]] [um [$shape yMin]]]]
                        }
                        dict set unjoined $key [lreplace [dict get $unjoined $key] 0 0 \
                            [expr {[lindex [dict get $unjoined $key] 0] + 1}]]
                    }
                }
            }
        }
    }
}
if {$memory_shapes == 0} {
    fault "no memory supply pin shapes found"
}
dict for {key found} $unjoined {
    lassign $found count first
    fault "memory supply pin not joined to the grid: $key, $count of its shapes without a via, the first at $first"
}

# routing layers of the flow against the limits
regexp {M(\d)-M(\d)} $signal_layers -> lowest highest
if {$highest > [string range $top_layer 1 end]} {
    fault "signals are routed up to M$highest, above $top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [level_of $top_supply_layer]} {
                fault "supply wire on [$layer getName], above $top_supply_layer"
                break
            }
        }
    }
}

puts [format "%s: utilization %.1f%%, outline %.3f x %.3f um, %d macros" $level $utilization $core_width $core_height [llength $macros]]
if {[llength $faults]} {
    set shown [lrange $faults 0 19]
    puts "floorplan check failed, [llength $faults] faults:\n  [join $shown "\n  "]"
    exit 1
}
puts "floorplan check passed"
