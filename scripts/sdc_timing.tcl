# Timing of a level in one mode at one corner from a written SDC, which must read on its own

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set mode $env(MODE)
set corner $env(CORNER)

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) [list $corner]
read_db $env(LEVEL_DIR)/final.odb

# Any file that the constraints source stops the session.
rename source ::real_source
proc source {args} {
    error "the constraints source [lindex $args end]"
}
set failed [catch {read_constraints $env(SDC) $mode} message]
rename source {}
rename ::real_source source
if {$failed} {
    error $message
}
read_spef $env(LEVEL_DIR)/final.spef
check_constrained

set channel [open $env(TIMING_OUT) w]
puts $channel [format "%-8s %-6s %9.1f %11.1f %9.1f" $mode $corner [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $channel
