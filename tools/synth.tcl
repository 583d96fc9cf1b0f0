# Synthesis of one level, driven by the variables that tools.mk exports

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out $out/reports

set_thread_count $env(SYNTH_THREADS)

# libraries: cells first (their units are ps and fF), macros last
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# registers stay as written, so that equivalence and the scan swap find them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes $env(SYNTH_RTL)

set SIGNOFF_MODE func
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort medium -stages $out/stages

write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_design_area > $out/reports/synth_area.txt
