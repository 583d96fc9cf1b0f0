# Timing of a placed level in one mode, with parasitics estimated from the placement

source [file join [file dirname [info script]] common.tcl]

set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl
set mode $env(MODE)
set reports $level_dir/reports
file mkdir $reports

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS)
read_db $level_dir/place.odb
read_constraints $env(SDC) $mode
set_wire_values
estimate_parasitics -placement
check_constrained $unstitched_outputs

report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/place_$mode.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/place_$mode.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set summary [open $reports/place_$mode.wns w]
puts $summary [format "%-8s %9.1f %11.1f %9.1f" $mode [expr {$wns * 1e12}] [expr {$tns * 1e12}] [expr {$hold * 1e12}]]
close $summary
