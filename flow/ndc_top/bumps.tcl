# Bump feed points

source $::env(LEVEL_DIR)/settings.tcl
set block [ord::get_db_block]

# Collect the M9 straps of each supply net
foreach net {VDD VSS} {
    set straps($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            lappend straps($net) [list [ord::dbu_to_microns [$box xCenter]] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

# Lay bump sites on a checkerboard centred on the die
# Sites stand half a bump pitch apart and alternate between the nets, so each net has a bump every
# bump pitch along both axes. A site is kept only where its whole pad lands on the net's straps.
set site_pitch [expr {$bump_pitch / 2.0}]
set half_pad [expr {$bump_pad / 2.0}]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set columns [expr {int(($die_width - $bump_pad) / $site_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $site_pitch) + 1}]
set first_x [expr {($die_width - ($columns - 1) * $site_pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $site_pitch) / 2.0}]
foreach net {VDD VSS} {
    set points($net) {}
    set bumps($net) 0
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {$first_x + $column * $site_pitch}]
        set y [expr {$first_y + $row * $site_pitch}]

        # Feed each strap under the pad at its middle and near both pad edges
        set feeds {}
        foreach strap $straps($net) {
            lassign $strap strap_x strap_bottom strap_top
            if {abs($strap_x - $x) > $half_pad || $strap_bottom > $y - $half_pad || $strap_top < $y + $half_pad} {
                continue
            }
            foreach offset [list [expr {-$half_pad + 1.0}] 0.0 [expr {$half_pad - 1.0}]] {
                lappend feeds [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
            }
        }
        if {[llength $feeds] >= 6} {
            lappend points($net) {*}$feeds
            incr bumps($net)
            lappend sites($net) [format "(%.1f, %.1f)" $x $y]
        }
    }
}

# Write the feed points for sign-off
set file_name $::env(BUILD_DIR)/bumps.toml
set file [open $file_name w]
puts $file "\[power\]"
foreach net {VDD VSS} {
    puts $file "sources.$net = \[\n    [join $points($net) ",\n    "]\n\]"
    puts [format "bumps: %s %d bumps, %d feed points: %s" $net $bumps($net) [llength $points($net)] \
        [join $sites($net) " "]]
}
close $file
puts "bumps: feed points written to $file_name"
