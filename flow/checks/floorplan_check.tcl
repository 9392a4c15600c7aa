# Floorplan and scan target check

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_DIR)/targets.tcl
set def_file $::env(BUILD_DIR)/4_place.def
if {[info exists ::env(CHECK_DEF)]} {
    set def_file $::env(CHECK_DEF)
}
load_technology
read_def $def_file
puts "check: $def_file against $::env(LEVEL_DIR)/targets.tcl"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Report one check and count it when it fails
proc verdict {name passed detail} {
    if {$passed} {
        puts [format "check: %-14s pass  %s" $name $detail]
    } else {
        puts [format "check: %-14s FAIL  %s" $name $detail]
        incr ::failures
    }
}

# Sort instances into cells, taps and macros
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match TAPCELL* [$master getName]]} {
        lappend cells $inst
    }
}

# Trace the die outline counterclockwise in database units
set die_points {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {$point ne [lindex $die_points end] && $point ne [lindex $die_points 0]} {
        lappend die_points $point
    }
}
set twice_area 0
foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
    set twice_area [expr {$twice_area + [lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]}]
}
if {$twice_area < 0} {
    set die_points [lreverse $die_points]
}

# Move each outline corner in along both of its edges
# The rows' bounding box gives the inset on each axis, which holds for any rectilinear outline.
set inset_x [expr {[$core xMin] - [$die xMin]}]
set inset_y [expr {[$core yMin] - [$die yMin]}]
set count [llength $die_points]
set core_points {}
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $die_points [expr {($i + $count - 1) % $count}]] x0 y0
    lassign [lindex $die_points $i] x1 y1
    lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
    set normal_x [expr {-(($y1 > $y0) - ($y1 < $y0)) - (($y2 > $y1) - ($y2 < $y1))}]
    set normal_y [expr {(($x1 > $x0) - ($x1 < $x0)) + (($x2 > $x1) - ($x2 < $x1))}]
    lappend core_points [list [expr {$x1 + $inset_x * $normal_x}] [expr {$y1 + $inset_y * $normal_y}]]
}
set core_area 0.0
foreach point $core_points next [concat [lrange $core_points 1 end] [lrange $core_points 0 0]] {
    set core_area [expr {$core_area + ([lindex $point 0] * [lindex $next 1] - [lindex $next 0] * [lindex $point 1]) / 2.0 / $dbu / $dbu}]
}
puts [format "check: core %.1f um2 inside a die of %d corners" $core_area $count]

