# Setup slack at SS in one mode: endpoints near zero, and the worst paths out of and into the
# memories, from a level's final database

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl
set mode $env(MODE)
set spef [expr {[info exists env(SPEF)] && $env(SPEF) ne "" ? $env(SPEF) : "$level_dir/final.spef"}]

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS) ss
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
read_spef $spef
check_constrained

proc ps {path} {
    expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}
}

# endpoints within 100 ps of zero, each once at its worst slack
set worst {}
foreach path [find_timing_paths -path_delay max -slack_max [sta::time_sta_ui 100e-12] -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [ps $path]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
        dict set worst $pin $slack
    }
}
set bins {0 25 50 100}
set below [lrepeat [llength $bins] 0]
dict for {pin slack} $worst {
    for {set i 0} {$i < [llength $bins]} {incr i} {
        if {$slack < [lindex $bins $i]} {
            lset below $i [expr {[lindex $below $i] + 1}]
        }
    }
}
set channel [open $env(REPORT) w]
puts $channel "$env(LEVEL), $mode at SS, parasitics [file tail $spef]"
puts $channel "endpoints with setup slack below"
foreach limit $bins count $below {
    puts $channel [format "  %4d ps  %6d" $limit $count]
}

# endpoints within 50 ps by the register or port name, indices dropped
set groups {}
dict for {pin slack} $worst {
    if {$slack >= 50} continue
    regsub -all {\[[0-9]+\]} [regsub {\$.*$|/[A-Za-z_]+$} $pin {}] {[]} group
    dict lappend groups $group $slack
}
puts $channel "endpoints within 50 ps, by group"
foreach {group slacks} [lsort -stride 2 -index 1 -command {apply {{a b} {
    expr {[llength $b] - [llength $a]}}}} $groups] {
    puts $channel [format "  %-56s %5d  worst %7.1f ps" $group [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}

# memory paths: out of the read data, and into every input but the clock
set memories [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match fakeram* [[$inst getMaster] getName]] ? [sta::db_inst_to_sta $inst] : [continue]}
}]
set read_pins {}
set input_pins {}
foreach memory $memories {
    foreach pin [get_pins -of_objects $memory] {
        set name [get_property $pin lib_pin_name]
        if {[string match rd_out* $name]} {
            lappend read_pins $pin
        } elseif {[get_property $pin direction] eq "input" && $name ne "clk"} {
            lappend input_pins $pin
        }
    }
}
puts $channel "memories: [llength $memories]"
foreach {title option pins} [list "from a memory's read data" -through $read_pins "into a memory's input" -to $input_pins] {
    set paths [find_timing_paths -path_delay max $option $pins -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no setup path $title"
    }
    puts $channel "worst setup paths $title"
    foreach path $paths {
        puts $channel [format "  %7.1f ps  %s -> %s" [ps $path] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
close $channel
