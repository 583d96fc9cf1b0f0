# Cells of one stage's database by kind, against the synthesized netlist

set stage $env(STAGE)

# synthesized cells and their masters
set synthesized {}
set netlist [open $env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s+\($} $line -> master name]} {
        dict set synthesized $name $master
    }
}
close $netlist

# Cells that the flow adds are told apart by the names that each step gives them. The scan swap
# keeps a flop's name, so a scan flop in place of a synthesized flop is not counted as resized.
set kinds {
    hold {^hold[0-9]+$}
    wire {^max_length[0-9]+$}
    repair {^(load_slew|max_cap|rebuffer|remap)[0-9]+$}
    clock {^clk(buf|load|inv)_}
    port {^(input|output)[0-9]+$|^scan_out_buffer_}
    scan_enable {^scan_en_l}
    lockup {^scan_lockup_[0-9]+$}
}
set columns [concat synthesized resized [dict keys $kinds] tie other]
foreach column [concat $columns taps] {
    dict set count $column 0
    dict set area $column 0.0
}
set found 0
set others {}

read_db $env(DB)
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set name [string map {\\ {}} [$inst getName]]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } elseif {[dict exists $synthesized $name]} {
        incr found
        set before [dict get $synthesized $name]
        set kind synthesized
        if {[$master getName] ne $before && !([string match DFFHQN* $before] && [string match SDF* [$master getName]])} {
            set kind resized
        }
    } else {
        set kind other
        dict for {candidate pattern} $kinds {
            if {[regexp $pattern $name]} {
                set kind $candidate
                break
            }
        }
        if {$kind eq "other" && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
            set kind tie
        } elseif {$kind eq "other"} {
            lappend others $name
        }
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $size}]
}

# rows of the stage: counts, then areas in um2
set total 0
set total_area 0.0
foreach column $columns {
    incr total [dict get $count $column]
    set total_area [expr {$total_area + [dict get $area $column]}]
}
set removed [expr {[dict size $synthesized] - $found}]
puts [format "cells %-10s %s %8d %8d %8d" $stage [join [lmap column $columns { format %8d [dict get $count $column] }]] \
    $removed $total [dict get $count taps]]
puts [format "area  %-10s %s %8s %8.1f %8.1f" $stage [join [lmap column $columns { format %8.1f [dict get $area $column] }]] \
    - $total_area [dict get $area taps]]
if {[llength $others]} {
    puts "other [llength $others] of $stage, e.g. [lrange [lsort $others] 0 9]"
}
