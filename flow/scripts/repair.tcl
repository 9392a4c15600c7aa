# Timing repair over several corners

# Repair one mode with its slow and fast corners together, so that hold repair at the fast
# corner never takes the setup slack of the slow one.
source $::env(FLOW_DIR)/common.tcl
set corners $::env(REPAIR_CORNERS)
set checks $::env(REPAIR_CHECKS)
set hold_margin $::env(HOLD_MARGIN)
set ::clock_tree_built 1
open_checkpoint $corners
read_corner_views $corners

# Bring the timer closer to sign-off's
# The router's settings time a gate's inputs one by one and estimate wires by the extraction
# rules. The plain estimate put the divided clocks' crossings up to 24 ps over sign-off's hold
# at FF.
foreach file [concat $::env(TIMER_SETTINGS) $::env(TIMER_ESTIMATES)] {
    source $file
}
estimate_parasitics -placement
puts "repair: $checks at $corners with [file tail $::env(SDC_FILE)], hold margin $hold_margin ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup with SLVT open
# Buffers stay, so the port buffers and the hold buffers of the fast corner survive.
if {"setup" in $checks} {
    unset_dont_use $slvt_cells
    repair_timing -setup -skip_buffer_removal
    set_dont_use $slvt_cells
}

# Repair hold
if {"hold" in $checks} {
    repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
}

# Legalize and improve
detailed_placement
improve_placement
check_layout

# Report and save
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_checkpoint -netlist
