# attn_engine placement: global placement, scan chains, electrical repair and legal places

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl
source $flow_dir/spares.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib]
read_db $level_dir/floorplan.odb
read_constraints $sdc flow
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# the scan_en tree follows a first placement of the cells
global_placement -density $place_density
scan_enable_tree scan_en $scan_enable_leaf $scan_enable_branch $scan_enable_leaf_cell $scan_enable_branch_cell
global_connect

# A buffer at every port that switches, so that no port meets logic directly, whatever
# synthesis and repair have left there (25 of the ld_data inputs did).
buffer_ports -inputs -outputs

global_placement -timing_driven -density $place_density

# Timing-driven placement can pull a synchronizer's first stage towards the far domain that
# drives it. It goes back beside its second stage, which keeps the pair's wire short and gives
# the scan stitcher a neighbour for it.
foreach meta [[ord::get_db_block] getInsts] {
    if {![string match *_sync.meta* [$meta getName]]} continue
    set second [[ord::get_db_block] findInst [regsub {_sync\.meta} [$meta getName] {_sync.q}]]
    if {$second eq "NULL"} {
        error "no second stage for [$meta getName]"
    }
    lassign [$second getLocation] x y
    $meta setLocation [expr {$x + [[$second getMaster] getWidth]}] $y
}

# scan chains in placement order
source $flow_dir/attn_engine/scan.tcl

# spare groups, placed after the chains so that their flops stay out of them
place_spare_groups $spare_pitch

estimate_parasitics -placement
repair_design -slew_margin $slew_margin
repair_timing -setup
detailed_placement

# Legalizing moves the buffers that repair put over macros and keep-outs, so timing is
# repaired once more from legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
scan_guard_hops $scan_hop_guard
detailed_placement

# Legalizing can still part a synchronizer's stages, where global placement left the second
# stage over a slice: one first stage ended 129 um from its second, and the chain joins the two.
# Such a first stage goes beside its second stage once more, in a row.
proc in_row {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y == [$box yMin] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return 1
        }
    }
    return 0
}

set parted 0
foreach meta [[ord::get_db_block] getInsts] {
    if {![string match *_sync.meta* [$meta getName]]} continue
    set second [[ord::get_db_block] findInst [regsub {_sync\.meta} [$meta getName] {_sync.q}]]
    lassign [$meta getLocation] meta_x meta_y
    lassign [$second getLocation] x y
    if {abs($meta_x - $x) + abs($meta_y - $y) <= [ord::microns_to_dbu 10.0]} continue
    set width [[$meta getMaster] getWidth]
    set height [[$meta getMaster] getHeight]
    foreach spot [list [list [expr {$x + [[$second getMaster] getWidth]}] $y] [list [expr {$x - $width}] $y] \
            [list $x [expr {$y + $height}]] [list $x [expr {$y - $height}]]] {
        lassign $spot spot_x spot_y
        if {[in_row $spot_x $spot_y $width]} {
            puts "[$meta getName] goes back beside its second stage"
            $meta setLocation $spot_x $spot_y
            incr parted
            break
        }
    }
}
if {$parted} {
    detailed_placement
}
check_placement -verbose

check_constrained
check_supplies
file mkdir $level_dir/reports
report_cells $level_dir/reports/place_cells.txt
report_spares $level_dir/reports/spares.txt
write_db $level_dir/place.odb
write_def $level_dir/place.def
