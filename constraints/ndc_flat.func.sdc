# Flat timing across the hierarchy, functional mode

# Read the top constraints
source [file join [file dirname [info script]] ndc_top.func.sdc]

# Stop clk_s at the bypass input of each band clk_h mux
# Otherwise the timer takes the early clk_h latency straight through the mux and skips the
# divider register. The bypass only serves scan shift, which has its own mode.
foreach band {0 1 2 3} {
    set_disable_timing [clock_mux_bypass u_band$band/u_divider.u_clock_mux clk_s]
}

# clk_h of each band
# Each band divides its own clk_h, and the flat netlist holds the band's mux output pin,
# so the clock is created there as in the partition.
foreach band {0 1 2 3} {
    create_generated_clock -name band${band}_clk_h -source [get_ports clk_s] -divide_by 2 \
        [clock_mux_output u_band$band/u_divider.u_clock_mux]
    set_clock_uncertainty -setup $unc_h [get_clocks band${band}_clk_h]
    set_clock_uncertainty -hold 8 [get_clocks band${band}_clk_h]
}

# Keep the band clk_h at its edge relation with clk_s
# Each is in phase with the top's clk_h and meets clk_s at one clk_s period for setup and on
# the shared edge for hold, as in the partition. No path runs between a band clk_h and the
# top's clk_h or clk_q, because every band pin is registered on clk_s.
