# Floorplan and scan target check

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_DIR)/targets.tcl
set def_file $::env(BUILD_DIR)/5_2_scan.def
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
        puts [format "check: %-16s pass  %s" $name $detail]
    } else {
        puts [format "check: %-16s FAIL  %s" $name $detail]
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

# Find each register's functional clock
# The timer gives the clocks that reach each register in the functional mode. The divider registers drive
# clock nets and keep their own scan input, so they belong to no chain.
load_libraries SS
read_constraints $::env(SDC_FILE)
set register_clock {}
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict lappend register_clock [get_full_name $cell] [get_name $clock]
    }
}
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            lappend dividers [get_full_name [get_cells -of_objects $pin]]
        }
    }
}

proc timing_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc clock_of {inst} {
    set name [timing_name $inst]
    if {![dict exists $::register_clock $name]} {
        return "no clock"
    }
    set clocks [lsort -unique [dict get $::register_clock $name]]
    return [expr {[llength $clocks] == 1 ? [lindex $clocks 0] : [join $clocks +]}]
}

proc clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

# Follow a net through buffers and inverters to the scan inputs, latch inputs and ports that it reaches
proc scan_sinks {net} {
    set sinks {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $::scan_outputs} {
                lappend sinks [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
                lappend sinks [list latch $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

set scan_outputs [lmap ports $scan_chain_ports {lindex $ports 1}]

# Trace each chain from its scan input
# A chain is a list of flops and latches. Tracing stops at a scan output, at a fork, at a loop or where
# nothing is reached.
set chains {}
set trace_faults {}
set visits {}
foreach ports $scan_chain_ports {
    lassign $ports scan_in scan_out
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend trace_faults "$scan_in is not in the layout"
        lappend chains {}
        continue
    }
    set chain {}
    set on_chain {}
    set net [$bterm getNet]
    set ending ""
    while {$ending eq ""} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] == 0} {
            set ending "stops at [$net getName], which reaches no scan input"
        } elseif {[llength $sinks] > 1} {
            set ending "forks at [$net getName] to [join [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [lindex $sink 1] : [[lindex $sink 1] getName]}}] {, }]"
        } else {
            lassign [lindex $sinks 0] kind target
            if {$kind eq "port"} {
                set ending [expr {$target eq $scan_out ? "done" : "ends on $target, not $scan_out"}]
            } elseif {[dict exists $on_chain $target]} {
                set ending "loops back to [$target getName]"
            } else {
                lappend chain [list $kind $target]
                dict set on_chain $target 1
                dict incr visits [$target getName]
                set net [[$target findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
                if {$net eq "NULL"} {
                    set ending "stops at [$target getName], whose output is open"
                }
            }
        }
    }
    if {$ending ne "done"} {
        lappend trace_faults "$scan_in [string trim $ending]"
    }
    lappend chains $chain
    set flops [llength [lsearch -all -index 0 $chain flop]]
    puts "check: $scan_in to $scan_out, $flops flops and [expr {[llength $chain] - $flops}] latches,\
        [expr {$ending eq "done" ? "complete" : $ending}]"
}

proc describe_runs {runs} {
    set text [join [lmap run [lrange $runs 0 5] {join $run { }}] {, }]
    if {[llength $runs] > 6} {
        append text " and [expr {[llength $runs] - 6}] more runs"
    }
    return $text
}

# Walk each chain as hops between flops, with the latches between them
set crossings {}
set extra_latches {}
set wrong_ends {}
set wrong_order {}
set lengths {}
foreach chain $chains ports $scan_chain_ports {
    set scan_in [lindex $ports 0]
    set flops {}
    set between {}
    set hops {}
    set lead {}
    foreach element $chain {
        lassign $element kind inst
        if {$kind eq "latch"} {
            lappend between $inst
            continue
        }
        if {[llength $flops] == 0} {
            set lead $between
        } else {
            lappend hops [list [lindex $flops end] $inst $between]
        }
        lappend flops $inst
        set between {}
    }
    lappend lengths [llength $flops]
    foreach latch [concat $lead $between] {
        lappend extra_latches "[$latch getName] on $scan_in lies outside any hop between flops"
    }

    # Judge each hop
    foreach hop $hops {
        lassign $hop launch capture latches
        set from [clock_of $launch]
        set to [clock_of $capture]
        set where "[$launch getName] ($from) to [$capture getName] ($to)"
        if {$from eq $to} {
            if {[llength $latches] > 0} {
                lappend extra_latches "[llength $latches] latches between $where"
            }
            continue
        }
        if {[llength $latches] != 1} {
            lappend crossings "[llength $latches] lockup latches between $where"
            continue
        }
        set latch [lindex $latches 0]
        if {![string match DLL* [[$latch getMaster] getName]]} {
            lappend crossings "[$latch getName] between $where is a [[$latch getMaster] getName], not open while its clock is low"
        } elseif {[clock_net $latch] ne [clock_net $launch]} {
            lappend crossings "[$latch getName] between $where is clocked by [clock_net $latch], not [clock_net $launch]"
        }
    }

    # Judge the ends and the order of the runs
    if {[llength $flops] > 0} {
        foreach end [list [lindex $flops 0] [lindex $flops end]] {
            if {[clock_of $end] ni $scan_port_clocks} {
                lappend wrong_ends "$scan_in ends on [$end getName] of [clock_of $end]"
            } elseif {[string match *.meta* [timing_name $end]]} {
                lappend wrong_ends "$scan_in ends on the synchronizer stage [$end getName]"
            }
        }
    }
    set runs {}
    foreach flop $flops {
        if {[lindex $runs end 0] ne [clock_of $flop]} {
            lappend runs [list [clock_of $flop] 0]
        }
        lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    }
    set position 0
    foreach run $runs {
        set found [lsearch -start $position -exact $scan_run_order [lindex $run 0]]
        if {$found < 0} {
            lappend wrong_order "$scan_in runs [describe_runs $runs], not in the order $scan_run_order"
            break
        }
        set position [expr {$found + 1}]
    }
    puts "check: $scan_in runs [describe_runs $runs]"
}

# Count the scan flops on and off the chains
set off_chain 0
set repeated 0
set first_off ""
foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]] || [timing_name $inst] in $dividers} {
        continue
    }
    set count [expr {[dict exists $visits [$inst getName]] ? [dict get $visits [$inst getName]] : 0}]
    if {$count == 0} {
        incr off_chain
        if {$first_off eq ""} {
            set first_off [$inst getName]
        }
    } elseif {$count > 1} {
        incr repeated
    }
}

