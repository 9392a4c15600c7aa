# Abstract and timing views

# Write one corner per session
# With several corners loaded, the fast model takes the slow clock-to-output delays.
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(VIEW_DB)
load_libraries $corner

# Time the design without port drivers
# A routed design comes with its extracted parasitics and a built tree, so the port budgets
# count from the tree's mean arrival.
set spef [file rootname $::env(VIEW_DB)].spef
set routed [file exists $spef]
set ::clock_tree_built $routed
read_constraints $::env(VIEWS_SDC)
source $platform_dir/setRC.tcl
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Write the timing model of this corner
set top $::env(TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    puts "views: $view_dir/$top.lef"
}
