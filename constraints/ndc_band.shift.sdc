# Band partition, scan shift mode

# scan_clk on the clk_s pin
# In shift mode the top feeds scan_clk to the clk_s pin, and the bypass mux passes it to
# every register of the band.
create_clock -name scan_clk -period 10000 [get_ports clk_s]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the shift mode
# test_mode = 1 bypasses the divider, and scan_en = 1 selects the scan path.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Take no inferred gating check at the clk_h mux
# test_mode = 1 leaves the mux cell as clk_s AND (clk_s OR half), so half never reaches clk_h,
# but the router's timer infers a gating check on half against clk_s that misses by a clock
# phase. Sign-off's timer infers none there.
set_disable_inferred_clock_gating [get_cells u_divider.u_clock_mux/*]

# Drive and load the pins
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate for variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Set pin budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]
set data_inputs [get_ports {din* nb_in* div_rst rst_s kern_* cap_start cap_source corr_enable scan_in*}]
set data_outputs [get_ports {dout* nb_out* cap_addr* cap_wdata* cap_we cap_ce scan_out*}]
set_input_delay {*}$outside -max 7500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 7500 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs
