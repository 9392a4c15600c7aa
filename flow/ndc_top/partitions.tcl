# Partition placement

# Place the four bands, all R0
# Bands 3 and 2 fill the west arm, bands 1 and 0 the south arm.
set band_location(0) [list $band_east_x $band0_y]
set band_location(1) [list $band_east_x $band1_y]
set band_location(2) [list $band_west_x $band2_y]
set band_location(3) [list $band_west_x $band3_y]

foreach inst [instances_of ndc_band] {
    if {![regexp {(\d+)$} [$inst getName] -> band]} {
        error "floorplan: no band number in [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location $band_location($band) -orientation R0
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "floorplan: %s at (%.3f, %.3f) R0" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
