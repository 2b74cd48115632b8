source /opt/signoff/sdc.tcl

# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODE
# scan_en is held high in shift mode, so every scan flop takes SI and the clock gates are open. The case value goes on
# the flops' SE pins rather than on scan_en. With a constant 1 on an ICG's SE (or ENA) OpenSTA keeps only the cell's
# fall-only conditional arc from CLK to GCLK, so no rising edge reaches the flops behind the gate. Each gate's SE is
# left to scan_en and timed as a clock gating check. A walker's scan_en pin is left free too, because its view
# carries only the walker's own gate check, found with the walker's flops held as here. The synthesized netlist has
# no scan flops yet.
set scan_enables [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {quad_valid* quad_data*}]
set_load 4 [get_ports {tri_ready idle scan_out*}]

set outside [at_mean_arrival clk]

# FLAT TIMING REFERENCE
# With every walker read as its netlist, as flat timing reads them, the mean also takes in the walkers' own flops,
# and the reference register moves about 20 ps from where the flow and sign-off put it on the views. The reference
# is then chosen again among the top's own flops, nearest their mean, with each flop at the midpoint of its early and
# late rising arrival as mean_clock_arrival counts it. A walker read as its view is no hierarchical instance, so this
# never runs in the flow or in sign-off.
set walker_netlists [get_cells -quiet -filter "ref_name == rast_walker && is_hierarchical == 1" *]
set reference [lsearch -exact $outside -reference_pin]
if {[llength $walker_netlists] && $reference >= 0} {
    set walker_names [dict create]
    foreach walker $walker_netlists {
        dict set walker_names [get_full_name $walker] 1
    }
    set_propagated_clock [get_clocks clk]
    set top_arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[dict exists $walker_names [lindex [split [get_full_name $pin] /] 0]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} continue
        if {abs($late) < 1e9 && abs($early) < 1e9} {
            lappend top_arrivals [list $pin [expr {($late + $early) / 2.0}]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $top_arrivals { lindex $entry 1 }]] / [llength $top_arrivals]}]
    set nearest [lindex [lsort -real -index 1 [lmap entry $top_arrivals {
        list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]
    }]] 0 0]
    lset outside [expr {$reference + 1}] $nearest
}

# ALL PORTS
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
