# A slice with two scan faults: chain 0 skips 500 of its flops, and a flop of chain 3 stands
# 60 um away from its neighbours

set block [ord::get_db_block]
set names {}
set channel [open $level_dir/chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+) (\d+) flop (\S+)} $line -> chain position name]} {
        dict set names $chain $position $name
    }
}
close $channel
proc flop {chain position} {
    [ord::get_db_block] findInst [dict get $::names $chain $position]
}

set from [[flop 0 100] findITerm QN]
set to [[flop 0 601] findITerm SI]
[[flop 0 101] findITerm SI] disconnect
$to disconnect
$to connect [$from getNet]

set moved [flop 3 400]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + [ord::microns_to_dbu 60]}]
