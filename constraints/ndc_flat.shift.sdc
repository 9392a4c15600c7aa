# Flat timing across the hierarchy, scan shift mode

# Read the top constraints
# test_mode = 1 reaches the band pins too, so scan_clk passes every band mux as well.
source [file join [file dirname [info script]] ndc_top.shift.sdc]

# Take no inferred gating check at the band muxes, for the reason the top gives for its own
set_disable_inferred_clock_gating [get_cells u_band*/u_divider.u_clock_mux/*]
