# Top level, scan shift mode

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

# scan_clk
# test_mode = 1 passes scan_clk through the clk_s root mux, the pclk mux and the divider
# bypass muxes, so it clocks every register of the top and of the bands.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the shift mode
# test_mode = 1 bypasses clk_s, pclk and the dividers, and scan_en = 1 selects the scan path.
# clk_s and pclk stay low while the chains shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_s]
set_case_analysis 0 [get_ports pclk]

# Take no inferred gating check at the divider muxes
# test_mode = 1 leaves each mux cell as scan_clk AND (scan_clk OR divider), so the divider never
# reaches the divided clock, but the router's timer infers a gating check on the divider
# against scan_clk that misses by a clock phase. Sign-off's timer infers none there.
set_disable_inferred_clock_gating [get_cells {u_clock_reset.u_clk_h_mux/* u_clock_reset.u_clk_q_mux/*}]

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

# Bound the asynchronous resets
# rst_n and presetn enter two-flop synchronizers, so their delay is bounded and hold is not
# checked.
set_max_delay -ignore_clock_latency $period_s -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Set port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {band*_din* apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in*}]
set data_outputs [get_ports {band*_dout* apb_prdata* apb_pready apb_pslverr irq scan_out*}]
set_input_delay {*}$outside -max 5000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 5000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
