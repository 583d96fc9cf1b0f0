# Traces every scan chain of a level's database from its scan_in port and holds it to the scan
# targets: chain count, balance, hop length, lockup latches and synchronizer stages

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set level $env(LEVEL)
source $flow_dir/$level/setup.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/scan_stitch.tcl

set block_lefs {}
if {$level eq "attn_engine"} {
    set block_lefs [list $block_dir/attn_slice.lef]
}
read_libraries $block_lefs
read_db $env(DB)

# A test case edits the design here, to show that each check can fail.
if {[info exists env(CASE)] && $env(CASE) ne ""} {
    source $env(CASE)
}

set hop_limit 25.0
set balance_limit 0.03
set block [ord::get_db_block]
set faults {}
set traced {}
proc fault {text} {
    lappend ::faults $text
}

# Chains of a hardened block, from its own chain file
set block_chains {}
if {$level eq "attn_engine"} {
    set channel [open $block_dir/chains.txt]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^chain (\d+) .* flops (\d+)} $line -> chain flops]} {
            dict set block_chains $chain $flops
        }
    }
    close $channel
}

proc kind_of {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} { return flop }
    if {[string match DLL* $master] && $pin eq "D"} { return lockup }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return block }
    if {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} { return buffer }
    return ""
}

# The next scan element after a net, through buffers and inverters
proc next_element {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set kind [kind_of $iterm]
            if {$kind eq "buffer"} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } elseif {$kind ne ""} {
                lappend found [list $kind $iterm]
            }
        }
    }
    return $found
}

proc point_of {object} {
    set box [$object getBBox]
    list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]
}

set lengths {}
set long_hops 0
set report {}
set listing {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set point [point_of $port]
    set previous port
    set previous_name [$port getName]
    set previous_clock ""
    set flops 0
    set lockups 0
    set hops {}
    set ended 0
    for {set step 0} {$step < 100000} {incr step} {
        set next [next_element $net]
        if {[llength $next] != 1} {
            fault "chain $chain breaks after $previous_name: [llength $next] scan elements follow"
            break
        }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            set here [point_of $object]
            set name [$object getName]
            set clock ""
        } else {
            set inst [$object getInst]
            set here [point_of $inst]
            set name [$inst getName]
            set clock [expr {$kind eq "block" ? "" : [clock_root [$inst findITerm CLK]]}]
        }
        set hop [scan_distance $point $here]

        # hops between two flops, with no latch between them
        if {$kind eq "flop" && $previous eq "flop"} {
            lappend hops $hop
            if {$hop > $hop_limit} {
                incr long_hops
                fault [format "chain %d: %.1f um from %s to %s" $chain $hop $previous_name $name]
            }
            if {$clock ne $previous_clock} {
                fault "chain $chain changes from $previous_clock to $clock at $name without a lockup latch"
            }
        }
        if {$previous eq "flop" && $kind ne "flop" && [scan_first_stage $previous_name]} {
            fault "chain $chain leaves synchronizer stage $previous_name for a $kind"
        }
        if {$kind eq "block" && $previous ne "lockup"} {
            fault "chain $chain enters [$inst getName] without a lockup latch"
        }
        if {$kind eq "lockup"} {
            incr lockups
        }
        if {$kind eq "flop"} {
            dict set traced $name $chain
        }
        if {$kind in {flop lockup}} {
            lappend listing [format "%d %d %s %s %s %.2f %.2f" $chain [expr {$flops + ($kind eq "flop")}] \
                $kind $name $clock {*}$here]
        }

        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} {
                fault "chain $chain leaves through $name"
            }
            set ended 1
            break
        } elseif {$kind eq "block"} {
            # The slice's own chain, as its chain file counts it, then out on its matching pin
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> inner
            lappend listing [format "%d %d block %s %d %d" $chain $flops [$inst getName] $inner \
                [dict get $block_chains $inner]]
            incr flops [dict get $block_chains $inner]
            set output [$inst findITerm "scan_out\[$inner\]"]
            set net [$output getNet]
            set next [next_element $net]
            if {[llength $next] != 1 || [lindex $next 0 0] ne "lockup"} {
                fault "chain $chain leaves [$inst getName] without a lockup latch"
            }
            set previous block
        } else {
            if {$kind eq "flop"} {
                incr flops
            }
            set output [$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]]
            set net [$output getNet]
            set previous $kind
        }
        set previous_name $name
        set previous_clock $clock
        set point $here
        if {$net eq "NULL"} {
            fault "chain $chain ends open at $name"
            break
        }
    }
    if {!$ended} {
        lappend lengths 0
        continue
    }
    lappend lengths $flops
    set longest [expr {[llength $hops] ? [tcl::mathfunc::max {*}$hops] : 0.0}]
    lappend report [format "chain %2d  %6d flops  %3d lockups  longest hop %5.1f um" $chain $flops $lockups $longest]
}

# Every scan flop of the level is on a chain, except the spare flops. Those have no clock and
# tied inputs until an ECO takes one, so they stay out of the chains.
set spare_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $traced [$inst getName]]} continue
    if {[is_spare $inst]} {
        lappend spare_flops [$inst getName]
    } else {
        fault "[$inst getName] is on no chain"
    }
}
lappend report [format "%d spare flops are on no chain (no clock, inputs tied low)" [llength $spare_flops]]

set mean [expr {double([tcl::mathop::+ {*}$lengths]) / max([llength $lengths], 1)}]
set longest [tcl::mathfunc::max {*}$lengths]
puts [join $report "\n"]
puts [format "mean %.1f flops, longest %d (%+.2f %%), hops over %.0f um between flops: %d" \
    $mean $longest [expr {100.0 * ($longest - $mean) / $mean}] $hop_limit $long_hops]
# the chains as traced, for the hand-off
if {[info exists env(CHAIN_FILE)]} {
    set channel [open $env(CHAIN_FILE) w]
    puts $channel "# $level scan chains as traced in the layout, from scan_in\[N\] to scan_out\[N\]"
    puts $channel "# CHAIN POSITION flop|lockup INSTANCE CLOCK X Y (um): every flop inverts, and a lockup latch"
    puts $channel "# passes the flop before it on the falling edge"
    puts $channel "# CHAIN POSITION block INSTANCE CHAIN FLOPS: that block's chain, as its own file lists it"
    puts $channel [join $report "\n"]
    puts $channel [join $listing "\n"]
    close $channel
}

if {$longest > (1.0 + $balance_limit) * $mean} {
    fault [format "longest chain is %.1f %% over the mean" [expr {100.0 * ($longest - $mean) / $mean}]]
}
if {[llength $faults]} {
    puts "scan check failed:\n  [join [lrange $faults 0 40] "\n  "]"
    if {[llength $faults] > 40} {
        puts "  ... [llength $faults] faults in all"
    }
    exit 1
}
puts "scan check passed"
