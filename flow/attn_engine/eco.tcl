# attn_engine metal-only ECO: the release 1.1 change made with spare cells on the routed base.
# No cell is added, removed, moved or resized. Spare gates take the new logic, their unused
# inputs stay on the group's tie cell, and only the nets whose pins change are routed again.

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib]
read_db $env(BASE_DIR)/final.odb
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers

# nets found in the base netlist by eco/derive.py
source $env(ECO_NETS)
set block [ord::get_db_block]

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the base"
    }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the base"
    }
    return $inst
}

# every net whose pins change, for rerouting and the record
set touched {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# A spare is free while every input is still on its group's tie net.
proc group_of {inst} {
    regsub {_[a-z0-9]+$} [$inst getName] {} group
    return $group
}

proc is_free {inst} {
    set tie [$::block findNet [group_of $inst]_low]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            return 0
        }
    }
    return 1
}

# the nearest group, by Manhattan distance from its tie cell, with free spares of each kind
# asked for (kind count ...)
proc nearest_group {x y needs} {
    set best ""
    set best_distance inf
    foreach tie [$::block getInsts] {
        if {![string match spare_g*_tie [$tie getName]]} continue
        set group [string range [$tie getName] 0 end-4]
        set enough 1
        foreach {kind count} $needs {
            set free 0
            for {set n 0} {$n < 4} {incr n} {
                set inst [$::block findInst ${group}_$kind$n]
                if {$inst ne "NULL" && [is_free $inst]} {
                    incr free
                }
            }
            if {$free < $count} {
                set enough 0
            }
        }
        if {!$enough} continue
        lassign [$tie getLocation] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare group has [join $needs { }] free"
    }
    return $best
}

set used {}
proc take {group kind} {
    for {set n 0} {$n < 4} {incr n} {
        set inst [$::block findInst ${group}_$kind$n]
        if {$inst ne "NULL" && [is_free $inst] && [$inst getName] ni $::used} {
            lappend ::used [$inst getName]
            $inst setDoNotTouch 0
            return $inst
        }
    }
    error "$group has no free $kind"
}

# moves a pin from its net to another; the tie net gives up its hold on it for the move
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set keep [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep
    }
    $iterm connect $net
    touch $net
}

# one spare gate of a group: inputs as pin net pairs, output on a new net
proc spare_gate {group kind inputs name} {
    set inst [take $group $kind]
    foreach {pin net} $inputs {
        move_pin [$inst findITerm $pin] $net
    }
    set output [odb::dbNet_create $::block eco_$name]
    [$inst findITerm Y] connect $output
    touch $output
    puts [format "eco: %-26s %-20s %s" [$inst getName] [[$inst getMaster] getName] $name]
    return $output
}

# The net that the base's own logic reads for an input port: the output of the port's input
# buffer, past any hold buffer ahead of it. The input register's branch carries more hold
# delay than a decode needs, and taken there the new gates missed setup by 90 ps.
proc port_input_net {name} {
    set net [[$::block findBTerm $name] getNet]
    for {set step 0} {$step < 6} {incr step} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
            error "$name reaches no single input buffer"
        }
        set buffer [lindex $loads 0]
        set net [[$buffer findITerm Y] getNet]
        if {[string match input* [$buffer getName]]} {
            return $net
        }
    }
    error "$name reaches no input buffer within six cells"
}

# a flop's D pin moved onto a new net
proc feed_flop {flop net} {
    move_pin [[find_inst $flop] findITerm D] $net
}

# The load unit's edits assume the senses found in this base; another base needs them derived
# again.
foreach key {ready_sense valid_sense pending_sense hold_sense} {
    if {$eco_net($key) != 0} {
        error "the base stores $key inverted, which these edits do not cover"
    }
}

global_route -start_incremental

