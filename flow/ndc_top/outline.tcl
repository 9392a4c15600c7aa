# Top outline

source $::env(LEVEL_DIR)/settings.tcl

# Read block sizes
lassign [master_size ndc_band] band_width band_height
lassign [master_size fakeram_256x128] capture_width capture_height
lassign [master_size fakeram_256x64] kernel_width kernel_height

# Sum the macro and top cell areas
set band_area 0.0
foreach inst [instances_of ndc_band] {
    set band_area [expr {$band_area + $band_width * $band_height}]
}
set sram_area 0.0
foreach inst [concat [instances_of fakeram_256x128] [instances_of fakeram_256x64]] {
    lassign [master_size [[$inst getMaster] getName]] width height
    set sram_area [expr {$sram_area + $width * $height}]
}
set top_cell_area [expr {$cell_area - $band_area - $sram_area}]

# Lay out the SRAM row from west to east
# Columns alternate R0 and MY, so a pin channel lies west of columns 0, 2 and 4.
set sram_x(0) $sram_channel
set sram_x(1) [expr {$sram_x(0) + $capture_width}]
set sram_x(2) [expr {$sram_x(1) + $capture_width + $sram_channel}]
set sram_x(3) [expr {$sram_x(2) + $kernel_width}]
set sram_x(4) [expr {$sram_x(3) + $capture_width + $sram_channel}]
set sram_row_east [expr {$sram_x(4) + $capture_width}]

# Size the hub and the west arm to the wider of the SRAM row and a partition with its margins
set hub_width [snap_up [expr {max($port_margin + $band_width + $port_margin, $sram_row_east + $port_margin)}] \
    $die_grid]

# Place the west arm's partitions against the notch margin
# The hop from band 2 to band 1 turns the notch corner, so any spare width goes to the west margin.
set band_west_x [snap_down [expr {$hub_width - $port_margin - $band_width}] $partition_grid]
set band_east_x [snap_up $hub_width $partition_grid]
set die_width [snap_up [expr {$band_east_x + $band_width + $port_margin}] $die_grid]

# Find the least hub height for the south arm and the SRAM row
set arm_stack [expr {2 * $band_height + $partition_channel}]
set west_arm_height [expr {$arm_stack + $north_margin}]
set hub_height [snap_up [expr {max($south_margin + $arm_stack + $port_margin, \
    $hub_south_strip + $capture_height + $hub_top_strip)}] $die_grid]

# Raise the hub until the top cells and SRAMs fit the target utilization
# The plain channels between partitions are hard blockages, so they leave the free area along
# with the partitions. The port margins and the strip west of the west arm hold cells.
set channel_area [expr {2 * $band_width * $partition_channel}]
while 1 {
    set die_height [snap_up [expr {$hub_height + $west_arm_height}] $die_grid]
    set core_area_um2 [expr {($die_width - 2 * $core_inset) * ($hub_height - 2 * $core_inset) \
        + ($hub_width - 2 * $core_inset) * ($die_height - $hub_height)}]
    set free_area [expr {$core_area_um2 - $band_area - $channel_area}]
    set top_utilization [expr {($sram_area + $top_cell_area) / $free_area}]
    if {$top_utilization <= $top_target_utilization} {
        break
    }
    set hub_height [expr {$hub_height + $die_grid}]
}

# Hang the south arm from the notch edge
# Height added for utilization lands in the south margin, next to the hub's south part.
set band1_y [snap_down [expr {$hub_height - $port_margin - $band_height}] $partition_grid]
set band0_y [snap_down [expr {$band1_y - $partition_channel - $band_height}] $partition_grid]
set band2_y [snap_up $hub_height $partition_grid]
set band3_y [snap_up [expr {$band2_y + $band_height + $partition_channel}] $partition_grid]
set sram_y [snap_down [expr {$hub_height - $hub_top_strip - $capture_height}] $sram_grid_y]

# Draw the L with the notch at the northeast
set die_area [list \
    0 0 \
    $die_width 0 \
    $die_width $hub_height \
    $hub_width $hub_height \
    $hub_width $die_height \
    0 $die_height]
set core_area [list \
    $core_inset $core_inset \
    [expr {$die_width - $core_inset}] $core_inset \
    [expr {$die_width - $core_inset}] [expr {$hub_height - $core_inset}] \
    [expr {$hub_width - $core_inset}] [expr {$hub_height - $core_inset}] \
    [expr {$hub_width - $core_inset}] [expr {$die_height - $core_inset}] \
    $core_inset [expr {$die_height - $core_inset}]]

puts [format "outline: die %.2f x %.2f um, notch corner (%.2f, %.2f), partition %.3f x %.3f um" \
    $die_width $die_height $hub_width $hub_height $band_width $band_height]
puts [format "outline: SRAM %.1f um2, top cells %.1f um2, core %.1f um2, partitions %.1f um2, channels %.1f um2" \
    $sram_area $top_cell_area $core_area_um2 $band_area $channel_area]
puts [format "outline: utilization %.1f%% of the core less partitions and channels, die %.1f um2" \
    [expr {100.0 * $top_utilization}] [expr {$die_width * $hub_height + $hub_width * ($die_height - $hub_height)}]]
