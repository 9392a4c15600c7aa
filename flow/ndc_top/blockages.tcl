# Placement blockages

# Cut the rows out of a region
# Taps would otherwise be put into the region's rows, under the blockage.
proc cut_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set left [ord::microns_to_dbu $x0]
    set right [ord::microns_to_dbu $x1]
    set bottom [ord::microns_to_dbu $y0]
    set top [ord::microns_to_dbu $y1]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set step [$row getSpacing]
        lassign [$row getOrigin] row_x row_y
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $row_x) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $step
        }
        set east_x [expr {$row_x + int(ceil(double($right - $row_x) / $step)) * $step}]
        set east_sites [expr {($row_end - $east_x) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
        }
    }
}

# Keep the partition channels plain
# Only the neighbor hop crosses them, as wire, so no cell may land there.
foreach {lower upper} {u_band0 u_band1 u_band2 u_band3} {
    set lower_box [[[ord::get_db_block] findInst $lower] getBBox]
    set upper_box [[[ord::get_db_block] findInst $upper] getBBox]
    set region [list \
        [ord::dbu_to_microns [$lower_box xMin]] [ord::dbu_to_microns [$lower_box yMax]] \
        [ord::dbu_to_microns [$lower_box xMax]] [ord::dbu_to_microns [$upper_box yMin]]]
    create_blockage -region $region
    cut_rows {*}$region
    puts [format "blockage: channel between %s and %s, %.3f um" $lower $upper \
        [expr {[lindex $region 3] - [lindex $region 1]}]]
}