# Test a point against a rectilinear polygon, its boundary included
proc inside_polygon {points x y} {
    set crossings 0
    foreach point $points next [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        if {$x0 == $x1 && $x == $x0 && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
            return 1
        }
        if {$y0 == $y1 && $y == $y0 && $x >= min($x0, $x1) && $x <= max($x0, $x1)} {
            return 1
        }
        if {$x0 == $x1 && $x0 > $x && $y >= min($y0, $y1) && $y < max($y0, $y1)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}

# Find a named edge of the die outline
# Returns the axis the edge runs along, its fixed coordinate and its span, all in database units.
# The notch edges meet at the outline's one concave corner.
proc die_edge {name} {
    global die die_points
    set count [llength $die_points]
    switch $name {
        left   { return [outline_span y x [$die xMin]] }
        right  { return [outline_span y x [$die xMax]] }
        bottom { return [outline_span x y [$die yMin]] }
        top    { return [outline_span x y [$die yMax]] }
    }
    set concave {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $die_points [expr {($i + $count - 1) % $count}]] x0 y0
        lassign [lindex $die_points $i] x1 y1
        lassign [lindex $die_points [expr {($i + 1) % $count}]] x2 y2
        if {($x1 - $x0) * ($y2 - $y1) - ($y1 - $y0) * ($x2 - $x1) < 0} {
            lappend concave [list $x0 $y0 $x1 $y1 $x2 $y2]
        }
    }
    if {[llength $concave] != 1} {
        error "check: edge $name needs one concave corner, the outline has [llength $concave]"
    }
    lassign [lindex $concave 0] x0 y0 x1 y1 x2 y2
    if {$name eq "notch_vertical"} {
        set other [expr {$x0 == $x1 ? [list $x0 $y0] : [list $x2 $y2]}]
        return [list y x $x1 [expr {min($y1, [lindex $other 1])}] [expr {max($y1, [lindex $other 1])}]]
    }
    if {$name eq "notch_horizontal"} {
        set other [expr {$y0 == $y1 ? [list $x0 $y0] : [list $x2 $y2]}]
        return [list x y $y1 [expr {min($x1, [lindex $other 0])}] [expr {max($x1, [lindex $other 0])}]]
    }
    error "check: no edge named $name"
}

# Span of the outline edges that lie on one line
proc outline_span {along across position} {
    global die_points
    set ends {}
    foreach point $die_points next [concat [lrange $die_points 1 end] [lrange $die_points 0 0]] {
        lassign $point x0 y0
        lassign $next x1 y1
        if {[set ${across}0] == $position && [set ${across}1] == $position} {
            lappend ends [set ${along}0] [set ${along}1]
        }
    }
    return [list $along $across $position [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends]]
}

# Check the starting utilization
# The floorplan's netlist, before taps and repair buffers, gives the cell area, with SRAMs
# counted as cells. Partitions and the hard blockages (the plain channels) leave the core.
set start_def $::env(BUILD_DIR)/2_floorplan.def
if {[info exists ::env(START_DEF)]} {
    set start_def $::env(START_DEF)
}
set start_area 0.0
set start_cells 0
set in_components 0
set def_channel [open $start_def]
while {[gets $def_channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set in_components 0
    } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "check: $start_def names the unknown master $master_name"
        }
        if {[string match TAPCELL* $master_name] || $master_name in $partition_masters} {
            continue
        }
        set start_area [expr {$start_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        incr start_cells
    }
}
close $def_channel
if {$start_cells == 0} {
    error "check: $start_def holds no cells"
}
set free_area $core_area
foreach inst $macros {
    if {[[$inst getMaster] getName] in $partition_masters} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [inside_polygon $core_points [$box xCenter] [$box yCenter]]} {
        set free_area [expr {$free_area - [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
}
set utilization [expr {$start_area / $free_area}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% at the netlist (%d cells, %.1f um2 over %.1f um2), target %.0f%% within %.1f points" \
    [expr {100 * $utilization}] $start_cells $start_area $free_area [expr {100 * $utilization_target}] \
    [expr {100 * $utilization_tolerance}]]

# Check keep-outs: cells inside the core, off blockages, macros and their halos
set outside 0
set blocked 0
foreach inst $cells {
    set box [$inst getBBox]
    set inside 1
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMax]] {
        set inside [expr {$inside && [inside_polygon $core_points $x $y]}]
    }
    if {!$inside} {
        incr outside
        if {$outside <= 5} {
            puts "check: [$inst getName] lies outside the core"
        }
    }
}
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow {0 0 0 0}
    if {$halo ne "NULL"} {
        set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $grow west south east north
    lappend keepouts [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
        [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
        if {[$box xMin] < $keep_x1 && [$box xMax] > $keep_x0 && [$box yMin] < $keep_y1 && [$box yMax] > $keep_y0} {
            incr blocked
            break
        }
    }
}
verdict keep-outs [expr {$outside == 0 && $blocked == 0}] \
    "[llength $cells] cells, $outside outside the core, $blocked on [llength $keepouts] keep-outs"

# Check pin sides
set misplaced 0
set checked 0
foreach target $pin_targets {
    lassign $target pattern edge from to
    lassign [die_edge $edge] along across position low high
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr checked
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$across eq "x"} {
            set on_edge [expr {[$box xMin] == $position || [$box xMax] == $position}]
            set share [expr {($y - $low) / ($high - $low)}]
        } else {
            set on_edge [expr {[$box yMin] == $position || [$box yMax] == $position}]
            set share [expr {($x - $low) / ($high - $low)}]
        }
        if {!$on_edge || $share < $from || $share > $to} {
            incr misplaced
            if {$misplaced <= 5} {
                puts [format "check: pin %s is at (%.2f, %.2f), not on %s %.2f to %.2f" [$bterm getName] \
                    [expr {$x / $dbu}] [expr {$y / $dbu}] $edge $from $to]
            }
        }
    }
}
verdict pin-sides [expr {$misplaced == 0 && $checked > 0}] "$checked pins checked, $misplaced off their stretch"

# Check macro orientations
set wrong 0
foreach inst $macros {
    set allowed [dict get $macro_orientations [[$inst getMaster] getName]]
    if {[$inst getOrient] ni $allowed} {
        incr wrong
        puts "check: [$inst getName] is [$inst getOrient], not one of $allowed"
    }
}
verdict macros [expr {$wrong == 0}] "[llength $macros] macros, $wrong in a wrong orientation"

# Check routing layers of pins and supply wires
# The grid may rise above the signal layers where the level sets its own supply top layer.
if {![info exists supply_top_layer]} {
    set supply_top_layer $top_signal_layer
}
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_top_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[$layer getName] ne $supply_pin_layer} {
                    incr high
                }
            } elseif {[$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
                incr high
            }
        }
    }
}
verdict layers [expr {$high == 0}] \
    "signal pins up to $top_signal_layer, grid up to $supply_top_layer, supply pins on $supply_pin_layer, $high shapes off"

# Check that every register is a scan flop with its enable connected
set scan 0
set plain 0
set loose 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    foreach pattern $plain_flop_masters {
        if {[string match $pattern $name]} {
            incr plain
        }
    }
    foreach pattern $scan_masters {
        if {[string match $pattern $name]} {
            incr scan
            if {[[$inst findITerm SE] getNet] eq "NULL" || [[$inst findITerm SI] getNet] eq "NULL"} {
                incr loose
            }
        }
    }
}
verdict scan-flops [expr {$plain == 0 && $scan > 0 && $loose == 0}] \
    "$scan scan flops, $plain plain flops, $loose with an open scan pin"

if {$failures > 0} {
    puts "check: $failures of 6 checks failed"
    exit 1
}
puts "check: all 6 checks passed"
