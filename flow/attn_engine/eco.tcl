# attn_engine power and area recovery on the routed database

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_engine/setup.tcl
source $flow_dir/recovery.tcl
source $root_dir/tools/pnr_hooks.tcl

# Drivers of routed wires of at least min_length um
proc long_wire_drivers {min_length} {
    set drivers {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net isSpecial]} continue
        set wire [$db_net getWire]
        if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < $min_length} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(clk|spare_)} [get_full_name $cell]]} continue
        if {[sta::sta_to_db_inst $cell] eq "NULL"} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name]]} continue
        lappend drivers $cell
    }
    return $drivers
}

# Drivers of long wires keep their master through the recovery, and stay with the unjudged
# cells, which are released together.
proc keep_long_wire_drivers {min_length} {
    set drivers [long_wire_drivers $min_length]
    set_dont_touch $drivers
    lappend ::recovery_kept {*}$drivers
    puts "long wires: [llength $drivers] drivers of wires over $min_length um keep their masters"
}

# Drivers of routed wires of at least min_length um take the next larger drive of their function
# and Vt, up to four steps, while a load's slew at SS exceeds limit (ps). The net and its
# extracted wire stay as they are; the wider driver is legalized and its nets routed again.
proc strengthen_long_wires {min_length limit {change 1}} {
    set masters [recovery_masters]
    set grown 0
    set left 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net isSpecial]} continue
        set wire [$db_net getWire]
        if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < $min_length} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[regexp {^(clk|spare_)} $name]} continue
        set instance [sta::sta_to_db_inst $cell]
        if {$instance eq "NULL" || [$instance isDoNotTouch]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        for {set step 0} {$step < 4} {incr step} {
            set worst 0
            foreach load $loads {
                set slew [get_property $load slew_max]
                if {$slew ne "INF" && $slew > $worst} {
                    set worst $slew
                }
            }
            if {$worst <= $limit || !$change} break
            set ref [get_property $cell ref_name]
            if {![regexp {^(.+)x([0-9p]+)(f?)_ASAP7_75t_(R|L|SL)$} $ref -> function drive strong vt]} break
            if {[regexp {^(ICG|DHL|DLL|TIE)} $function] || ![dict exists $masters $function$strong]} break
            set drive [string map {p .} $drive]
            set next {}
            foreach entry [lsort -real -index 0 [dict get $masters $function$strong]] {
                lassign $entry entry_drive entry_vt entry_name
                if {$entry_vt eq $vt && $entry_drive > $drive} {
                    set next $entry_name
                    break
                }
            }
            if {$next eq ""} break
            replace_cell $cell $next
            incr grown
        }
        if {$worst > $limit} {
            incr left
            puts "long wire: [get_full_name $net] keeps [format %.1f $worst] ps at its loads"
        }
    }
    puts "long wires: $grown drive steps; $left nets over [format %.1f $limit] ps"
}

# Drivers of long wires whose loads still read over the limit on the final wires move to SLVT.
# A threshold flavour keeps the cell's footprint and pins, so the routed wires stay as they are.
proc speed_long_wire_drivers {min_length limit} {
    set swapped 0
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {$db_net eq "NULL" || [$db_net isSpecial]} continue
        set wire [$db_net getWire]
        if {$wire eq "NULL" || [ord::dbu_to_microns [$wire getLength]] < $min_length} continue
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set cell [get_cells -of_objects $driver]
        if {[regexp {^(clk|spare_)} [get_full_name $cell]]} continue
        set instance [sta::sta_to_db_inst $cell]
        if {$instance eq "NULL" || [$instance isDoNotTouch]} continue
        set worst 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set slew [get_property $load slew_max]
            if {$slew ne "INF" && $slew > $worst} {
                set worst $slew
            }
        }
        if {$worst <= $limit} continue
        set current [get_property $cell ref_name]
        if {[regexp {^(ICG|SDF|DFF|DHL|DLL|TIE)} $current]} continue
        if {![regexp {_ASAP7_75t_(R|L)$} $current]} continue
        set faster [regsub {_ASAP7_75t_(R|L)$} $current "_ASAP7_75t_SL"]
        set current_master [[ord::get_db] findMaster $current]
        set faster_master [[ord::get_db] findMaster $faster]
        if {$faster_master eq "NULL" || [$faster_master getWidth] != [$current_master getWidth]} continue
        replace_cell $cell $faster
        incr swapped
    }
    puts "long wires: $swapped drivers moved to SLVT on the final wires"
}

