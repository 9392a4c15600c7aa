# Clock, latency and threshold voltage targets

source [file join [file dirname [info script]] flat_session.tcl]
set failures 0

# Print one figure against its limit
proc verdict {name passed detail} {
    puts [format "targets: %-30s %s  %s" $name [expr {$passed ? "PASS" : "FAIL"}] $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Clocks of the functional mode
# Every band divides its own clk_h, which keeps the limit of the divided clocks.
set insertion_limit {clk_s 595 clk_h 714 clk_q 714 band0_clk_h 714 band1_clk_h 714 band2_clk_h 714 band3_clk_h 714}
set skew_limit 100
set clocks {}
foreach clock [all_clocks] {
    if {[dict exists $insertion_limit [get_name $clock]]} {
        lappend clocks [get_name $clock]
    }
}

# Clock path of a pin, from the root down to the pin
# Each step goes back over the wire to its driver and over the driver's arc to the input with
# the latest clock arrival, so it passes buffers, clock muxes and divider registers alike.
# A clock gate is passed through its clock input, because its enable, a data input, can arrive
# later than its clock and would cut the gated branch off the tree above it.
proc clock_path {name} {
    if {[info exists ::clock_paths($name)]} {
        return $::clock_paths($name)
    }
    set pin [get_pins $name]
    set driver {}
    foreach candidate [get_fanin -to [get_nets -of_objects $pin] -flat -pin_levels 1] {
        if {[get_property $candidate direction] eq "output"} {
            set driver $candidate
        }
    }
    set path {}
    if {$driver ne ""} {
        set input {}
        set driver_cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $driver_cell ref_name]]} {
            set input [get_pins -of_objects $driver_cell -filter "lib_pin_name == CLK"]
        } else {
            foreach candidate [get_fanin -to $driver -flat -pin_levels 1] {
                if {[get_property $candidate direction] eq "input" && ($input eq ""
                        || [get_property $candidate arrival_max_rise] > [get_property $input arrival_max_rise])} {
                    set input $candidate
                }
            }
        }
        if {$input ne ""} {
            set path [clock_path [get_full_name $input]]
        }
        lappend path [get_full_name $driver]
    }
    lappend path $name
    foreach step $path {
        if {![info exists ::spread($step)]} {
            set step_pin [get_pins $step]
            set ::spread($step) [expr {[get_property $step_pin arrival_max_rise] - [get_property $step_pin arrival_min_rise]}]
        }
    }
    set ::clock_paths($name) $path
    return $path
}

# Spread between late and early arrival at the last pin that two clock paths share
# The derates act alike on both paths up to there, so the spread is pessimism to give back.
proc common_credit {launch capture} {
    set credit 0.0
    foreach one [clock_path $launch] other [clock_path $capture] {
        if {$one ne $other} {
            break
        }
        set credit $::spread($one)
    }
    return $credit
}

# Skew of the register pair of one path end
# Setup takes the late launch against the early capture, hold the reverse. Paths from or to a
# port, an SRAM or a divider register have no pair and are passed by.
proc path_skew {end delay} {
    set start_pin [get_property $end startpoint]
    set capture_pin [get_property $end endpoint_clock_pin]
    if {$start_pin eq "" || $capture_pin eq ""} {
        return {}
    }
    set start [get_full_name [get_cells -of_objects $start_pin]]
    set capture [get_full_name $capture_pin]
    if {![info exists ::flop_clock_pin($start)] || ![info exists ::flop_clock_pin([get_full_name [get_cells -of_objects $capture_pin]])]} {
        return {}
    }
    set launch $::flop_clock_pin($start)
    set credit [common_credit $launch $capture]
    if {$delay eq "max"} {
        set skew [expr {$::late($launch) - $::early($capture) - $credit}]
    } else {
        set skew [expr {$::late($capture) - $::early($launch) - $credit}]
    }
    return [list $skew $launch $capture]
}

