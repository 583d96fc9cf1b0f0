# Scan chains stitched in placement order after global placement, lockup latches, the scan_en
# tree and the chain file

set scan_lockup_cell DLLx1_ASAP7_75t_R
set scan_first_stages {*_sync.meta*}

proc scan_point {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_extent {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
        * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}
}

# Splits items {object x y} into compact groups of the given sizes, cutting across x or y,
# whichever leaves the smaller extents. A cut across y would give groups that span both
# channels between the memories. The first sizes get the west or south part.
proc scan_split {items sizes} {
    if {[llength $sizes] == 1} {
        return [list $items]
    }
    set half [expr {[llength $sizes] / 2}]
    set first [lrange $sizes 0 $half-1]
    set count [tcl::mathop::+ {*}$first]
    set best ""
    foreach axis {1 2} {
        set sorted [lsort -real -index $axis $items]
        set low [lrange $sorted 0 $count-1]
        set high [lrange $sorted $count end]
        set extent [expr {[scan_extent $low] + [scan_extent $high]}]
        if {$best eq "" || $extent < $best} {
            set best $extent
            set parts [list $low $high]
        }
    }
    concat [scan_split [lindex $parts 0] $first] [scan_split [lindex $parts 1] [lrange $sizes $half end]]
}

# Rows of one band height, each taken from the end nearer the last item
proc scan_serpentine {items band upward from} {
    if {![llength $items]} {
        return {}
    }
    set ys [lmap item $items { lindex $item 2 }]
    set bottom [tcl::mathfunc::min {*}$ys]
    set rows {}
    foreach item $items {
        dict lappend rows [expr {int(([lindex $item 2] - $bottom) / $band)}] $item
    }
    set order {}
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        set head [lrange [lindex $row 0] 1 2]
        set tail [lrange [lindex $row end] 1 2]
        if {[scan_distance $from $tail] < [scan_distance $from $head]} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set from [lrange [lindex $order end] 1 2]
    }
    return $order
}

# A chain runs north through the western half of its group and back south through the eastern
# half, so it starts and ends on the group's south side. The halves part at the widest gap near
# the middle, which is where a group spans both channels between the memories.
proc scan_order {items band} {
    set sorted [lsort -real -index 1 $items]
    set count [llength $sorted]
    set half [expr {$count / 2}]
    set widest [expr {2 * $band}]
    for {set i [expr {int(0.3 * $count)}]} {$i < int(0.7 * $count)} {incr i} {
        set gap [expr {[lindex $sorted $i 1] - [lindex $sorted $i-1 1]}]
        if {$gap > $widest} {
            set widest $gap
            set half $i
        }
    }
    set west [lrange $sorted 0 $half-1]
    set east [lrange $sorted $half end]
    set ys [lmap item $items { lindex $item 2 }]
    set start [list [lindex $sorted 0 1] [tcl::mathfunc::min {*}$ys]]
    set order [scan_serpentine $west $band 1 $start]
    set from [expr {[llength $order] ? [lrange [lindex $order end] 1 2] : $start}]
    concat $order [scan_serpentine $east $band 0 $from]
}

# A synchronizer's first stage may only feed a flop's scan input. Where a latch, a block or a port
# would follow it, it moves in front of its nearest flop in the order.
proc scan_guard_first_stages {order limit} {
    foreach item $order {
        if {![scan_first_stage [[lindex $item 0] getName]]} continue
        set i [lsearch -exact $order $item]
        set last [expr {$i == [llength $order] - 1}]
        if {!$last && [scan_distance [lrange $item 1 2] [lrange [lindex $order $i+1] 1 2]] <= $limit} continue
        set rest [lreplace $order $i $i]
        set nearest 0
        set best ""
        for {set j 0} {$j < [llength $rest]} {incr j} {
            set distance [scan_distance [lrange $item 1 2] [lrange [lindex $rest $j] 1 2]]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set nearest $j
            }
        }
        set order [linsert $rest $nearest $item]
    }
    return $order
}

