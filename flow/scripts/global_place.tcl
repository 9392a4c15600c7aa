# Global placement

source $::env(FLOW_DIR)/common.tcl
open_checkpoint SS
check_constraints

# Place for timing
set place_density 0.65
level_hook global_place
global_placement -timing_driven -virtual_cts -density $place_density

# Repair slew, load and fanout
# Ports under case analysis are repaired too, so scan_en and test_mode get their buffer trees.
estimate_parasitics -placement
repair_design -case_ports

# Report and check
# Cells are not on their rows before legalization, so the grid is checked on its own here.
report_worst_slack -max -digits 1
report_tns -digits 1
check_macros
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_checkpoint -netlist
