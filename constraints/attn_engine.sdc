# attn_engine timing constraints, in ps and fF

# mode: func, shift, capture or bist, as set by the sign-off run, or flow for the layout's own repair
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
switch $mode {
    func    { set clk_period 1000;  set ring_period 4000;  set test_mode 0; set shift_enable 0 }
    shift   { set clk_period 10000; set ring_period 10000; set test_mode 1; set shift_enable 1 }
    capture { set clk_period 1000;  set ring_period 4000;  set test_mode 1; set shift_enable 0 }
    bist    { set clk_period 1000;  set ring_period 4000;  set test_mode 0; set shift_enable 0 }
    flow    { set clk_period 1000;  set ring_period 4000;  set test_mode {}; set shift_enable {} }
    default { error "attn_engine.sdc: unknown mode $mode" }
}
set tck_period 20000

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk tck}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk tck}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# test mode
# Scan shift and capture tie scan_mode high. bist_mode is a register of the BIST controller, not
# a port, so bist is timed exactly as func and differs only in the paths exercised.
# The layout's own mode leaves both free, so that one repair sees the shift paths' hold, the
# scan_en tree and every functional path at 1 GHz.
if {$mode ne "flow"} {
    set_case_analysis $test_mode [get_ports scan_mode]
    set_case_analysis $shift_enable [get_ports scan_en]
}

# drivers and loads
if {![info exists abstract_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk tck}]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {ld_ready ring_out_* tap_tdo scan_out*}]
set_load 10 [get_ports {me_valid me_data* me_tag* me_open}]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tap [at_mean_arrival tck]

# In shift every core port gets 40% of the 10 ns period outside.
if {$mode eq "shift"} {
    set load_in [expr {0.4 * $clk_period}]
    set load_out $load_in
    set link_in $load_in
    set link_out $load_in
} else {
    set load_in 450
    set load_out 500
    set link_in 650
    set link_out 650
}

# load stream, south edge
set_input_delay {*}$core -max $load_in [get_ports {ld_valid ld_data* ld_kind* ld_index*}]
set_input_delay {*}$core -min 0 [get_ports {ld_valid ld_data* ld_kind* ld_index*}]
set_output_delay {*}$core -max $load_out [get_ports ld_ready]
set_output_delay {*}$core -min 0 [get_ports ld_ready]

# matrix-engine link, east edge
set_input_delay {*}$core -max $link_in [get_ports me_credit]
set_input_delay {*}$core -min 0 [get_ports me_credit]
set_output_delay {*}$core -max $link_out [get_ports {me_valid me_data* me_tag* me_open}]
set_output_delay {*}$core -min 0 [get_ports {me_valid me_data* me_tag* me_open}]

# register ring, north edge
set_input_delay {*}$ring -max 1600 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 1600 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# TAP, north edge; tap_tdo leaves on the falling edge of tck
set_input_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$tap -max [expr {0.4 * $tck_period}] [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# scan, south edge
set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# In the layout's own mode scan_en and scan_mode are free. scan_en changes only while the clocks
# run at the shift rate, and scan_mode is static in every mode, so their paths (scan_en's to the
# slices' trees, which no 1 GHz cycle can reach) keep their hold check alone there.
if {$mode eq "flow"} {
    set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# resets
# In func and bist every reset pin is asynchronous: it is asserted at any time and released
# through a synchronizer of its own domain. Such a pin is timed only against the crossing bound,
# from the pin with no time spent outside, and has no hold check. In test mode scan_mode hands
# rst_n and ring_rst_n straight to the logic. The tester drives them as synchronous inputs while
# shifting and holds them released through the at-speed capture cycles.
if {$mode eq "shift"} {
    set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$ring -max 1600 [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
    set async_resets [get_ports tap_trst_n]
} elseif {$mode eq "capture"} {
    # resets held released by the tester
    set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
    set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$ring -max 1600 [get_ports ring_rst_n]
    set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
    set async_resets [get_ports tap_trst_n]
} elseif {$mode eq "flow"} {
    # As in func, but rst_n and ring_rst_n arrive at the mean clock arrival, as in shift, so that
    # the repair covers their removal checks there (rst_n's removal at its synchronizer missed
    # by 1.2 ps in shift at FF once the port was buffered). rst_n's hold to ld_ready, which it
    # reaches through the reset bypass, is left out below: no 1 GHz cycle launches it. With rst_n
    # at 0 ps instead, its bypass paths asked for the whole tree latency in hold padding, part of
    # which stood on the reset net that the synchronizer shares with the bypass and took setup
    # slack from the synchronized reset; global routing's setup repair was then taken back whole.
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$ring 0 [get_ports ring_rst_n]
    set async_resets [get_ports {rst_n ring_rst_n tap_trst_n}]
} else {
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
    set async_resets [get_ports {rst_n ring_rst_n tap_trst_n}]
}
set_input_delay -clock tck 0 [get_ports tap_trst_n]
if {$mode eq "flow"} {
    # rst_n reaches the logic past its synchronizer only through the scan bypass, which exists
    # in test mode alone: shift gives it a 10 ns cycle and capture holds it. Here the crossing
    # bound therefore covers the synchronizer, and the bypass paths keep the ordinary clk check.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {ring_rst_n tap_trst_n}]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset.release_stage*]
    # Past the synchronizer rst_n reaches the logic only through the scan-mode bypass. No mode of
    # the sign-off times that at 1 GHz: func and bist hold scan_mode low, which closes the bypass,
    # capture holds rst_n, and shift gives it a 10 ns cycle. Its setup is left out here, and its
    # hold stays, as shift checks it.
    set bypass_ends [all_outputs]
    foreach cell [all_registers] {
        if {![string match u_core_reset.release_stage* [get_full_name $cell]]} {
            lappend bypass_ends $cell
        }
    }
    set_false_path -setup -from [get_ports rst_n] -to $bypass_ends
} else {
    set_max_delay 1000 -ignore_clock_latency -from $async_resets
}
if {$mode eq "flow"} {
    set_false_path -hold -from [get_ports tap_trst_n]
    set_false_path -hold -from [get_ports rst_n] -to [all_outputs]
} else {
    set_false_path -hold -from $async_resets
}

# clock crossings
# clk, ring_clk and tck are asynchronous. Every crossing goes through a synchronizer or a
# handshake whose data is held while it is sampled, so setup between the clocks has no meaning,
# but the wire is kept within one core period and hold is not checked.
# While shifting, the tester drives clk and ring_clk in phase from its one shift clock, and every
# flop on them takes its scan input. The chains that pass from clk to ring_clk through a lockup
# latch are then timed as on one clock, setup and hold alike.
set crossings {clk tck tck clk}
if {$mode ne "shift"} {
    lappend crossings clk ring_clk ring_clk clk
}
foreach {from to} $crossings {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
}

# The layout's own mode keeps hold between clk and ring_clk, which shift checks, so that its one
# hold repair covers those paths too.
foreach {from to} $crossings {
    if {$mode ne "flow" || "tck" in [list $from $to]} {
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# A lockup latch on ring_clk is open while ring_clk is low. In shift, with both clocks in phase,
# it hands its bit on half a shift cycle before the next clk edge, and the sign-off's shift mode
# times it so. Here ring_clk runs at four core periods, and its falling edge meets a rising clk
# edge: a hold check at zero cycles that shift does not have, which asked for as much padding as
# the core tree's latency exceeds the ring tree's. Its hold edge moves one core period back,
# which still leaves less than shift's half cycle.
if {$mode eq "flow"} {
    set_multicycle_path -hold -end 1 -fall_from [get_clocks ring_clk] -to [get_clocks clk]
}
