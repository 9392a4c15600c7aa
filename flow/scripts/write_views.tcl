# Abstract and timing views

# Write one corner per session
# With several corners loaded, the fast model takes the slow clock-to-output delays.
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(BUILD_DIR)/4_place.odb
load_libraries $corner

# Time the placed design without port drivers
read_constraints $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Write the timing model of this corner
set top $::env(TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    puts "views: $view_dir/$top.lef"
}