read_libraries [list $block_dir/attn_slice.lef] [list $block_dir/attn_slice_%s.lib] {ss ff}
read_db $level_dir/route.odb
set ::clock_tree_built 1
set_wire_values
set_dont_use $env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $level_dir/reports

# Drivers that the design-rule repair before the last routing left strong enough can still end
# over the limit once that routing has moved their wires: without the cures of nets that
# neighbours could throw, build 1 of runs/32 left a 171 um wire in the south strip at 212 ps
# before the last routing and 424 ps after it, against the cells' 320, and a slice input at
# 272 ps against its 247. While a pin reads over its limit on the final wires, the design rules
# are repaired on them and the changed nets routed again, at most the given number of rounds.
proc repair_final_slews {rounds reports spef} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set over [sta::max_slew_violation_count]
        puts "final wires: $over pins over their slew limit"
        if {$over == 0} {
            return
        }
        set before [layout_state]
        remove_fillers
        global_route -start_incremental
        repair_design -slew_margin $::routed_slew_margin
        route_changes $before $reports
        finish_routing $reports
        extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
        read_extracted_parasitics $spef
    }
    set over [sta::max_slew_violation_count]
    puts "final wires: $over pins over their slew limit"
    if {$over} {
        error "$over pins stay over their slew limit after $rounds rounds of repair on the final wires"
    }
}

# The layout's own mode holds every path of the functional, capture and BIST modes at once.
read_constraints $sdc flow
set_propagated_clock [all_clocks]

# Every path keeps 32 ps of setup at SS, the slice's guard band. Paths of the top that had less
# before recovery get no slower or smaller cells.
# The memories have a typical view only, and the kit's cells slow by up to 1.56 from TT to SS,
# so their clock-to-output is timed at 1.64 times its typical delay (1.56 times the cells' late
# derate of 1.05), which is 118 ps over the sign-off's 1.10. Their setup time would grow by 27 ps
# at most, which the guard band already covers.
set recovery_margin 32
set downsize_reserve 20
# Long wires: the cells' slew limit at SS is 320 ps, and the sign-off read up to 84% more slew
# than the flow on wires with pieces over 1 kOhm (runs/22).
set long_wire_length 100.0
# The core inputs' budgets count from a register in a slice. Flat timing clocks that register
# through the slice's own tree and read hold at the top 4 to 5 ps worse than the top with the
# slice's view: -0.8 ps on scan_in[10] (runs/28), and -0.7 ps on ld_data[244] once the layout
# changed (runs/30). Their hold repair therefore counts every input on the core clock 8 ps
# earlier: the scan inputs, the load stream and the link's credit.
set input_hold_guard 8
set guarded_inputs {scan_in* ld_valid ld_data* ld_kind* ld_index* me_credit}
# The sign-off's extraction read hold at FF up to 12.9 ps below the flow's on the same layout
# (median 0.6 ps), worst on the paths from u_load_unit's beat registers to its upper row
# registers, whose capture clock runs a long trunk that the sign-off reads 10 ps slower
# (runs/30). Five ends missed by up to 1.5 ps with the flow's 3 ps margin; with every end kept at
# 12 ps in the flow, none of the measured ends would read under 2 ps in the sign-off. The last
# hold repair therefore keeps 12 ps.
set signoff_hold_margin 12
set long_wire_slew [expr {320.0 / 1.84}]
set memory_slow_derate 1.64
set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco_before.spef
report_timing_summary $level_dir/reports/eco_before.txt
set before [layout_state]

# slower and smaller cells where the guard band holds. Drivers of wires over 100 um keep their
# masters: the recovery had taken such drivers from BUFx10 and BUFx12 down to BUFx3 and BUFx2 on
# the 180 um bus across the memories, the last routing then doubled one wire's capacitance (22 to
# 46 fF), and the sign-off read 402 ps of slew against the limit of 320 (runs/29).
remove_fillers
report_cells $level_dir/reports/eco_cells_before.txt
global_route -start_incremental

