# Spare-cell groups for metal-only ECOs

# group mix: kind, master, count. The kit has no mux cell, so an AO22 and an inverter of the
# group make the 2:1 mux.
set spare_mix {
    inv   INVx2_ASAP7_75t_R   3
    buf   BUFx2_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R 3
    nor2  NOR2x1_ASAP7_75t_R  3
    ao21  AO21x1_ASAP7_75t_R  1
    ao22  AO22x1_ASAP7_75t_R  1
    oa21  OA21x2_ASAP7_75t_R  1
    oa22  OA22x2_ASAP7_75t_R  1
    xor2  XOR2x1_ASAP7_75t_R  1
    flop  SDFHx1_ASAP7_75t_R  2
}
set spare_tie TIELOx1_ASAP7_75t_R

# standard-cell rows as boxes in DBU
proc row_boxes {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# a row piece that holds a group of the given width at x, y
proc on_row {boxes x y width} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x + $width <= $x1} {
            return 1
        }
    }
    return 0
}

# The nearest point to x, y on the rows, searched outwards in steps of one micron up to a half
# pitch, or nothing where the rows are too far.
proc row_point {boxes x y width reach} {
    set step [ord::microns_to_dbu 1.0]
    for {set distance 0} {$distance <= $reach} {incr distance $step} {
        foreach dx [list 0 -$distance $distance] {
            foreach dy [list 0 -$distance $distance] {
                if {max(abs($dx), abs($dy)) != $distance} continue
                if {[on_row $boxes [expr {$x + $dx}] [expr {$y + $dy}] $width]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
                }
            }
        }
    }
    return {}
}

proc connect_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $pin"
    }
    $iterm connect $net
}

# One group at x, y (DBU): the mix in a run along the row, every input on the group's tie-low
# cell and every output open. The gates and the tie are kept from repair. The flops are not,
# since the tree builder stops at a fixed flop, and nothing drives their clock.
proc add_spare_group {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format spare_g%03d $index]
    set net [odb::dbNet_create $block ${prefix}_low]

    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] ${prefix}_tie]
    connect_pin $tie L $net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    set cursor [expr {$x + [[$tie getMaster] getWidth]}]

    foreach {kind master_name count} $::spare_mix {
        set master [$db findMaster $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}$n]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    connect_pin $inst [$mterm getName] $net
                }
            }
            $inst setLocation $cursor $y
            $inst setPlacementStatus PLACED
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
            set cursor [expr {$cursor + [$master getWidth]}]
        }
    }
    $net setDoNotTouch 1
}

# a register within the distance (DBU, Manhattan) of x, y
proc register_near {registers x y distance} {
    foreach register $registers {
        lassign $register rx ry
        if {abs($rx - $x) + abs($ry - $y) <= $distance} {
            return 1
        }
    }
    return 0
}

# Groups on a square grid of the given pitch (um) over the core, each moved onto the nearest
# rows. A group is dropped where a group already stands within half a pitch, or where no
# register lies within one pitch. Returns the group count.
proc place_spare_groups {pitch} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set step [ord::microns_to_dbu $pitch]
    set width [ord::microns_to_dbu 5.0]
    set boxes [row_boxes]
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            lappend registers [$inst getLocation]
        }
    }
    set points {}
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            set point [row_point $boxes $x $y $width [expr {$step / 2}]]
            if {$point eq ""} continue
            lassign $point px py
            if {![register_near $registers $px $py $step]} continue
            set taken 0
            foreach other $points {
                lassign $other ox oy
                if {abs($ox - $px) + abs($oy - $py) < $step / 2} {
                    set taken 1
                    break
                }
            }
            if {!$taken} {
                lappend points $point
            }
        }
    }
    set index 0
    foreach point $points {
        add_spare_group $index {*}$point
        incr index
    }
    global_connect
    return $index
}

# Spare count and area against the design's cells, and the farthest register from its nearest
# group, Manhattan, in um
proc report_spares {file} {
    set block [ord::get_db_block]
    set groups {}
    set spares 0
    set spare_area 0.0
    set cell_area 0.0
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[is_spare $inst]} {
            incr spares
            set spare_area [expr {$spare_area + $area}]
            if {[string match *_tie [$inst getName]]} {
                lassign [$inst getLocation] x y
                dict set groups [$inst getName] [list $x $y]
            }
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        if {[is_register $inst]} {
            lappend registers [$inst getLocation]
        }
    }
    set farthest 0
    foreach register $registers {
        lassign $register x y
        set nearest inf
        dict for {name point} $groups {
            lassign $point gx gy
            set nearest [expr {min($nearest, abs($gx - $x) + abs($gy - $y))}]
        }
        set farthest [expr {max($farthest, $nearest)}]
    }
    set channel [open $file w]
    puts $channel [format "spare groups     %8d" [dict size $groups]]
    puts $channel [format "spare cells      %8d" $spares]
    puts $channel [format "spare area       %10.1f um2" $spare_area]
    puts $channel [format "spare share      %10.2f %% of the design's cell area" [expr {100.0 * $spare_area / $cell_area}]]
    puts $channel [format "farthest register %9.1f um from a group" [ord::dbu_to_microns $farthest]]
    close $channel
}
