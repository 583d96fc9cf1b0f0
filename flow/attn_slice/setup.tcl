# attn_slice settings, by stage of the flow

set design attn_slice
set level_dir $env(LEVEL_DIR)
set sdc $root_dir/constraints/attn_slice.sdc

# outline: a 1:2 portrait core in which cells, taps and the eight macros fill 52%
# Cell area: 5,508 um2 from the first synthesis, 6,250 with scan flops, and 10% for repair and taps.
set cell_area_planned 7000
set utilization_target 0.52
set macro_width 16.72
set macro_height 84.0
set core_margin 1.08
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27

# memories: two rows of four in the north, values above keys, mirrored in pairs
set macro_rows {
    {u_value0 u_value1 u_value2 u_value3}
    {u_key0 u_key1 u_key2 u_key3}
}
set macro_halo 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_min_width 14

# pins: all on the south edge, vertical layers
set pin_layers_vertical {M5}
set pin_layers_horizontal {M4}
set pin_edge bottom

# power grid
set grid_pin_layer M6

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree: 60 ps of the engine's 100 ps of skew stay inside the slice
set clock_skew_target 60

# placement
set place_density 0.62

# scan: the chains are stitched after a first placement, and their outputs are tied low until then
set unstitched_outputs {scan_out*}
set scan_clocks {clk}
set scan_keep {}
