# Timing of a level in one mode: placed, with parasitics estimated from the placement, or final,
# at one corner with the extracted parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] registers.tcl]

set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl
set mode $env(MODE)
set stage [expr {[info exists env(STAGE)] ? $env(STAGE) : "place"}]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "ss"}]
set reports $level_dir/reports
file mkdir $reports

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) [list $corner]
read_db $level_dir/$stage.odb
if {$stage eq "place"} {
    read_constraints $env(SDC) $mode
    set_wire_values
    estimate_parasitics -placement
    set name place_$mode
} else {
    set ::clock_tree_built 1
    read_constraints $env(SDC) $mode
    set_propagated_clock [all_clocks]
    read_spef $level_dir/$stage.spef
    set name ${stage}_${mode}_$corner
}
file delete $reports/$name.wns
check_constrained

report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$name.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/$name.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$stage eq "place"} {
    set summary [open $reports/$name.wns w]
    puts $summary [format "%-8s %9.1f %11.1f %9.1f" $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
} else {
    set registers [register_paths 1]
    if {![llength $registers]} {
        error "no setup path between registers in $mode at $corner"
    }
    set register_wns [sta::time_ui_sta [get_property [lindex $registers 0] slack]]
    set summary [open $reports/$name.wns w]
    puts $summary [format "%-8s %-6s %9.1f %11.1f %9.1f %12.1f" $mode $corner [expr {$wns * 1e12}] [expr {$tns * 1e12}] \
        [expr {$hold * 1e12}] [expr {$register_wns * 1e12}]]
}
close $summary
