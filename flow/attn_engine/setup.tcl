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

# power grid and bumps. The chip's bump array has one site every 50 um, shared by the two rails
# in a checkerboard, and its phase against the engine's outline is fixed: the site nearest the
# die's lower left corner stands at (13.2, 6.6) um and is VDD. Each site has a 20 um landing
# pad. M9 straps of each rail every 10 um put at least one strap of either rail under every pad,
# whatever the rail of its site.
set bump_pitch 50.0
set bump_pad 20.0
set bump_origin {13.2 6.6}
set bump_first_rail VDD
set power_strap_width 1.6
set m9_rail_pitch 10.0
set m8_rail_pitch 25.0
set m8_offset 5.0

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

