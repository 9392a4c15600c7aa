# Floorplan

source $::env(FLOW_DIR)/common.tcl
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# Read the netlist
load_technology
load_libraries SS
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(TOP)
setup_timing

# Swap flops for their scan twins
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# Size the outline from the cell area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: cell area %.1f um2 in %d instances" $cell_area [llength [$block getInsts]]]

# Keep a frozen outline
# OUTLINE_CELL_AREA gives the cell area in um2 that the outline was sized for, so that a netlist
# of another size keeps the same die. The utilization below is still the netlist's own.
set netlist_cell_area $cell_area
if {[info exists ::env(OUTLINE_CELL_AREA)] && $::env(OUTLINE_CELL_AREA) ne ""} {
    set cell_area $::env(OUTLINE_CELL_AREA)
    puts [format "floorplan: outline sized for %.1f um2 of cells" $cell_area]
}
source $level_dir/outline.tcl
set cell_area $netlist_cell_area
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Report a rectangular core's utilization
# A polygon outline lists its corners instead, and its outline script reports its own measure.
if {[llength $core_area] == 4} {
    lassign $core_area core_x0 core_y0 core_x1 core_y1
    puts [format "floorplan: die %s, core %s, utilization %.1f%%" $die_area $core_area \
        [expr {100.0 * $cell_area / ($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]
} else {
    puts "floorplan: die polygon [lmap value $die_area {format %.3f $value}]"
    puts "floorplan: core polygon [lmap value $core_area {format %.3f $value}]"
}

# Place macros and partitions
level_hook macros
check_macros

# Insert taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the pins
source $level_dir/pins.tcl

# Place the planned hops
level_hook hops

save_checkpoint
