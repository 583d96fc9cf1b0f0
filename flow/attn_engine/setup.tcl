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
set macro_halo 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# pins
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}

# power grid: straps on M7 to M9, one bump for each rail every 50 um
set bump_pitch 50.0

# routing: signals up to M7, M8 and M9 for power only
set signal_layers M2-M7
set clock_layers M4-M7

# clock tree: 40 ps of skew for the top's own tree, beside the slice's 60 ps
set clock_skew_target 40

# placement
set place_density 0.55

# scan: the chains are stitched after a first placement, and their outputs are tied low until then
set unstitched_outputs {scan_out*}
set scan_clocks {clk ring_clk}
set scan_keep {}