# Load unit. A Q or dO beat (kind 01x) at row 128 or above neither writes nor holds ld_ready:
#   high  = index[7] | index[8] | index[9]
#   drop  = kind[1] & !kind[2] & high
#   beat_valid next = beat_valid next & !drop
# ready's next state is a NOR2 of pass_pending's next state and a term that reset, hold_loads
# and an accepted Q or dO beat each set. That term is cleared for a dropped beat with hold_loads
# low (eco/derive.py checks that this gives the new next state):
#   term' = term & (!(accept & !hold_loads & !kind[2]) | !(kind[1] & high))
# Gating the term, not ready's D pin, leaves the slowest path, from ld_kind[2] through the pass
# command's decode into pass_pending's next state, as the base has it (taken at the D pin, the
# new gates met setup by 0.4 ps). The index bits arrive late from weak input buffers, so they
# pass four gates only. ld_kind[2] reaches beat_valid through one gate from a fast input
# buffer, which missed hold by 12 ps at FF, so it passes the group's two buffers first.
set index7 [port_input_net {ld_index[7]}]
set index8 [port_input_net {ld_index[8]}]
set index9 [port_input_net {ld_index[9]}]
set kind1 [port_input_net {ld_kind[1]}]
set kind2 [port_input_net {ld_kind[2]}]
set ready_gate [find_inst $eco_net(ready_gate)]
lassign [$ready_gate getLocation] x y
set group [nearest_group $x $y {nor2 2 nand2 3 inv 2 buf 2 oa21 1 oa22 1}]
set upper [spare_gate $group nor2 [list A $index8 B $index9] row_upper_zero]
set low7 [spare_gate $group inv [list A $index7] row_bit7_zero]
set high [spare_gate $group nand2 [list A $upper B $low7] row_high]
set kind_high [spare_gate $group nand2 [list A $kind1 B $high] row_kind_high_n]
set valid_old [find_net $eco_net(valid_d)]
set kind2_late [spare_gate $group buf [list A $kind2] kind2_delay0]
set kind2_late [spare_gate $group buf [list A $kind2_late] kind2_delay1]
set valid_next [spare_gate $group oa22 [list A1 $kind_high A2 $kind2_late B1 $valid_old B2 $valid_old] beat_valid_next]
feed_flop $eco_net(valid_flop) $valid_next
set free_accept [spare_gate $group nand2 \
    [list A [find_net $eco_net(accept)] B [find_net $eco_net(hold_qn)]] accept_free_n]
set taken [spare_gate $group nor2 [list A $free_accept B $kind2] query_accept]
set not_taken [spare_gate $group inv [list A $taken] query_accept_n]
set term_pin [$ready_gate findITerm $eco_net(ready_gate_pin)]
set term [spare_gate $group oa21 [list A1 $not_taken A2 $kind_high B [$term_pin getNet]] ready_term]
move_pin $term_pin $term

# Ring node. A request served at address 0 answers with the ID, whose bits 0 and 1 change from
# 1 and 0 to 0 and 1, so both response bits are flipped wherever such a request is served. The
# exclusive OR holds whichever sense the flops store.
if {![info exists eco_net(served_id)]} {
    error "the base has no net for a served request to address 0"
}
set served [find_net $eco_net(served_id)]
if {$eco_net(served_id_sense) != 0} {
    set out0 [find_inst $eco_net(out0_flop)]
    lassign [$out0 getLocation] x y
    set served [spare_gate [nearest_group $x $y {inv 1}] inv [list A $served] served_id]
}
foreach bit {0 1} {
    set flop [find_inst $eco_net(out${bit}_flop)]
    lassign [$flop getLocation] x y
    set group [nearest_group $x $y {xor2 1}]
    set next [spare_gate $group xor2 [list A [find_net $eco_net(out${bit}_d)] B $served] response_bit${bit}_next]
    feed_flop $eco_net(out${bit}_flop) $next
}

# The touched nets lose their wires and are routed again; the rest keep theirs.
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $level_dir/reports/eco_drc.rpt -verbose 0
check_supplies

file mkdir $level_dir/reports
set channel [open $level_dir/reports/eco_edits.txt w]
puts $channel "spare cells used: [llength $used]"
foreach name $used {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "  %-26s %-20s at %.2f %.2f" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $channel "nets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $channel "  $name"
}
close $channel

write_db $level_dir/route.odb
write_def $level_dir/route.def
