# Power grid

source $::env(FLOW_DIR)/common.tcl
open_checkpoint SS

# Build the level's grid
source $::env(LEVEL_DIR)/grid.tcl
global_connect
pdngen

# Check every supply net and pin
check_supplies
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# Mark the level's supply feed points on the finished grid
level_hook bumps

save_checkpoint
