# Flat timing of the engine across the hierarchy in one mode and corner: setup, hold and the
# worst paths, which must all be met

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
source [file join $root_dir scripts flat_design.tcl]
set mode $env(MODE)
set corner $env(CORNER)
read_flat_engine $env(ENGINE_DIR) $env(SLICE_DIR) $mode $corner

# A test case edits the constraints here, to show that the check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}
check_constrained

set reports $env(ENGINE_DIR)/reports
file mkdir $reports
set name flat_${mode}_$corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/$name.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $reports/$name.rpt
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set line [format "%-8s %-6s %9.1f %11.1f %9.1f" $mode $corner $wns $tns $hold]
set channel [open $reports/$name.wns w]
puts $channel $line
close $channel
puts $line

# A latch that borrows time ends at zero slack, which the timer gives as a few attoseconds either
# way, so slack counts from -0.01 ps.
file delete $reports/$name.failed
if {$wns < -0.01 || $hold < -0.01} {
    close [open $reports/$name.failed w]
    puts "flat timing failed in $mode at $corner"
    exit 1
}
