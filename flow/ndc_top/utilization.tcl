# Top utilization

source $::env(LEVEL_DIR)/settings.tcl
set block [ord::get_db_block]

# Measure the L-shaped core from the die polygon
# Moving each edge in by the inset takes the perimeter times the inset, and each convex corner
# gives back one inset square while each concave corner takes one more.
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend corners [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set count [llength $corners]
set twice_area 0.0
set perimeter 0.0
set left_turns 0
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $corners $i] x0 y0
    lassign [lindex $corners [expr {($i + 1) % $count}]] x1 y1
    lassign [lindex $corners [expr {($i + 2) % $count}]] x2 y2
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
    set left [expr {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) > 0}]
    incr left_turns $left
}
set convex [expr {$twice_area > 0 ? $left_turns : $count - $left_turns}]
set die_area_um2 [expr {abs($twice_area) / 2.0}]
set concave [expr {$count - $convex}]
set core_area_um2 [expr {$die_area_um2 - $perimeter * $core_inset + ($convex - $concave) * $core_inset * $core_inset}]

# Sum partitions, SRAMs, top cells and taps
set band_area 0.0
set sram_area 0.0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "ndc_band"} {
        set band_area [expr {$band_area + $area}]
    } elseif {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Find the plain channels
set channel_area 0.0
foreach {lower upper} {u_band0 u_band1 u_band2 u_band3} {
    set lower_box [[$block findInst $lower] getBBox]
    set upper_box [[$block findInst $upper] getBBox]
    set channel_area [expr {$channel_area + [ord::dbu_to_microns [$lower_box dx]] \
        * [ord::dbu_to_microns [expr {[$upper_box yMin] - [$lower_box yMax]}]]}]
}

# Report the measure, also into the placed summary when it is open
proc utilization_line {text} {
    puts "utilization: $text"
    if {[info exists ::summary]} {
        puts $::summary $text
    }
}

set free_area [expr {$core_area_um2 - $band_area - $channel_area}]
utilization_line [format "core %.1f um2, partitions %.1f um2, channels %.1f um2" $core_area_um2 $band_area $channel_area]
utilization_line [format "SRAMs %.1f um2, top cells %.1f um2, taps %.1f um2" $sram_area $cell_area $tap_area]
utilization_line [format "over the core less partitions and channels %.1f%% (target %.0f%% at the netlist)" \
    [expr {100.0 * ($cell_area + $sram_area) / $free_area}] [expr {100.0 * $top_target_utilization}]]
