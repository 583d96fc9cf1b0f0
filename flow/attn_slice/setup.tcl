# attn_slice settings, by stage of the flow

set design attn_slice
set level_dir $env(LEVEL_DIR)
set sdc $root_dir/constraints/attn_slice.sdc

# outline: a 1:2 portrait core in which cells, taps and the eight macros fill 52%
# Cell area at ARRAY_WIDTH 8: 4,442 um2 from the first synthesis (27,673 cells, 9,450 registers),
# 5,131 with scan flops (0.0729 um2 more a flop), and 10% for repair and taps.
set cell_area_planned 5650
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
set macro_row_gap 1.08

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

# routing: detailed routing starts only from a global route within 20 ps of met timing, and the
# rows are filled after it
set routing_slack_floor -20
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set physical_cells [concat TAPCELL_ASAP7_75t_R $fill_cells]
set signal_layers M2-M6
set clock_layers M4-M6

# clock tree: 60 ps of the engine's 100 ps of skew stay inside the slice
set clock_skew_target 60
set clock_root_cell BUFx12f_ASAP7_75t_SL
set clock_cells {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set port_register_spread 30

# repair after the tree: the hold margin covers what flat timing adds inside a block
set setup_margin 10
set hold_margin 10

# placement
set place_density 0.62

# Spare groups on a 24 um grid, so that no register is more than about 24 um from one and an
# ECO's new wires stay short
set spare_pitch 24.0

# scan: the chains are stitched after global placement, and their outputs are tied low until then.
# The stitcher puts a latch at hops over 15 um, since repair and legalizing still move the flops,
# and each later stage puts one where a hop has grown past 20 um.
set scan_clocks {clk}
set scan_keep {}
set scan_chain_count 10
set scan_band 2.16
set scan_hop_limit 15.0
set scan_hop_guard 20.0
set scan_enable_leaf 24
set scan_enable_branch 12
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_branch_cell BUFx8_ASAP7_75t_R
set scan_output_cell BUFx2_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
