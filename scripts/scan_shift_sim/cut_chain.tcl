# Copy of the engine netlist with one chain cut: the scan input of the middle
# top-level flop of a chain is tied to 0.
# usage: tclsh cut_chain.tcl CHAIN_FILE CHAIN NETLIST_IN NETLIST_OUT

if {[llength $argv] != 4} {
    puts "usage: tclsh cut_chain.tcl CHAIN_FILE CHAIN NETLIST_IN NETLIST_OUT"
    exit 1
}
lassign $argv chain_file chain netlist_in netlist_out

# top-level flops of the chain, in chain order
set flops {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq $chain && [lindex $fields 2] eq "flop"} {
        lappend flops [string map {\\ {}} [lindex $fields 3]]
    }
}
close $file
if {[llength $flops] == 0} {
    puts "cut_chain: no top-level flop of chain $chain in $chain_file"
    exit 1
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]

# The netlist writes a name with brackets or dots escaped, ending in a space.
set file [open $netlist_in]
set text [read $file]
close $file
if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $victim]} {
    set needle " $victim ("
} else {
    set needle " \\$victim  ("
}
set start [string first $needle $text]
if {$start < 0 || [string first $needle $text [expr {$start + 1}]] >= 0} {
    puts "cut_chain: $victim is not found exactly once in $netlist_in"
    exit 1
}
set end [string first ";" $text $start]
set cell [string range $text $start $end]
if {![regexp {\.SI\(([^)]*)\)} $cell -> old_net]} {
    puts "cut_chain: $victim has no SI pin"
    exit 1
}
regsub {\.SI\([^)]*\)} $cell {.SI(1'b0)} cell
set text [string replace $text $start $end $cell]

set file [open $netlist_out w]
puts -nonewline $file $text
close $file
puts "cut_chain: chain $chain cut at $victim, SI tied to 0 in place of $old_net"
