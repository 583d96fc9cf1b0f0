# attn_slice scan chains: one compact group of flops for each chain, numbered west to east, each
# starting and ending on its group's south side. The top puts the lockup latches where a chain
# enters or leaves the slice.

lassign [scan_flops $scan_clocks] items clocks
set groups [scan_split $items [scan_even [llength $items] $scan_chain_count]]
set groups [lsort -real -index 0 [lmap group $groups {
    list [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}] $group
}]]

set block [ord::get_db_block]
set ::scan_lockups 0
set summary {}
set listing {}
set chain 0
foreach entry $groups {
    set order [scan_guard_first_stages [scan_order [lindex $entry 1] $scan_band] $scan_hop_limit]
    set input [[$block findBTerm "scan_in\[$chain\]"] getNet]
    lassign [scan_stitch $chain $input $order $clocks $scan_hop_limit] output lines

    # The tie cell that held the output low gives way to a buffer after the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_output_cell] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $port_net
    set last [lindex $order end 0]
    $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $buffer setPlacementStatus PLACED

    set lockups [llength [lsearch -all $lines "* lockup *"]]
    lappend summary [format "chain %d in scan_in\[%d\] out scan_out\[%d\] flops %d lockups %d" \
        $chain $chain $chain [llength $order] $lockups]
    lappend listing {*}$lines
    incr chain
}
scan_write $level_dir/chains.txt [join [concat \
    [list "# attn_slice scan chains, from scan_in to scan_out" \
          "# chain N in PORT out PORT flops COUNT lockups COUNT" \
          "# CHAIN POSITION flop|lockup INSTANCE CLOCK X Y (um); every flop inverts, a lockup follows its flop"] \
    $summary] "\n"] $listing
puts [join $summary "\n"]
global_connect
