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

# Check utilization
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
foreach inst $macros {
    set box [$inst getBBox]
    set core_area [expr {$core_area - [$box getDX] * [$box getDY] / $dbu / $dbu}]
}
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_range least most
verdict utilization [expr {$utilization >= $least && $utilization <= $most}] \
    [format "%.1f%% of the free core, target %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * $least}] [expr {100 * $most}]]

# Check keep-outs: cells inside the core, off blockages and macro halos
set outside 0
set blocked 0
foreach inst $cells {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
        if {$outside <= 5} {
            puts "check: [$inst getName] lies outside the core"
        }
    }
}
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keepouts [odb::newSetFromRect [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach inst $cells {
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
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
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        incr checked
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        switch $edge {
            left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set share [expr {$y / [$die dy]}] }
            right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set share [expr {$y / [$die dy]}] }
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set share [expr {$x / [$die dx]}] }
            top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set share [expr {$x / [$die dx]}] }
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
set top_level [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high
            } elseif {[$bterm getSigType] in {POWER GROUND} && [$layer getName] ne $supply_pin_layer} {
                incr high
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                incr high
            }
        }
    }
}
verdict layers [expr {$high == 0}] "pins and grid up to $top_signal_layer, supply pins on $supply_pin_layer, $high shapes off"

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