# A synchronizer's first stage with no flop of its own group within the limit trades groups with
# the nearest flop of another group, so that it can be stitched to a neighbour.
proc scan_trade_first_stages {groups limit} {
    for {set g 0} {$g < [llength $groups]} {incr g} {
        foreach item [lindex $groups $g] {
            if {![scan_first_stage [[lindex $item 0] getName]]} continue
            set point [lrange $item 1 2]
            set near 0
            foreach other [lindex $groups $g] {
                if {$other ne $item && [scan_distance $point [lrange $other 1 2]] <= $limit} {
                    set near 1
                    break
                }
            }
            if {$near} continue
            set best ""
            for {set h 0} {$h < [llength $groups]} {incr h} {
                if {$h == $g} continue
                set members [lindex $groups $h]
                for {set i 0} {$i < [llength $members]} {incr i} {
                    set other [lindex $members $i]
                    if {[scan_first_stage [[lindex $other 0] getName]]} continue
                    set distance [scan_distance $point [lrange $other 1 2]]
                    if {$best eq "" || $distance < $best} {
                        set best $distance
                        set target [list $h $i]
                    }
                }
            }
            if {$best eq ""} continue
            lassign $target h i
            set other [lindex $groups $h $i]
            lset groups $h $i $item
            set members [lindex $groups $g]
            lset groups $g [lsearch -exact $members $item] $other
            puts [format "scan: %s trades groups with %s, %.1f um away" [[lindex $item 0] getName] \
                [[lindex $other 0] getName] $best]
        }
    }
    return $groups
}

proc scan_first_stage {name} {
    foreach pattern $::scan_first_stages {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The net that an element drives into the chain, made if the pin is open
proc scan_output_net {inst} {
    set pin [expr {[[$inst getMaster] getName] eq $::scan_lockup_cell ? "Q" : "QN"}]
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc scan_feed {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Lockup latch: open while the launching clock is low, so the next element sees the data half a
# cycle later.
proc scan_lockup {clock_net point} {
    set block [ord::get_db_block]
    set index [incr ::scan_lockups]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_lockup_cell] "scan_lockup_$index"]
    [$latch findITerm CLK] connect $clock_net
    $latch setLocation [ord::microns_to_dbu [lindex $point 0]] [ord::microns_to_dbu [lindex $point 1]]
    $latch setPlacementStatus PLACED
    return $latch
}

# Stitches flops in the order given from a net onward. A latch follows a flop where the next
# element is far away or on another clock, beside that flop, and after the last flop where a
# closing place is given. Returns the net that leaves the last element, and the elements as
# lines of the chain file.
proc scan_stitch {chain net order clocks limit {closing {}}} {
    set lines {}
    set position 0
    set count [llength $order]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $order $i] flop x y
        scan_feed [$flop findITerm SI] $net
        lappend lines [format "%d %d flop %s %s %.2f %.2f" $chain [incr position] [$flop getName] \
            [dict get $clocks $flop] $x $y]
        set net [scan_output_net $flop]
        set last [expr {$i == $count - 1}]
        if {!$last} {
            lassign [lindex $order $i+1] next nx ny
            set far [expr {[scan_distance [list $x $y] [list $nx $ny]] > $limit}]
            set changes [expr {[dict get $clocks $flop] ne [dict get $clocks $next]}]
        }
        if {$last ? [llength $closing] : ($far || $changes)} {
            set point [expr {$last ? $closing : [list $x $y]}]
            set latch [scan_lockup [[$flop findITerm CLK] getNet] $point]
            scan_feed [$latch findITerm D] $net
            set net [scan_output_net $latch]
            lappend lines [format "%d %d lockup %s %s %.2f %.2f" $chain $position [$latch getName] \
                [dict get $clocks $flop] {*}$point]
        }
    }
    list $net $lines
}

# Scan flops of the level by the clock port at their root
proc scan_flops {scan_clocks} {
    set items {}
    set clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root ni $scan_clocks} {
            error "scan flop [$inst getName] is clocked from '$root'"
        }
        dict set clocks $inst $root
        lappend items [list $inst {*}[scan_point $inst]]
    }
    list $items $clocks
}

# Sizes that add up to total, as even as integers allow
proc scan_even {total parts} {
    set sizes {}
    for {set i 0} {$i < $parts} {incr i} {
        lappend sizes [expr {($total * ($i + 1)) / $parts - ($total * $i) / $parts}]
    }
    return $sizes
}

proc scan_write {file header lines} {
    set channel [open $file w]
    puts $channel $header
    puts $channel [join $lines "\n"]
    close $channel
}

# scan_en tree: loads in compact groups under one buffer each, level by level, until the port
# drives few enough
proc scan_enable_tree {port_name leaf_size branch_size leaf_cell branch_cell} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[scan_point $iterm]]
        }
    }
    set size $leaf_size
    set cell $leaf_cell
    set level 0
    while {[llength $loads] > $branch_size} {
        incr level
        set groups [scan_split $loads [scan_even [llength $loads] [expr {([llength $loads] + $size - 1) / $size}]]]
        set loads {}
        set index 0
        foreach group $groups {
            set xs [lmap item $group { lindex $item 1 }]
            set ys [lmap item $group { lindex $item 2 }]
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set name "scan_en_l${level}_[incr index]"
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
            set net [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $root
            foreach item $group {
                scan_feed [lindex $item 0] $net
            }
            $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $buffer setPlacementStatus PLACED
            lappend loads [list [$buffer findITerm A] $x $y]
        }
        puts "scan_en level $level: [llength $groups] buffers"
        set size $branch_size
        set cell $branch_cell
    }
}

