# attn_slice timing constraints, in ps and fF

# mode: func, shift, capture or bist, as set by the sign-off run, or flow for the layout's own repair
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
switch $mode {
    func    { set clk_period 1000;  set test_mode 0; set shift_enable 0 }
    shift   { set clk_period 10000; set test_mode 1; set shift_enable 1 }
    capture { set clk_period 1000;  set test_mode 1; set shift_enable 0 }
    bist    { set clk_period 1000;  set test_mode 0; set shift_enable 0 }
    flow    { set clk_period 1000;  set test_mode {}; set shift_enable {} }
    default { error "attn_slice.sdc: unknown mode $mode" }
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test mode
# Scan shift and capture tie scan_mode high. In bist the collars are selected by a register of
# the top (bist_mode), so bist is timed exactly as func and differs only in the paths exercised.
# The layout's own mode leaves both free, so that one repair sees the shift paths' hold, the
# scan_en tree and every functional path at 1 GHz.
if {$mode ne "flow"} {
    set_case_analysis $test_mode [get_ports scan_mode]
    set_case_analysis $shift_enable [get_ports scan_en]
}

# drivers and loads
set data_inputs [get_ports {rst rb_* cfg_* bist_mode bist_valid bist_write bist_addr* bist_background bist_clear scan_en scan_in*}]
set data_outputs [get_ports {ps_* sg_* bist_fail* scan_out*}]
# The timing views are written without drivers: a driver on clk would count into every arc, and
# the top's own cells drive the inputs.
if {![info exists abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_mode]
}
set_load 4 $data_outputs

# The top's wires continue every output, and some output registers sit by the memories, far from
# the south edge, so each output must leave the slice with a sharp edge.
set_max_transition 100 $data_outputs

# port budgets, from the mean clock arrival at the registers
# Every slice port is registered at both ends, so 60% of the period is left to the top's wires.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set outside [expr {0.6 * $clk_period}]

# row bus, pass settings and reset
set_input_delay {*}$core -max $outside [get_ports {rst rb_* cfg_*}]
set_input_delay {*}$core -min 0 [get_ports {rst rb_* cfg_*}]

# partial bus and score gradients
set_output_delay {*}$core -max $outside [get_ports {ps_* sg_*}]
set_output_delay {*}$core -min 0 [get_ports {ps_* sg_*}]

# collar control and fail bits
set_input_delay {*}$core -max $outside [get_ports {bist_mode bist_valid bist_write bist_addr* bist_background bist_clear}]
set_input_delay {*}$core -min 0 [get_ports {bist_mode bist_valid bist_write bist_addr* bist_background bist_clear}]
set_output_delay {*}$core -max $outside [get_ports bist_fail*]
set_output_delay {*}$core -min 0 [get_ports bist_fail*]

# scan
set_input_delay {*}$core -max $outside [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
