# Abstract and timing views

# Write one corner per session
# With several corners loaded, the fast model takes the slow clock-to-output delays.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/handoff_common.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(VIEW_DB)
load_libraries $corner

# Time each partition by its own view of this corner
foreach file $::env(MACRO_LIBS) {
    set view [string map [list _SS.lib _$corner.lib] $file]
    if {$view ne $file && [file exists $view]} {
        read_liberty $view
        puts "views: $view read for $corner"
    }
}

# Check for the routed source's parasitics
# A routed source names its SPEF, and the view must never fall back to placement estimates.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
set routed [expr {$spef ne ""}]
if {$routed && ![file exists $spef]} {
    error "views: $::env(VIEW_DB) is routed, but its parasitics $spef are missing"
}

# Read the constraints without port drivers
set ::clock_tree_built $routed
read_constraints_without_drivers $::env(VIEWS_SDC)

# Time the design with extracted or estimated wires
# A routed design comes with its extracted parasitics and a built tree, so the port budgets
# count from the tree's mean arrival.
source $platform_dir/setRC.tcl
if {$routed} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
puts "views: $::env(VIEW_DB) at $corner with [file tail $::env(VIEWS_SDC)],\
    [expr {$routed ? "parasitics [file tail $spef]" : "placement estimates"}]"

# Write the timing model of this corner
set top $::env(TOP)
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
puts "views: $view_dir/${top}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
    puts "views: $view_dir/$top.lef"
}