# The top's hold repair before routing left strings of hold cells whose paths keep far more than
# the margin on the final wires (runs/27): 638 strings of 1,404 cells that end at a flop's data
# pin would keep 10 ps or more without their cells. Cells are taken off such strings where every
# mode keeps the margin and a 10 ps guard for the new wire, at SS and FF.
set hold_guard 10
remove_surplus_hold $sdc {flow func shift capture bist} $hold_margin $hold_guard
read_constraints $sdc flow
set_propagated_clock [all_clocks]
set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
keep_unjudged_cells
keep_long_wire_drivers $long_wire_length
recover_cells $recovery_margin $downsize_reserve
release_unjudged_cells
route_changes $before $level_dir/reports

# The new wires are read, and changes on paths that fell under the guard band are taken back.
# Capture mode sees the clock gates' test pins held high, which the layout's own mode does not
# judge the same way, so each sign-off mode is read in turn; shift mode times the crossings
# between the ring and core clocks for hold, which the other modes leave out. Hold left under
# the margin by the removal above is repaired in each mode. The repair pads only ends that miss
# the margin: the stock hold repair also padded every end that met it narrowly (572 cells
# in four rounds that each found no violation), and in shift mode that padding went in front of
# the scan entry latches, whose borrowed time then left func setup 4 ps short at the slices'
# scan inputs (runs/28).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco_routed.spef
set before [layout_state]
global_route -start_incremental
foreach mode {flow capture func shift} {
    read_constraints $sdc $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
    take_back_under $recovery_margin
    set_input_delay {*}[at_mean_arrival clk] -min -$input_hold_guard [get_ports $guarded_inputs]
    repair_hold_misses $signoff_hold_margin
}
report_recovery

# The downsizing judges slack only, and left 13 pins over the slew limit at SS in the sign-off
# (runs/28), so the design rules are repaired on the extracted wires before the last routing.
# That repair still left 3 pins up to 3.4 ps over the limit in the sign-off (runs/28): each ends
# a two-pin net of about 180 um across a slice, where no buffer can stand, and the sign-off read
# 16 to 52% more slew on such nets than the flow. Drivers of wires over 100 um therefore grow
# until their loads keep the limit with the 84% of runs/22 in hand.
read_constraints $sdc flow
set_propagated_clock [all_clocks]
repair_design -slew_margin $routed_slew_margin
strengthen_long_wires $long_wire_length $long_wire_slew
route_changes $before $level_dir/reports
finish_routing $level_dir/reports

# The last routing moves neighbouring wires too, and took a row-bus path from 40.6 to 7.2 ps
# (runs/28), so paths under the guard band on the final wires get their first Vt back. The
# design-rule repair's new buffers are no recovered cells, and one of them left a row-bus path at
# 5.4 ps, so the cells of paths still under the guard band then move to SLVT.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
read_extracted_parasitics $level_dir/eco.spef
read_constraints $sdc flow
set_propagated_clock [all_clocks]
repair_final_slews 3 $level_dir/reports $level_dir/eco.spef
foreach mode {flow capture func shift} {
    read_constraints $sdc $mode
    set_propagated_clock [all_clocks]
    set_timing_derate -late $memory_slow_derate -cell_delay [get_lib_cells */fakeram_256x128]
    restore_vt_under $recovery_margin
    fastest_vt_under $recovery_margin
}
# The last routing also reroutes long wires and their neighbours: in build K of runs/30 a 175 um
# wire whose loads read 148 ps before it read 240 ps after it (22 to 37 fF), and the sign-off
# read 325 ps, over the limit of 320. Its driver, a BUFx3 at RVT, had never been grown. Drivers of
# wires that read over the limit on the final wires therefore move to SLVT, which needs no new
# routing; the sign-off read up to 1.52 times the flow on the same wires (runs/29).
read_constraints $sdc flow
set_propagated_clock [all_clocks]
speed_long_wire_drivers $long_wire_length $long_wire_slew
report_recovery
strengthen_long_wires $long_wire_length $long_wire_slew 0
report_timing_summary $level_dir/reports/eco_timing.txt
report_cells $level_dir/reports/eco_cells.txt

write_db $level_dir/eco.odb
write_def $level_dir/eco.def
