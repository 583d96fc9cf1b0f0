# Scan flops: every DFFHQN on clk or ring_clk becomes an SDFH (QN output as before), with SE on
# scan_en. The chains are stitched after a first placement, so SI loops back to the flop's own
# QN until then, which keeps shift paths timed and the swap transparent with scan_en low.

# The port that clocks a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set iterm $found
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

proc swap_scan_flops {scan_clocks keep_patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        error "scan swap: no scan_en net"
    }
    set swapped 0
    set kept 0
    set others 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
                incr others
            }
            continue
        }
        set name [$inst getName]
        set root [clock_root [$inst findITerm CLK]]
        set skip [expr {$root ni $scan_clocks}]
        foreach pattern $keep_patterns {
            if {[string match $pattern $name]} {
                set skip 1
            }
        }
        if {$skip} {
            incr kept
            continue
        }

        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set data [[$inst findITerm D] getNet]
        set clock [[$inst findITerm CLK] getNet]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}_scan_loop"]
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $scan_master $name]
        [$flop findITerm D] connect $data
        [$flop findITerm CLK] connect $clock
        [$flop findITerm QN] connect $output
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $output
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, $kept kept as they were, $others other registers"
    return $swapped
}
