# Top level, functional mode

# Speed grade
# One layout serves two grades of clk_s, 1,125 MHz (the specification's) and 1,250 MHz.
# NDC_GRADE names the grade, as a variable (sign-off's modes) or in the environment (the
# flow and the project's checks). A session with neither stops here.
if {[info exists ::NDC_GRADE]} {
    set grade $::NDC_GRADE
} elseif {[info exists ::env(NDC_GRADE)]} {
    set grade $::env(NDC_GRADE)
} else {
    error "NDC_GRADE is not set: give 1125 or 1250"
}
# clk_s period and the setup uncertainty of clk_s, clk_h and clk_q (3% of each period), in ps
switch -- $grade {
    1125 { lassign {888.888 26.667 53.334 106.667} period_s unc_s unc_h unc_q }
    1250 { lassign {800 24 48 96} period_s unc_s unc_h unc_q }
    default { error "NDC_GRADE $grade is no grade: give 1125 or 1250" }
}

# Find the output pin of a clock mux
# The mux is behavioural, so synthesis picks its cells and names, but keeps the instance. The
# output cell is the one that drives no other cell inside it. Synthesis reads this file before
# it maps the mux, and then gets the module pin.
proc clock_mux_output {mux} {
    set cells [get_cells -quiet $mux/*]
    if {$cells eq ""} {
        return [get_pins $mux/clk_out]
    }
    set names [lmap cell $cells {get_full_name $cell}]
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input && is_hierarchical == 0"]
        set inner [lmap load $loads {expr {[get_full_name [get_cells -of_objects $load]] in $names}}]
        if {1 ni $inner} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "clock_mux_output: $mux has [llength $found] output cells"
    }
    return $found
}

# Find the mux inputs that a clock reaches directly
proc clock_mux_bypass {mux clock} {
    set cells [get_cells -quiet $mux/*]
    if {$cells eq ""} {
        return [get_pins $mux/clk_b]
    }
    set found {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {$clock in [lmap one [get_property $pin clocks] {get_name $one}]} {
            lappend found $pin
        }
    }
    if {$found eq ""} {
        error "clock_mux_bypass: $clock reaches no input of $mux"
    }
    return $found
}

# clk_s
create_clock -name clk_s -period $period_s [get_ports clk_s]
set_clock_uncertainty -setup $unc_s [get_clocks clk_s]
set_clock_uncertainty -hold 8 [get_clocks clk_s]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Stop clk_s at the bypass inputs of the divider muxes
# Otherwise the timer takes the early clk_h and clk_q latency straight through the muxes and
# skips the divider registers. The bypass only serves scan shift, which has its own mode.
set_disable_timing [clock_mux_bypass u_clock_reset.u_clk_h_mux clk_s]
set_disable_timing [clock_mux_bypass u_clock_reset.u_clk_q_mux clk_s]

# clk_h and clk_q from the top dividers
# Created on the bypass mux outputs, and not on the divider registers, whose outputs stop
# the tree builder. clk_q rises together with clk_h.
create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 2 \
    [clock_mux_output u_clock_reset.u_clk_h_mux]
create_generated_clock -name clk_q -source [get_ports clk_s] -divide_by 4 \
    [clock_mux_output u_clock_reset.u_clk_q_mux]
set_clock_uncertainty -setup $unc_h [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]
set_clock_uncertainty -setup $unc_q [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# Keep clk_s, clk_h and clk_q at their edge relations
# All three rise together on every fourth clk_s edge. Setup is checked over one clk_s period
# between clk_s and either divided clock, and over one clk_h period between clk_h and clk_q.
# Hold is checked on the shared edge (0 ps). They take no clock group, false path or
# multicycle. The clk_s registers that the divided clocks read change mid-period, and the
# check still assumes the worst edge.

# Hold the functional mode
# test_mode = 0 selects clk_s, pclk and the dividers at the clock muxes, and scan_en = 0
# keeps the scan path out. scan_clk and scan_in stay low outside scan test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_clk]
set_case_analysis 0 [get_ports scan_in*]

# Drive and load the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# The kit gives them a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Bound the APB handshake crossings
# req and reset_seen cross into clk_s, and ack, reset_flag and irq into pclk, through two-flop
# synchronizers. The access and the answer are held stable while req or ack is high, so
# these paths need only a delay well inside one clk_s period, and no hold check.
set_max_delay -ignore_clock_latency $period_s -from [get_clocks pclk] -to [get_clocks clk_s]
set_max_delay -ignore_clock_latency $period_s -from [get_clocks clk_s] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_s]
set_false_path -hold -from [get_clocks clk_s] -to [get_clocks pclk]

# Bound the asynchronous resets
# rst_n and presetn enter two-flop synchronizers, so their delay is bounded and hold is not
# checked. The zero input delay only gives the timer a start point for the bound, and the
# ports stay asynchronous.
set_input_delay 0 -clock clk_s [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency $period_s -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Bound the scan outputs
# No one samples them in this mode, where they show the last register of each chain, so
# only their delay is bounded. The shift mode times them against scan_clk. The zero output
# delay only gives the timer an end point for the bound.
set_output_delay 0 -clock clk_s [get_ports scan_out*]
set_max_delay -ignore_clock_latency $period_s -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Set port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]
set_input_delay {*}$outside 400 [get_ports band*_din*]
set_output_delay {*}$outside 310 [get_ports band*_dout*]

set outside [at_mean_arrival pclk]
set_input_delay {*}$outside 5000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set_output_delay {*}$outside 5000 [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
