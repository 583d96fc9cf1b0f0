# attn_slice floorplan: outline, memories, taps, pins, scan flops and power grid

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $flow_dir/scan_swap.tcl

read_libraries
read_verilog $level_dir/synth.v
link_design $design
read_constraints $sdc func
set_wire_values

# outline
set core_area [expr {($cell_area_planned + 8 * $macro_width * $macro_height) / $utilization_target}]
set core_width [expr {round(sqrt($core_area / 2) / $site_width) * $site_width}]
set core_height [expr {round(2 * $core_width / $row_height) * $row_height}]
# The core stands back from the die, so the rails end inside and only M6 reaches the edge.
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# memories
# A collar's memory is found under the store either by its own name (u_key2) or as one of the
# store's generated copies (g_macro[2].u_key).
proc collar_macro {collar} {
    regexp {^(u_key|u_value)(\d)$} $collar -> kind index
    set pattern [format {^u_kv_store\.(%s%d|g_macro\\?\[%d\\?\]\.%s)\.u_sram\.u_ram$} $kind $index $index $kind]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            return [$inst getName]
        }
    }
    return ""
}

# Each row spans the core: the outer macros stand flush against the core edge and the middle two
# back to back, so no short rows are left beside them. Pins face each other across two channels.
set channel [expr {($core_width - 4 * $macro_width) / 2}]
set west $core_margin
set columns [list \
    [list $west MY] \
    [list [expr {$west + $macro_width + $channel}] R0] \
    [list [expr {$west + 2 * $macro_width + $channel}] MY] \
    [list [expr {$west + $core_width - $macro_width}] R0]]
set row_y [expr {$core_margin + $core_height - $macro_height}]
foreach row $macro_rows {
    foreach collar $row column $columns {
        lassign $column x orientation
        set macro [collar_macro $collar]
        if {$macro eq ""} {
            error "no memory found for collar $collar"
        }
        place_macro_inside $macro $x $row_y $orientation
        set placed [[[ord::get_db_block] findInst $macro] getBBox]
        set row_bottom [ord::dbu_to_microns [$placed yMin]]
    }

    # The next row starts from where the snapped macro landed, a gap lower: the router needs it
    # to reach the pins at the top of the lower row.
    set row_y [expr {$row_bottom - $macro_row_gap - $macro_height}]
}
check_macros

# taps, with rows kept clear of the macros; row pieces too short for a tap are dropped
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# pins
set_io_pin_constraint -pin_names {clk} -region [format "%s:%.3f-%.3f" $pin_edge \
    [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude left:* -exclude right:* -exclude top:*

# scan flops
swap_scan_flops $scan_clocks $scan_keep

# power grid
source $flow_dir/attn_slice/pdn.tcl
check_supplies

set_routing_layers -signal $signal_layers -clock $clock_layers
write_db $level_dir/floorplan.odb
