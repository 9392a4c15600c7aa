# Top level settings

# Routing layers
# The partitions own M1 to M5, so top signals cross them on M6 and M7 only.
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Margins and channels in microns
set port_margin 6.0
set south_margin 6.0
set north_margin 1.08
set partition_channel 10.0
set sram_channel 14.0
set hub_top_strip 6.0
set hub_south_strip 12.0
set core_inset 1.08

# Top utilization, top cells and SRAMs over the core less the partitions and plain channels
set top_target_utilization 0.52

# Placement grids in microns
# Partitions sit on the common pitch of M4 to M7 so their pins stay on the top's tracks.
set die_grid 0.54
set partition_grid 0.192
set sram_grid_y 2.16

# Power straps and bumps
# A via stack takes the width of the strap above it, and M6 and M7 shapes must stay within
# 0.64 um across, so the straps are 0.6 um wide at half the pitch of a 1.2 um grid.
set strap_width 0.6
set strap_pitch 2.7
set strap_offset 1.0
set bump_pitch 54.0
set bump_pad 16.0

# Round a coordinate to a grid
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Size of a master in microns
proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "floorplan: no master $name"
    }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of one master, found by query, in name order
proc instances_of {master_pattern} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set found {}
    foreach name [lsort -dictionary $names] {
        lappend found [$block findInst $name]
    }
    return $found
}
