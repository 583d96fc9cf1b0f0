# attn_engine floorplan: outline, slices, memories, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl
source $flow_dir/scan_swap.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib]
read_verilog $level_dir/synth.v
link_design $design
read_constraints $sdc func
set_wire_values

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster attn_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# outline, on the row and site grid
set row_height 0.27
set site_width 0.054
set height [expr {ceil(($slice_height + $strip_height + $slice_channel) / $row_height) * $row_height}]
set width [expr {round(2 * $height / $site_width) * $site_width}]
set column_width [expr {$width - 4 * ($slice_width + $slice_channel)}]
puts [format "engine %.3f x %.3f um, east column %.3f um wide" $width $height $column_width]
set core_x1 [expr {$width - $core_margin}]
set core_y1 [expr {$height - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# slices, west to east above the south strip
set slice_x {}
foreach name $slice_instances index {0 1 2 3} {
    set x [expr {$core_margin + $index * ($slice_width + $slice_channel)}]
    place_macro -macro_name $name -location [list $x $strip_height] -orientation R0
    set placed [[$block findInst $name] getBBox]
    lappend slice_x [ord::dbu_to_microns [$placed xMin]] [ord::dbu_to_microns [$placed xMax]]
}
set column_x [expr {$core_margin + 4 * ($slice_width + $slice_channel)}]

# memories of the east column, above the reduction and below the ring, TAP and BIST controller
set orientations {MY R0}
set column_offsets [list 0 [expr {$macro_width + $macro_channel}]]
foreach column $macro_columns orientation $orientations offset $column_offsets {
    set y $strip_height
    foreach collar $column {
        set macro ""
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "u_qdo_store.${collar}.*" [$inst getName]]} {
                set macro [$inst getName]
            }
        }
        if {$macro eq ""} {
            error "no memory found for collar $collar"
        }
        place_macro_inside $macro [expr {$column_x + $offset}] $y $orientation
        set y [expr {[ord::dbu_to_microns [[[$block findInst $macro] getBBox] yMax]] + $macro_stack_gap}]
    }
}
check_macros

# taps; row pieces narrower than the tap reach, as in the channels between slices, are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins: ring and TAP at the north end of the east column, the link on the east edge
# Each scan chain enters and leaves on the south edge under the slice it passes through.
for {set chain 0} {$chain < 40} {incr chain} {
    set slice [expr {$chain / 10}]
    set x0 [lindex $slice_x [expr {2 * $slice}]]
    set x1 [lindex $slice_x [expr {2 * $slice + 1}]]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
        -region [format "bottom:%.3f-%.3f" $x0 $x1]
}
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names {clk rst_n} -region [format "bottom:%.3f-%.3f" [expr {$centre - 2}] [expr {$centre + 2}]]
set_io_pin_constraint -pin_names {ld_valid ld_ready ld_data* ld_kind* ld_index* scan_mode scan_en} -region bottom:*
set_io_pin_constraint -pin_names {me_valid me_data* me_tag* me_credit me_open} -region right:*
set north [format "top:%.3f-%.3f" $column_x [expr {$width - $core_margin}]]
set_io_pin_constraint -pin_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} -region $north
set_io_pin_constraint -pin_names {tck tap_trst_n tap_tms tap_tdi tap_tdo} -region $north
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -exclude left:*

# scan flops
swap_scan_flops $scan_clocks $scan_keep

# power grid
source $flow_dir/attn_engine/pdn.tcl
check_supplies

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $level_dir/floorplan.odb
