# Global and detailed routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_checkpoint {SS FF}
read_corner_views {SS FF}
foreach file $::env(TIMER_SETTINGS) {
    source $file
}
set report_dir $::env(REPORT_DIR)
level_hook route
load_wired_ports

# Route globally
# The route fails on overflow, so a congested placement stops here before detailed routing.
global_route -congestion_report_file $report_dir/5_3_congestion.rpt -verbose

# Repair antennas on the global routes
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    check_placement
}
puts "route: $antennas antenna violations on the global routes"

# Time the global routes
estimate_parasitics -global_routing
puts "route: timing on global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold on the global routes, both corners loaded
# New and moved cells are legalized and their nets routed again before detailed routing. Hold
# repair keeps nothing in hand beyond the margin. Without that, the repair padded 1,440 top
# endpoints that met the margin with 2,242 buffers, for coupling that sign-off does not time.
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: timing on global routes, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

# Check antennas on the routed nets
set antennas [check_antennas -report_file $report_dir/5_3_antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    error "route: antenna violations remain"
}

save_checkpoint
