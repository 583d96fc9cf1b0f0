# attn_engine settings, by stage of the flow

set design attn_engine
set level_dir $env(LEVEL_DIR)
set block_dir $env(BLOCK_DIR)
set sdc $root_dir/constraints/attn_engine.sdc
set site asap7sc7p5t

# outline
# Four portrait slices in a row, a south strip of height h for the load stream and the eastward
# buses, and an east column that makes the outline 2:1. For exactly 1:2 slices and channels of
# c its width is w = 2h - 2c; the floorplan takes it from the slices' real size.
set slice_instances {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_channel 10.0
set strip_height 46.0
set core_margin 1.08

# memories of the east column: two upright columns, pins facing each other
set macro_columns {
    {u_query0 u_query1}
    {u_gradient0 u_gradient1}
}
set macro_width 16.72
set macro_height 84.0
set macro_channel 12.0
set macro_stack_gap 0.5
set macro_halo 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# pins
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# power grid: straps on M7 to M9, one bump for each rail every 50 um, on a 20 um landing pad. The
# bumps stand where the rail's M8 and M9 straps cross; the M8 straps start 5 um into the core,
# ground first. A second set of M8 straps halfway between the bump rows halves the run along
# the M7 straps down to the slices' pins: with it the sign-off's drop at the slices' centres fell
# from 2.03% to 1.46% (runs/20).
set bump_pitch 50.0
set bump_pad 20.0
set bump_strap_width 1.6
set bump_row_offset 5.0
set extra_m8_rows 1

# routing: signals up to M7, M8 and M9 for power only; detailed routing starts only from a global
# route within 20 ps of met timing, and the rows are filled after it
set signal_layers M2-M7
set clock_layers M4-M7
set routing_slack_floor -20
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]

# clock tree: 40 ps of skew for the top's own tree, beside the slice's 60 ps
set clock_skew_target 40
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set port_register_spread 30

# repair after the tree: the top's own paths are timed alone, so they need less hold in hand than
# the slice's, and each ps of it costs about a thousand delay cells on the scan paths
set setup_margin 10
# Slew headroom of repair before routing, the longest wire that it leaves unbuffered from the
# clock tree on, and the headroom of the repair on the extracted wires after routing. The
# sign-off's extraction puts all the coupling of a straight piece on its far node. Above 0.2 ns it
# reads at most 7.5% more slew than the flow's own where no piece exceeds 1 kOhm (50 um of M4 or
# M5), and up to 84% more beyond (runs/22).
set slew_margin 10
set max_wire_length 50
set routed_slew_margin 8
# farthest a lockup latch may stand from the flop that launches into it, once the tree is built
set lockup_reach 10.0
set hold_margin 3

# placement
set place_density 0.55

# Spare groups on a 24 um grid, so that no register is more than about 24 um from one and an
# ECO's new wires stay short
set spare_pitch 24.0

# scan: the chains are stitched after global placement. The latch into a slice stands 2 um from
# its pin, and every chain keeps at least 16 clk flops of the top.
set scan_clocks {clk ring_clk}
set scan_keep {}
set scan_chain_count 40
set scan_band 2.16
set scan_hop_limit 15.0
set scan_hop_guard 20.0
set scan_latch_offset 2.0
set scan_core_least 16
set scan_output_cell BUFx2_ASAP7_75t_R
set scan_enable_leaf 24
set scan_enable_branch 12
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_branch_cell BUFx8_ASAP7_75t_R

# The sign-off's drop analysis joins each slice's current to the grid at the slice's centre
# (runs/20), so the bump columns are placed as near the four slices' centres as the pitch allows:
# the offset, modulo the pitch, that leaves the farthest centre nearest a VDD column. Returns
# the M9 offset from the core's west edge, ground strap first.
proc bump_column_offset {} {
    set block [ord::get_db_block]
    set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
    set residues {}
    foreach name $::slice_instances {
        set box [[$block findInst $name] getBBox]
        set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend residues [expr {fmod($centre, $::bump_pitch)}]
    }
    set residues [lsort -real $residues]
    # the widest gap between neighbouring residues, around the circle; the target is the middle
    # of the arc that holds them all
    set widest -1.0
    set count [llength $residues]
    for {set i 0} {$i < $count} {incr i} {
        set here [lindex $residues $i]
        set next [expr {$i + 1 < $count ? [lindex $residues [expr {$i + 1}]] : [lindex $residues 0] + $::bump_pitch}]
        if {$next - $here > $widest} {
            set widest [expr {$next - $here}]
            set arc_start $next
        }
    }
    set target [expr {$arc_start + ($::bump_pitch - $widest) / 2}]
    set offset [expr {$target - $core_x0 - $::bump_pitch / 2 - $::bump_strap_width / 2}]
    set offset [expr {fmod(fmod($offset, $::bump_pitch) + $::bump_pitch, $::bump_pitch)}]
    return [expr {round($offset / 0.004) * 0.004}]
}
