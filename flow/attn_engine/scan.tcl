# attn_engine scan chains: chain i comes in on scan_in[i] and enters u_slice(i div 10) as that
# slice's chain i mod 10 through the RTL's lockup latch (scan_lockup_in), so the slice's scan
# inputs are wired as the RTL has them. It leaves the slice through a lockup latch placed here
# and runs through its share of the top's flops to scan_out[i]. The shares even out the chain
# lengths, and every chain ends on a flop, which leaves the port its full cycle.
#
# The ring_clk flops go into the last chains, behind the slice and ahead of the clk flops.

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
set core_groups [scan_trade_first_stages [share_groups $core_items $core_shares] $scan_hop_limit]
set ring_groups [scan_trade_first_stages [share_groups $ring_items $ring_shares] $scan_hop_limit]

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

    # The RTL's lockup latch drives the slice's input; the chain's own flops all follow the
    # slice: its ring_clk flops, if any, then its clk flops, so that scan_out is on clk.
    set slice_input [$slice findITerm "scan_in\[$inner_chain\]"]
    set entry_latch [net_driver [$slice_input getNet]]
    while {$entry_latch ne "" && [string match BUF* [[$entry_latch getMaster] getName]]} {
        set entry_latch [net_driver [[$entry_latch findITerm A] getNet]]
    }
    if {$entry_latch eq "" || ![string match DLL* [[$entry_latch getMaster] getName]]} {
        error "u_slice scan input $inner_chain of chain $chain is not driven by a lockup latch"
    }
    set behind {}
    if {[llength [lindex $ring_groups $chain]]} {
        set behind [scan_guard_first_stages [scan_order [lindex $ring_groups $chain] $scan_band] $scan_hop_limit]
    }
    lappend behind {*}[scan_guard_first_stages [scan_order [lindex $core_groups $chain] $scan_band] $scan_hop_limit]
    set lines [list [format "%d 0 lockup %s clk %.2f %.2f" $chain [$entry_latch getName] \
        {*}[pin_point [$entry_latch findITerm Q]]]]
    set position 0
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

    # a buffer after the last flop drives the port. The port's own buffer, which the placement
    # put there while the port was still wired to the slice, goes with whatever net is left
    # feeding it alone.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set input [$driver findITerm A]
        if {[$iterm isOutputSignal] && $input ne "NULL" && [llength [$driver getITerms]] <= 4} {
            set feed [$input getNet]
            odb::dbInst_destroy $driver
            if {$feed ne "NULL" && [llength [$feed getITerms]] == 0 && [llength [$feed getBTerms]] == 0} {
                odb::dbNet_destroy $feed
            }
        }
    }
    set last [lindex $behind end 0]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED

    set top [llength $behind]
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