# Repair and legalizing move flops after the stitch. A hop between two flops that has grown past
# the limit gets a lockup latch beside the flop it feeds, clocked with the flop that launches.
proc scan_guard_hops {limit} {
    set block [ord::get_db_block]
    if {![info exists ::scan_lockups]} {
        set ::scan_lockups 0
    }
    foreach inst [$block getInsts] {
        if {[regexp {^scan_lockup_(\d+)$} [$inst getName] -> index]} {
            set ::scan_lockups [expr {max($::scan_lockups, $index)}]
        }
    }
    set added 0
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        set input [$flop findITerm SI]
        set net [$input getNet]
        set driver [net_driver $net]
        while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
        if {[scan_first_stage [$driver getName]]} continue
        set point [scan_point $flop]
        if {[scan_distance [scan_point $driver] $point] <= $limit} continue
        set latch [scan_lockup [[$driver findITerm CLK] getNet] $point]
        $input disconnect
        [$latch findITerm D] connect $net
        $input connect [scan_output_net $latch]
        incr added
    }
    global_connect
    puts "scan hops over $limit um: $added lockup latches added"
}

# Flops of a run in leaf order: each next flop is the nearest, counting a step to another leaf
# as 8 um more and one under another clock gate as 20 um more, and a hop over the stitch limit as
# far away.
proc scan_leaf_order {flops from} {
    set items [lmap flop $flops {
        set leaf [[[$flop findITerm CLK] getNet] getName]
        regsub {^clknet_leaf_\d+_} $leaf {} branch
        list $flop {*}[scan_point $flop] $leaf $branch
    }]
    set order {}
    set leaf ""
    set branch ""
    while {[llength $items]} {
        set best ""
        for {set i 0} {$i < [llength $items]} {incr i} {
            lassign [lindex $items $i] flop x y item_leaf item_branch
            set distance [scan_distance $from [list $x $y]]
            set cost [expr {$distance + ($item_leaf eq $leaf ? 0 : 8) + ($item_branch eq $branch ? 0 : 20)
                + ($distance > $::scan_hop_limit ? 1000 : 0)}]
            if {$best eq "" || $cost < $best} {
                set best $cost
                set nearest $i
            }
        }
        lassign [lindex $items $nearest] flop x y leaf branch
        set items [lreplace $items $nearest $nearest]
        lappend order $flop
        set from [list $x $y]
    }
    return $order
}

# Stitching by placement puts neighbours from different clock gates next to each other in a
# chain, and those branches drift apart once the clock is routed. After the tree, each run of
# flops between two other chain elements is stitched again in leaf order. The run's entry net and
# its last flop stay, since repair may have buffered the last flop's output into functional
# loads as well.
proc scan_restitch_by_leaf {} {
    set block [ord::get_db_block]
    set next_flop {}
    set first {}
    foreach flop [$block getInsts] {
        if {![string match SDFH* [[$flop getMaster] getName]]} continue
        set net [[$flop findITerm SI] getNet]
        set driver [net_driver $net]
        if {$driver ne "" && [string match SDFH* [[$driver getMaster] getName]]
            && [[$driver findITerm QN] getNet] eq $net} {
            dict set next_flop $driver $flop
        } else {
            lappend first $flop
        }
    }
    set runs 0
    set moved 0
    foreach head $first {
        set run [list $head]
        while {[dict exists $next_flop [lindex $run end]]} {
            lappend run [dict get $next_flop [lindex $run end]]
        }
        if {[llength $run] < 4} continue

        # runs through a synchronizer keep their order, so no later latch follows its first stage
        if {[llength [lmap flop $run {expr {[scan_first_stage [$flop getName]] ? $flop : [continue]}}]]} continue
        set entry [[$head findITerm SI] getNet]
        set driver [net_driver $entry]
        set from [expr {$driver ne "" ? [scan_point $driver] : [scan_point $head]}]
        set order [concat [scan_leaf_order [lrange $run 0 end-1] $from] [lindex $run end]]
        foreach flop $order original $run {
            if {$flop ne $original} {
                incr moved
            }
        }

        foreach flop $run {
            [$flop findITerm SI] disconnect
        }
        set net $entry
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set net [scan_output_net $flop]
        }
        incr runs
    }
    puts "scan runs stitched again in leaf order: $runs, flops moved $moved"
}
