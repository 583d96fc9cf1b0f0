# attn_engine scan chains: chain i comes in on scan_in[i], runs through part of its share of the
# top's flops, enters u_slice(i div 10) through a lockup latch as that slice's chain i mod 10,
# leaves it through another and runs through the rest of its share to scan_out[i]. The shares even
# out the chain lengths, and every chain ends on a flop, which leaves the port its full cycle.
#
# The ring_clk flops close the last chains, after their slice. A ring_clk latch ahead of a slice
# would open at 2 ns, and the crossing into the slice, which the slice's timing model keeps in
# every mode, is bound to 1 ns.

set block [ord::get_db_block]
set slices [llength $slice_instances]
set inner_count [expr {$scan_chain_count / $slices}]

# the slice's own chains, from its chain file
set inner {}
set channel [open $block_dir/chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) .* flops (\d+)} $line -> chain flops]} {
        dict set inner $chain $flops
    }
}
close $channel
if {[dict size $inner] != $inner_count} {
    error "the slice's chain file lists [dict size $inner] chains, not $inner_count"
}

# Shares: the ring_clk flops fill the last chains, next to the ring node, and each chain keeps
# some clk flops on each side of its slice.
lassign [scan_flops $scan_clocks] items clocks
set ring_items {}
set core_items {}
foreach item $items {
    if {[dict get $clocks [lindex $item 0]] eq "ring_clk"} {
        lappend ring_items $item
    } else {
        lappend core_items $item
    }
}
set total [expr {[llength $items] + $slices * [tcl::mathop::+ {*}[dict values $inner]]}]
set targets [scan_even $total $scan_chain_count]
set ring_left [llength $ring_items]
set ring_shares {}
set core_shares {}
for {set chain [expr {$scan_chain_count - 1}]} {$chain >= 0} {incr chain -1} {
    set share [expr {[lindex $targets $chain] - [dict get $inner [expr {$chain % $inner_count}]]}]
    if {$share < $scan_core_least} {
        error "chain $chain leaves only $share of the top's flops"
    }
    set ring [expr {min($share - $scan_core_least, $ring_left)}]
    incr ring_left -$ring
    set ring_shares [linsert $ring_shares 0 $ring]
    set core_shares [linsert $core_shares 0 [expr {$share - $ring}]]
}

# compact groups of the shares, handed out west to east like the chains
proc share_groups {items shares} {
    set groups [scan_split $items [lsearch -all -inline -not -exact $shares 0]]
    set result {}
    foreach share $shares {
        if {$share == 0} {
            lappend result {}
        } else {
            set groups [lassign $groups group]
            lappend result $group
        }
    }
    return $result
}
set core_groups [share_groups $core_items $core_shares]
set ring_groups [share_groups $ring_items $ring_shares]

proc pin_point {iterm} {
    set box [$iterm getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

set ::scan_lockups 0
set summary {}
set listing {}
set clock_net [[$block findBTerm clk] getNet]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set slice [$block findInst [lindex $slice_instances [expr {$chain / $inner_count}]]]
    set inner_chain [expr {$chain % $inner_count}]

    # ahead of the slice: clk flops; after it: the ring_clk flops, or else the rest of the clk flops
    set core [lindex $core_groups $chain]
    if {[llength [lindex $ring_groups $chain]]} {
        set ahead $core
        set behind [lindex $ring_groups $chain]
    } else {
        set half [expr {([llength $core] + 1) / 2}]
        lassign [scan_split $core [list $half [expr {[llength $core] - $half}]]] ahead behind
    }
    set ahead [scan_guard_first_stages [scan_order $ahead $scan_band] $scan_hop_limit]
    set behind [scan_guard_first_stages [scan_order $behind $scan_band] $scan_hop_limit]

    # The port's net goes to the flops ahead, and their last latch, beside the slice's pin,
    # drives it. The long wire from the far flops then lies on the latch's full-cycle side.
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set slice_input [$slice findITerm "scan_in\[$inner_chain\]"]
    set entry [pin_point $slice_input]
    $slice_input disconnect
    lassign [scan_stitch $chain $input $ahead $clocks $scan_hop_limit \
        [list [lindex $entry 0] [expr {[lindex $entry 1] - $scan_latch_offset}]]] output lines
    $slice_input connect $output
    set position [llength $ahead]
    lappend lines [format "%d %d block %s %d %d" $chain $position [$slice getName] $inner_chain \
        [dict get $inner $inner_chain]]
    incr position [dict get $inner $inner_chain]

    # exit latch beside the first flop behind the slice, on the slice's clock
    set slice_output [$slice findITerm "scan_out\[$inner_chain\]"]
    set exit_net [odb::dbNet_create $block "scan_exit_$chain"]
    $slice_output disconnect
    $slice_output connect $exit_net
    set exit [lrange [lindex $behind 0] 1 2]
    set latch [scan_lockup $clock_net $exit]
    [$latch findITerm D] connect $exit_net
    lappend lines [format "%d %d lockup %s clk %.2f %.2f" $chain $position [$latch getName] {*}$exit]
    lassign [scan_stitch $chain [scan_output_net $latch] $behind $clocks $scan_hop_limit] output behind_lines
    lappend lines {*}[lmap line $behind_lines {
        regexp {^(\d+) (\d+) (.*)$} $line -> number place rest
        string cat $number " " [expr {$place + $position}] " " $rest
    }]

    # a buffer after the last flop drives the port
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    set last [lindex $behind end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED

    set top [expr {[llength $ahead] + [llength $behind]}]
    set lockups [llength [lsearch -all $lines "* lockup *"]]
    lappend summary [format "chain %d in scan_in\[%d\] out scan_out\[%d\] flops %d lockups %d top %d slice %s %d" \
        $chain $chain $chain [expr {$top + [dict get $inner $inner_chain]}] $lockups $top [$slice getName] $inner_chain]
    lappend listing {*}$lines
}
scan_write $level_dir/chains.txt [join [concat \
    [list "# attn_engine scan chains, from scan_in to scan_out" \
          "# chain N in PORT out PORT flops COUNT lockups COUNT top COUNT slice INSTANCE CHAIN" \
          "# CHAIN POSITION flop|lockup INSTANCE CLOCK X Y (um); every flop inverts, a lockup follows its flop" \
          "# CHAIN POSITION block INSTANCE CHAIN FLOPS: the slice's chain of that number, as its own file lists it"] \
    $summary] "\n"] $listing
puts [join $summary "\n"]
global_connect