# Report one verdict for each chain rule
proc first_of {faults} {
    return [expr {[llength $faults] > 0 ? ", first: [lindex $faults 0]" : ""}]
}
set complete [expr {[llength $trace_faults] == 0}]
set partial [expr {$complete ? "" : ", judged on incomplete chains"}]
verdict chain-count [expr {$complete && [llength $chains] == 2}] \
    "[llength $chains] chains traced from [join [lmap ports $scan_chain_ports {lindex $ports 0}] {, }],\
    [llength $trace_faults] incomplete[first_of $trace_faults]"
verdict chain-crossings [expr {$complete && [llength $crossings] == 0}] \
    "[llength $crossings] changes of clock without one lockup latch on the launching clock net[first_of $crossings]$partial"
verdict chain-lockups [expr {$complete && [llength $extra_latches] == 0}] \
    "[llength $extra_latches] latches inside a clock's run[first_of $extra_latches]$partial"
verdict chain-ends [expr {$complete && [llength $wrong_ends] == 0}] \
    "chain ends on [join $scan_port_clocks { or }] registers, [llength $wrong_ends] wrong[first_of $wrong_ends]$partial"
verdict chain-order [expr {$complete && [llength $wrong_order] == 0}] \
    "runs in the order [join $scan_run_order {, }], [llength $wrong_order] chains out of order[first_of $wrong_order]$partial"
set spread [expr {[llength $lengths] > 0 ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict chain-balance [expr {$complete && [llength $lengths] == 2 && $spread <= 1}] \
    "lengths [join $lengths {, }] flops, spread $spread, limit 1$partial"
verdict chain-cover [expr {$complete && $off_chain == 0 && $repeated == 0}] \
    "[tcl::mathfunc::max 0 {*}[dict values $visits]] visits at most, $off_chain scan flops on no chain,\
    $repeated on more than one, [llength $dividers] dividers left out[expr {$first_off ne "" ? ", first off $first_off" : ""}]$partial"

if {$failures > 0} {
    puts "check: $failures of 13 checks failed"
    exit 1
}
puts "check: all 13 checks passed"
