# SRAM placement

# Place the capture SRAMs
# Bands 3 and 2 sit at the west end under band 2, bands 1 and 0 at the east end beside band 1.
# MY turns the pins east, so two columns face each pin channel.
array set capture_column {3 0 2 1 1 3 0 4}
array set column_orientation {0 R0 1 MY 2 R0 3 MY 4 R0}

foreach inst [instances_of fakeram_256x128] {
    if {![regexp {(\d+)} [$inst getName] -> band]} {
        error "floorplan: no band number in [$inst getName]"
    }
    set column $capture_column($band)
    place_macro -macro_name [$inst getName] -location [list $sram_x($column) $sram_y] \
        -orientation $column_orientation($column)
    $inst setPlacementStatus FIRM
}

# Stack the kernel SRAMs in the middle column
# The stack leaves a gap of 0.96 um on the M4 pitch. Abutted, the lower SRAM's top VDD rail
# stands 48 nm from the upper one's bottom VSS rail, where wide M4 needs 72 nm, and the pins
# at those corners have no room for their wires.
set kernel_gap 0.96
set level 0
foreach inst [instances_of fakeram_256x64] {
    set y [expr {$sram_y + $level * ($kernel_height + $kernel_gap)}]
    place_macro -macro_name [$inst getName] -location [list $sram_x(2) $y] -orientation $column_orientation(2)
    $inst setPlacementStatus FIRM
    incr level
}

# Report the SRAM row
foreach inst [concat [instances_of fakeram_256x128] [instances_of fakeram_256x64]] {
    set box [$inst getBBox]
    puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
