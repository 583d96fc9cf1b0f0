# attn_slice global routing and repair on its wires, ahead of detailed routing

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/attn_slice/setup.tcl
source $flow_dir/scan_stitch.tcl

read_libraries {} {} {ss ff}
read_db $level_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
set_wire_values
set_dont_use $env(DONT_USE)
free_hold_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

file mkdir $level_dir/reports
global_route -congestion_report_file $level_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_timing_summary $level_dir/reports/groute_before_repair.txt

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# A buffer at each data port that still meets logic directly. Most inputs got a hold buffer, but
# five row-bus inputs once reached their flops bare, which the sign-off refuses. A buffer at every
# port from placement on moved the slice's tree by 15 ps and the engine's flat timing with it.
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(BUF|HB)} [$master getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name port_buffer \
            -net_name port_buffer_net
        puts "buffered [$port getName]"
    }
}
detailed_placement
scan_guard_hops $scan_hop_guard
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $level_dir/reports/groute_timing.txt
check_routed_timing $routing_slack_floor

write_db $level_dir/groute.odb
