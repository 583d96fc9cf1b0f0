# attn_slice power grid: rails on M1 and M2, straps on M5 and M6, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Row ends. The rows stop at a memory's halo wherever the straps' pitch happens to fall, and
# the cells at the end of a row are fed along M1 and M2 rails of 18 nm from the first strap in.
# Where that strap stood 1.8 to 2.5 um in, the cells at the ends of the rows beside the memories'
# pins dropped 0.80% of the supply under BIST at 1.25 times (runs/16). So wherever a rail's first
# strap stands more than 0.9 um in from a row's end, one more pair of straps, one of each rail,
# is drawn 0.35 um in from it, drawn as one set so that the pair keeps the regular spacing. The
# regular straps' centres stand at the core's edge plus the offset plus a whole number of
# pitches, ground first; each added strap is looked for where it was asked for after pdngen.
set row_end_reach 0.9
set row_end_inset 0.35
proc regular_strap_distance {x direction net} {
    # distance from x, into the row in the direction given (1 east, -1 west), to the centre of the
    # nearest regular strap of the net
    set first [expr {$::core_x0 + $::strap_offset + ($net eq "VDD" ? $::strap_width + $::strap_spacing : 0.0)}]
    set phase [expr {fmod($direction * ($first - $x), $::strap_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $::strap_pitch}]
    }
    return $phase
}
proc row_ends {} {
    set ends {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend ends [list 1 [ord::dbu_to_microns [$box xMin]]] [list -1 [ord::dbu_to_microns [$box xMax]]]
    }
    return [lsort -unique $ends]
}
proc add_row_end_straps {} {
    set ::row_end_straps {}
    foreach end [row_ends] {
        lassign $end direction x
        set far 0
        foreach net {VSS VDD} {
            if {[regular_strap_distance $x $direction $net] > $::row_end_reach} {
                set far 1
            }
        }
        if {!$far} continue
        # the pair, outer net first: VSS then VDD going east, VDD then VSS going west
        set outer [expr {$direction > 0 ? "VSS" : "VDD"}]
        set inner [expr {$direction > 0 ? "VDD" : "VSS"}]
        set outer_centre [expr {$x + $direction * $::row_end_inset}]
        set inner_centre [expr {$outer_centre + $direction * ($::strap_width + $::strap_spacing)}]
        # the pair must clear the nearest regular strap by the straps' spacing
        foreach net {VSS VDD} {
            set centre [expr {$x + $direction * [regular_strap_distance $x $direction $net]}]
            if {abs($centre - $inner_centre) < $::strap_width + $::strap_spacing - 1e-6} {
                error "row end at $x um: a fed pair would crowd the $net strap at $centre um"
            }
        }
        # one set of the two straps, the western one first
        set west [expr {min($outer_centre, $inner_centre)}]
        set offset [expr {round(($west - $::core_x0) / 0.004) * 0.004}]
        set first [expr {$direction > 0 ? $outer : $inner}]
        add_pdn_stripe -grid core -layer M5 -width $::strap_width -spacing $::strap_spacing \
            -pitch $::strap_pitch -offset $offset -number_of_straps 1 \
            -starts_with [expr {$first eq "VDD" ? "POWER" : "GROUND"}]
        lappend ::row_end_straps [list $first [expr {$::core_x0 + $offset}] $x]
        lappend ::row_end_straps [list [expr {$first eq "VDD" ? "VSS" : "VDD"}] \
            [expr {$::core_x0 + $offset + $::strap_width + $::strap_spacing}] $x]
    }
}
set core_x0 [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]

# standard cells: M5 straps every 2.7 um, so that no cell's current runs more than about 1.3 um
# along the thin M1 and M2 rails to a via stack (at 5.4 um the memory clock buffers beside the
# value memories dropped 0.84% in a replay of the whole run's power on the routed slice; runs/12)
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset $strap_offset
add_row_end_straps
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: M5 straps of their own take the M4 rails up to M6. A grid's straps stop at the
# neighbouring memory's halo, which left the rails at the edges facing the other row without a
# via. So above and below, the halo reaches only to the middle of the gap between the rows, and
# the straps of the two rows meet there.
set row_gap_halo [expr {$macro_row_gap / 2}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
    -halo [list $macro_halo $row_gap_halo $macro_halo $row_gap_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# Each added strap must stand where it was asked for.
foreach strap $row_end_straps {
    lassign $strap net centre end
    set found 0
    set near {}
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            set middle [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            if {abs($middle - $centre) < 0.005} {
                set found 1
            } elseif {abs($middle - $centre) < 1.0} {
                lappend near $middle
            }
        }
    }
    if {!$found} {
        lappend missing "no $net strap at $centre um for the row end at $end um (M5 $net straps near: [lsort -unique $near])"
    }
}
if {[info exists missing]} {
    error [join $missing "; "]
}
puts "row-end straps: [llength $row_end_straps] at [lsort -unique [lmap strap $row_end_straps { lindex $strap 2 }]] um"
