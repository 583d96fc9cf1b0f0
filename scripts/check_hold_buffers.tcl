# Hold buffers, as the repair names them, must take under 10% of the level's cell area. Spare
# cells are left out.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level $env(LEVEL)
source $flow_dir/$level/setup.tcl
read_libraries [expr {$level eq "attn_engine" ? [list $block_dir/attn_slice.lef] : {}}]
read_db $env(DB)

# A test case edits the design here, to show that the check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%s: %d hold buffers, %.1f of %.1f um2 of cells, %.2f %%" $level $hold_cells $hold_area $cell_area $share]
puts "$spares spare cells left out"
if {$share >= 10.0} {
    puts "hold buffer check failed: $level is at or over 10 %"
    exit 1
}
puts "hold buffer check passed"
