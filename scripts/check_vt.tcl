# SLVT cells must be at most 35% of the level's cells, spare cells left out

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level $env(LEVEL)
source $flow_dir/$level/setup.tcl
read_libraries [expr {$level eq "attn_engine" ? [list $block_dir/attn_slice.lef] : {}}]
read_db $env(DB)

# A test case edits the design here, to show that the check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

set counts {L 0 R 0 SL 0}
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_cells} continue
    if {[is_spare $inst]} {
        incr spares
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        error "[$inst getName] has no Vt in its cell name [$master getName]"
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
foreach flavour {L R SL} {
    puts [format "%-4s %7d cells  %5.1f %%" ${flavour}VT [dict get $counts $flavour] \
        [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
puts "$spares spare cells left out"
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > 35.0} {
    puts [format "Vt check failed: %s has %.1f %% SLVT cells" $level $share]
    exit 1
}
puts "Vt check passed"
