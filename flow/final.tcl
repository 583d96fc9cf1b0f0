# Final database of a level: netlist, DEF, parasitics and the closing reports

source [file join [file dirname [info script]] common.tcl]
set level_dir $env(LEVEL_DIR)
source $flow_dir/$env(LEVEL)/setup.tcl

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS)
read_db $level_dir/eco.odb

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells $physical_cells $level_dir/final.v

set ::clock_tree_built 1
read_constraints $sdc flow
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/final.spef

file mkdir $level_dir/reports
report_timing_summary $level_dir/reports/final_flow_timing.txt

# Cells and utilization are counted without the fillers, which only this session loses.
remove_fillers
report_cells $level_dir/reports/final_cells.txt
