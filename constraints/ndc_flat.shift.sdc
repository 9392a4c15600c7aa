# Flat timing across the hierarchy, scan shift mode

# Read the top constraints
# test_mode = 1 reaches the band pins too, so scan_clk passes every band mux as well.
source [file join [file dirname [info script]] ndc_top.shift.sdc]
