# Long hops of the top, bit by bit

# Time the layout on its parasitics, or on the estimates without them
source $::env(FLOW_DIR)/common.tcl
set corner $::env(HOPS_CORNER)
set spef [expr {[info exists ::env(HOPS_SPEF)] ? $::env(HOPS_SPEF) : ""}]
set ::clock_tree_built [expr {$spef ne ""}]
open_checkpoint $corner
read_corner_views $corner
if {$spef ne ""} {
    foreach file $::env(TIMER_SETTINGS) {
        source $file
    }
    read_spef $spef
} else {
    foreach file $::env(TIMER_ESTIMATES) {
        source $file
    }
    estimate_parasitics -placement
}
puts "long-hops: $::env(INPUT_DB) at $corner, grade $::env(NDC_GRADE) MHz,\
    [expr {$spef ne "" ? "parasitics [file tail $spef]" : "placement estimates"}]"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell repeaters from other cells
proc is_repeater {cell} {
    return [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]
}

# Place of a pin or port in microns
proc pin_place {object} {
    global block dbu
    set name [get_full_name $object]
    if {[get_property $object is_port]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Worst arrival of a pin or port, max or min
proc arrival {object kind} {
    set worst ""
    foreach edge {rise fall} {
        set value [get_property $object arrival_${kind}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e20} {
            if {$worst eq "" || ($kind eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
            }
        }
    }
    return $worst
}

proc slack_of {object kind} {
    set value [get_property $object slack_$kind]
    return [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : ""}]
}

# Walk back from a sink to its source through repeaters
proc walk_back {pin} {
    set cells {}
    set nets {}
    for {set limit 0} {$limit < 200} {incr limit} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            return ""
        }
        lappend nets [get_full_name $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
            if {$driver eq ""} {
                return ""
            }
            return [list $driver [lreverse $cells] [lreverse $nets]]
        }
        set cell [get_cells -of_objects $driver]
        if {![is_repeater $cell]} {
            return [list $driver [lreverse $cells] [lreverse $nets]]
        }
        lappend cells [get_full_name $cell]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "long-hops: no source within 200 repeaters of [get_full_name $pin]"
}

# Walk forward from a source to every sink through repeaters
proc walk_forward {pin cells nets} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    lappend nets [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[is_repeater $cell]} {
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend found {*}[walk_forward $output [concat $cells [list [get_full_name $cell]]] $nets]
        } else {
            lappend found [list $load $cells $nets]
        }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend found [list $port $cells $nets]
    }
    return $found
}

# Name the group of a pin or port
proc group_of {object} {
    set name [get_full_name $object]
    regsub {\[[0-9]+\]$} $name {} base
    if {[regexp {^u_band([0-9])/(.*)$} $base -> band pin]} {
        return "band$band $pin"
    }
    return $base
}

# Collect hops from each partition pin and from each port
set clock_ports {clk_s pclk scan_clk}
set hops [dict create]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ndc_band"} {
        lappend partitions [$inst getName]
    }
}
foreach partition [lsort $partitions] {
    foreach pin [get_pins $partition/*] {
        if {[get_property $pin direction] eq "input"} {
            if {[get_property $pin lib_pin_name] eq "clk_s"} {
                continue
            }
            set walk [walk_back $pin]
            if {$walk ne ""} {
                lassign $walk source cells nets
                dict set hops [list [get_full_name $source] [get_full_name $pin]] \
                    [list [group_of $pin] $source $pin $cells $nets]
            }
        } elseif {[get_property $pin direction] eq "output"} {
            foreach sink [walk_forward $pin {} {}] {
                lassign $sink end cells nets
                dict set hops [list [get_full_name $pin] [get_full_name $end]] \
                    [list [group_of $pin] $pin $end $cells $nets]
            }
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        foreach sink [walk_forward $port {} {}] {
            lassign $sink end cells nets
            set key [list $name [get_full_name $end]]
            if {![dict exists $hops $key]} {
                dict set hops $key [list [group_of $port] $port $end $cells $nets]
            }
        }
    } elseif {[get_property $port direction] eq "output"} {
        set walk [walk_back $port]
        if {$walk ne ""} {
            lassign $walk source cells nets
            set key [list [get_full_name $source] $name]
            if {![dict exists $hops $key]} {
                dict set hops $key [list [group_of $port] $source $port $cells $nets]
            }
        }
    }
}
puts "long-hops: [dict size $hops] hops from [llength $partitions] partitions and [llength [get_ports *]] ports"

# Write one row for each hop
set out [open $::env(HOPS_OUT) w]
puts $out [join {group source sink source_x source_y sink_x sink_y distance_um repeaters cells instances nets
    wire_um delay_ps setup_slack_ps hold_slack_ps placed last_stage_ps} \t]
foreach key [dict keys $hops] {
    lassign [dict get $hops $key] group source sink cells nets
    lassign [pin_place $source] source_x source_y
    lassign [pin_place $sink] sink_x sink_y
    set wire 0.0
    foreach net $nets {
        set db_net [$block findNet $net]
        if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
            set wire [expr {$wire + [[$db_net getWire] getLength] / double($dbu)}]
        }
    }
    set masters [lmap cell $cells {get_property [get_cells $cell] ref_name}]
    set places [lmap cell $cells {
        lassign [[$block findInst $cell] getLocation] x y
        format %.2f,%.2f [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
    }]
    set start [arrival $source max]
    set end [arrival $sink max]
    set delay [expr {$start ne "" && $end ne "" ? $end - $start : ""}]

    # Time the last repeater and its wire alone
    set last_stage ""
    if {[llength $cells] > 0 && $end ne ""} {
        set input [get_pins -of_objects [get_cells [lindex $cells end]] -filter "direction == input"]
        set last_start [arrival $input max]
        if {$last_start ne ""} {
            set last_stage [format %.1f [expr {$end - $last_start}]]
        }
    }
    puts $out [join [list $group [get_full_name $source] [get_full_name $sink] \
        [format %.2f $source_x] [format %.2f $source_y] [format %.2f $sink_x] [format %.2f $sink_y] \
        [format %.2f [expr {abs($sink_x - $source_x) + abs($sink_y - $source_y)}]] [llength $cells] \
        [join $masters ,] [join $cells ,] [join $nets ,] [format %.2f $wire] \
        [expr {$delay eq "" ? "" : [format %.1f $delay]}] [slack_of $sink max] [slack_of $sink min] \
        [join $places " "] $last_stage] \t]
}
close $out
puts "long-hops: $::env(HOPS_OUT) written"
