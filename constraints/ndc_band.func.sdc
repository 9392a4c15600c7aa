# Band partition, functional mode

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

# Stop clk_s at the bypass input of the clk_h mux
# Otherwise the timer takes the early clk_h latency straight through the mux and skips the
# divider register. The bypass only serves scan shift, which has its own mode.
set_disable_timing [clock_mux_bypass u_divider.u_clock_mux clk_s]

# clk_h from the band divider
# Created on the bypass mux output, which the capture writer and the shadow set register on,
# and not on the divider register, whose output stops the tree builder.
create_generated_clock -name clk_h -source [get_ports clk_s] -divide_by 2 \
    [clock_mux_output u_divider.u_clock_mux]
set_clock_uncertainty -setup $unc_h [get_clocks clk_h]
set_clock_uncertainty -hold 8 [get_clocks clk_h]

# Keep clk_s and clk_h at their edge relation
# clk_h rises on every second clk_s edge, so both directions are checked for setup over one
# clk_s period and for hold on the shared edge (0 ps). They take no clock group,
# false path or multicycle. The clk_s registers that clk_h reads change mid-period, and the
# check still assumes the worst edge.

# Check for a timing view session
# ndc_band.views.sdc sets ndc_band_views and then reads this file.
set views [expr {[info exists ::ndc_band_views] && $::ndc_band_views}]

# Hold the functional mode
# test_mode = 0 selects the divider at the clk_h mux, and scan_en = 0 keeps the scan path out.
if {!$views} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# Drive and load the pins
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Set pin budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_s]
set data_inputs [get_ports {din* div_rst rst_s kern_* cap_start cap_source corr_enable scan_in*}]
if {$views} {
    set data_inputs [concat $data_inputs [get_ports {test_mode scan_en}]]
}
set data_outputs [get_ports {dout* nb_out* cap_addr* cap_wdata* cap_we cap_ce scan_out*}]
# Inputs keep 190 ps inside for the pin buffer and the derated tree, and outputs 150 ps, at
# either grade: each delay is the clk_s period less its setup uncertainty and that share,
# rounded down to the ps. kern_load keeps 270 ps inside and nb_in 230 ps (below).
switch -- $grade {
    1125 { lassign {672 712 592 632} input_max output_max kern_load_max nb_in_max }
    1250 { lassign {586 626 506 546} input_max output_max kern_load_max nb_in_max }
}
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Give kern_load more of its hop inside the partition
# kern_load opens the clock gate of the kernel data registers, whose clock pin is about 110 ps
# earlier than the registers'. The hop from the top's loader had 180.6 ps to spare flat.
set_input_delay {*}$outside -max $kern_load_max [get_ports kern_load]

# Keep hold margin on the neighbor hop
# The hop crosses a plain channel that holds no cells, so the capturing band adds the delay,
# and half of the hop's spare is given to the capturing band for those delay cells.
set_input_delay {*}$outside -max $nb_in_max [get_ports nb_in*]
set_input_delay {*}$outside -min -30 [get_ports nb_in*]