# Stop before clocks without a tree
if {!$clock_tree_built} {
    verdict "clock insertion and skew" 0 "top $top_stage has no clock tree, so nothing can be measured"
} else {

    # Find the divider registers, which are part of the trees
    set dividers {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
                lappend dividers [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }

    # Measure insertion at every sink, late and derated
    # Registers, SRAM clock pins and the dividers are all sinks. Each clock rises at time 0, so
    # the late arrival at a clock pin is its insertion delay.
    array set early {}
    array set late {}
    array set flop_clock_pin {}
    foreach clock $clocks {
        set worst 0.0
        set worst_pin ""
        set pins [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
        foreach pin $pins {
            set name [get_full_name $pin]
            set late($name) [get_property $pin arrival_max_rise]
            set early($name) [get_property $pin arrival_min_rise]
            set cell [get_cells -of_objects $pin]
            set cell_name [get_full_name $cell]
            if {[string match *_ASAP7_75t_* [get_property $cell ref_name]] && $cell_name ni $dividers} {
                set flop_clock_pin($cell_name) $name
            }
            if {$late($name) > $worst} {
                set worst $late($name)
                set worst_pin $name
            }
        }
        set limit [dict get $insertion_limit $clock]
        verdict "insertion $clock" [expr {[llength $pins] > 0 && $worst <= $limit}] \
            [format "%.1f ps at %s, limit %d ps, %d sinks at SS" $worst $worst_pin $limit [llength $pins]]
    }

    # Measure skew within each clock and at every crossing
    # Register pairs are those of the eight worst paths into each endpoint, at setup and hold.
    foreach from $clocks {
        foreach to $clocks {
            set worst {0.0 {} {}}
            set pairs 0
            foreach delay {max min} {
                foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                        -group_path_count 1000000 -endpoint_path_count 8 -slack_max 1e9] {
                    set found [path_skew $end $delay]
                    if {$found eq ""} {
                        continue
                    }
                    incr pairs
                    if {abs([lindex $found 0]) > abs([lindex $worst 0])} {
                        set worst $found
                    }
                }
            }
            if {$pairs == 0} {
                continue
            }
            lassign $worst skew launch capture
            set name [expr {$from eq $to ? "skew within $from" : "skew $from -> $to"}]
            verdict $name [expr {abs($skew) <= $skew_limit}] \
                [format "%.1f ps, limit %d ps, %d paths, worst %s -> %s" $skew $skew_limit $pairs $launch $capture]
        }
    }
    report_clock_skew -setup > $flat_dir/clock_skew_setup.rpt
    report_clock_skew -hold > $flat_dir/clock_skew_hold.rpt
    report_clock_latency > $flat_dir/clock_latency.rpt
}

# Count register stages from the band inputs to the band outputs
# Each stage follows the data inputs (D) reached from the stage before, so scan inputs and
# clocks are not followed. The top sits between the ports and the band pins, so a register
# added there would count too. Returns the stage at which each output port is first reached.
proc port_stages {band limit} {
    set targets {}
    foreach port [get_ports "${band}_dout*"] {
        lappend targets [get_full_name $port]
    }
    set frontier [get_ports "${band}_din*"]
    set seen {}
    set found {}
    for {set stage 0} {$stage <= $limit && [dict size $found] < [llength $targets]} {incr stage} {
        set next {}
        foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
            set name [get_full_name $pin]
            if {$name in $targets} {
                if {![dict exists $found $name]} {
                    dict set found $name $stage
                }
                continue
            }
            if {[catch {get_property $pin lib_pin_name} pin_name] || $pin_name ne "D"} {
                continue
            }
            set cell [get_full_name [get_cells -of_objects $pin]]
            if {![dict exists $seen $cell]} {
                dict set seen $cell 1
                lappend next $cell
            }
        }
        if {[llength $next] == 0} {
            break
        }
        set frontier [get_pins -of_objects [get_cells $next] -filter "direction == output"]
    }
    return [list [llength $targets] $found]
}

# Compare the latency of the four bands
# A band whose stages differ would switch kernel sets on another output cycle than the rest.
set reference {}
foreach index {0 1 2 3} {
    lassign [port_stages band$index 24] outputs found
    set depths [lsort -unique -integer [dict values $found]]
    set shape [lmap {port stage} $found {list [regsub {^band\d+_} $port {}] $stage}]
    set shape [lsort -index 0 $shape]
    puts [format "targets: band%d din to dout, %d of %d outputs reached, on stages %s" $index \
        [dict size $found] $outputs [join $depths {, }]]
    if {$index == 0} {
        set reference $shape
        set reference_depths $depths
        verdict "latency band0" [expr {$outputs > 0 && [dict size $found] == $outputs && [llength $depths] == 1}] \
            "[join $depths {, }] register stages from band0_din to band0_dout"
    } else {
        verdict "latency band$index against band0" [expr {$outputs > 0 && $shape eq $reference}] \
            "[join $depths {, }] register stages against [join $reference_depths {, }] in band0"
    }
}

# Count SLVT cells per level and overall
# Taps, fill and decaps carry no logic and are left out, as are the SRAMs.
set counts {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set level top
    regexp {^(u_band\d)/} [get_full_name $cell] -> level
    dict incr counts "$level all"
    dict incr counts "all all"
    if {[string match *_SL $master]} {
        dict incr counts "$level slvt"
        dict incr counts "all slvt"
    }
}
set slvt_limit 28.0
foreach level [concat top $bands all] {
    set total [expr {[dict exists $counts "$level all"] ? [dict get $counts "$level all"] : 0}]
    set slvt [expr {[dict exists $counts "$level slvt"] ? [dict get $counts "$level slvt"] : 0}]
    set share [expr {$total > 0 ? 100.0 * $slvt / $total : 100.0}]
    verdict "SLVT share $level" [expr {$total > 0 && $share <= $slvt_limit}] \
        [format "%.1f%% (%d of %d cells), limit %.0f%%" $share $slvt $total $slvt_limit]
}

# Hold the top to release 1.3's SLVT share
# The specification's limit is 28% for every level. The top's route stage caps it at 3.8%, and
# the release keeps it within 4.0% (Ironstone-NDC specification, Floorplan, Long hops).
set top_slvt_limit 4.0
set total [expr {[dict exists $counts "top all"] ? [dict get $counts "top all"] : 0}]
set slvt [expr {[dict exists $counts "top slvt"] ? [dict get $counts "top slvt"] : 0}]
set share [expr {$total > 0 ? 100.0 * $slvt / $total : 100.0}]
verdict "SLVT share top, release" [expr {$total > 0 && $share <= $top_slvt_limit}] \
    [format "%.2f%% (%d of %d cells), limit %.1f%%" $share $slvt $total $top_slvt_limit]

if {$failures > 0} {
    puts "targets: $failures checks failed"
    exit 1
}
puts "targets: every check passed"
