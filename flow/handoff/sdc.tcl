# Constraints of one mode, written out as the timer holds them on the final database, so that
# they read without the helper that the project's constraints source

source [file join [file dirname [file normalize [info script]]] .. common.tcl]
source $flow_dir/$env(LEVEL)/setup.tcl
set mode $env(MODE)

read_libraries $env(BLOCK_LEFS) $env(BLOCK_LIBS)
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints $sdc $mode
set_propagated_clock [all_clocks]
check_constrained
write_sdc -digits 4 $env(VIEWS_DIR)/${design}_$mode.sdc
