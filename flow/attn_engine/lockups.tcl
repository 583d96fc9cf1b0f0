# Lockup latches beside the flop that launches into them
#
# A latch hangs on the clock leaf of the flop that launches into it. Once the tree is built, a
# latch that stands far from that flop also stands far from the leaf's buffer: guarding a long hop
# beside the flop it feeds, one latch's clock wire ran 42 um from its leaf, and its clock pin read
# 115 ps of slew at TT against 60 (runs/19); 84 latches stood over 20 um from their leaf's buffer.
# Such a latch goes beside its launching flop, and the long hop then leaves the latch, which the
# scan limits allow. A latch that the tree put on another leaf than its launching flop's, 20 to
# 30 um from that leaf's buffer, goes back on the flop's leaf.

proc scan_lockups_beside_launch {limit} {
    set block [ord::get_db_block]
    set moved 0
    set rehung 0
    foreach latch [$block getInsts] {
        if {![regexp {^scan_lockup_\d+$} [$latch getName]]} continue
        set driver [net_driver [[$latch findITerm D] getNet]]
        while {$driver ne "" && [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            set driver [net_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq "" || ![string match SDFH* [[$driver getMaster] getName]]} continue
        # The stitcher clocked the latch with the launching flop's clock net; the tree may have
        # put the two on different leaves of it since. The latch goes back on the flop's leaf.
        set leaf [[$driver findITerm CLK] getNet]
        if {$leaf ne [[$latch findITerm CLK] getNet]} {
            [$latch findITerm CLK] disconnect
            [$latch findITerm CLK] connect $leaf
            incr rehung
        }
        lassign [scan_point $driver] x y
        if {[scan_distance [scan_point $latch] [list $x $y]] <= $limit} continue
        $latch setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $latch setPlacementStatus PLACED
        incr moved
    }
    puts "lockup latches put on their launching flop's leaf: $rehung; moved beside that flop: $moved"
}
