# Flat timing across the hierarchy

source [file join [file dirname [info script]] flat_session.tcl]
set report_dir $flat_dir/${mode}_$corner
file mkdir $report_dir
set summary [open $report_dir/summary.rpt w]
set failures {}

# Judge setup at SS and hold at FF
# Both checks are printed in every session.
set judged [expr {$corner eq "FF" ? "hold" : "setup"}]

# Print a line to the log and the summary
proc summary_line {text} {
    puts "flat: $text"
    puts $::summary $text
}

# Slack in ps of a path end, and its data arrival
proc slack_ps {end} {
    return [sta::time_sta_ui [$end slack]]
}

proc arrival_ps {end} {
    return [sta::time_sta_ui [$end data_arrival_time]]
}

# Register name without the suffix that synthesis adds
proc register_name {cell} {
    return [regsub {\$_.*$} [get_full_name $cell] {}]
}

# Worst setup or hold path end through a list of pins
# Returns the worst end and the number of endpoints timed, or nothing when no path is timed.
proc worst_through {delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 1e9 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    return [list [lindex $ends 0] [llength $ends]]
}

# Time one named group of paths at both checks
# A group that times no path fails, because a renamed pin or a lost constraint would hide it.
proc report_group {name args} {
    set line [format "%-26s" $name]
    foreach delay {max min} check {setup hold} {
        set found [worst_through $delay {*}$args]
        if {$found eq ""} {
            summary_line "$line $check: no path timed"
            lappend ::failures "$name $check"
            continue
        }
        lassign $found end count
        set slack [slack_ps $end]
        append line [format "  %s %7.1f ps (%d ends, %s -> %s)" $check $slack $count \
            [get_name [get_property $end startpoint_clock]] [get_name [get_property $end endpoint_clock]]]
        if {$slack < 0 && $check eq $::judged} {
            lappend ::failures "$name $check"
        }
        report_checks {*}$args -path_delay $delay -format full_clock_expanded -digits 1 \
            >> $::report_dir/groups_$check.rpt
    }
    summary_line $line
}

file delete $report_dir/groups_setup.rpt $report_dir/groups_hold.rpt

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report_dir/hold.rpt

# Sum the slack of each path group
# Besides a group for each clock, the timer keeps groups for gating checks, recovery and removal
# and delay bounds, which the clocks' groups leave out, so every group but the unconstrained
# one is judged.
summary_line "$mode mode at $corner, top $top_stage, band 6_final, 5% derates, $judged judged"
summary_line "slack per path group"
foreach name [sta::path_group_names] {
    if {$name eq "unconstrained"} {
        continue
    }
    foreach delay {max min} check {setup hold} {
        set ends [find_timing_paths -path_group [list $name] -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e9]
        if {[llength $ends] == 0} {
            continue
        }
        set worst [slack_ps [lindex $ends 0]]
        set total 0.0
        set failing 0
        foreach end $ends {
            set slack [slack_ps $end]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        summary_line [format "  %-12s %-5s WNS %8.1f ps  TNS %10.1f ps  failing %d of %d endpoints" \
            $name $check $worst $total $failing [llength $ends]]
        if {$worst < 0 && $check eq $judged} {
            lappend failures "$name $check"
        }
    }
}

# Stop here in shift mode
# The hops, the SRAM paths and the reset and apply chains are functional paths.
if {$mode ne "func"} {
    close $summary
    if {[llength $failures] > 0} {
        puts "flat: FAIL on [join $failures {, }]"
        exit 1
    }
    puts "flat: PASS"
    exit 0
}

# Time the neighbor hops
summary_line "neighbor hops"
foreach {from to} {u_band3 u_band2 u_band2 u_band1 u_band1 u_band0} {
    report_group "$from -> $to" -through [get_pins $from/nb_out*] -through [get_pins $to/nb_in*]
}

# Time the capture and kernel paths of each band
# They cross between clk_s and the top's clk_h at their real edge relation.
summary_line "capture and kernel paths"
set capture_pins [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
foreach band $bands {
    report_group "$band cap_*" -through [get_pins $band/cap_*] -to $capture_pins
    report_group "$band kern_data, kern_load" -through [get_pins "$band/kern_data* $band/kern_load"]
}

# Follow a pulse from its launching register to a band pin register
# Returns the launching register, the data arrival and the slack of the worst setup path, and
# the slack of the worst hold path.
proc chain_end {args} {
    lassign [worst_through max {*}$args] setup
    lassign [worst_through min {*}$args] hold
    if {$setup eq "" || $hold eq ""} {
        return {}
    }
    set start [register_name [get_cells -of_objects [get_property $setup startpoint]]]
    return [list $start [arrival_ps $setup] [slack_ps $setup] [slack_ps $hold]]
}

# Judge a set of chain ends for one edge
# Every end must be timed, with positive slack at the check that the session judges. Where a
# spread limit in ps is given, the setup session also judges the spread of the arrivals.
proc report_arrivals {name ends {spread_limit ""}} {
    set arrivals {}
    foreach {label found} $ends {
        if {$found eq ""} {
            summary_line "  $label: no path timed"
            lappend ::failures "$name $label"
            continue
        }
        lassign $found start arrival setup hold
        summary_line [format "  %-40s arrival %7.1f ps  setup %7.1f ps  hold %7.1f ps  from %s" \
            $label $arrival $setup $hold $start]
        lappend arrivals $arrival
        if {($::judged eq "setup" ? $setup : $hold) < 0} {
            lappend ::failures "$name $label"
        }
    }
    if {[llength $arrivals] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        if {$spread_limit ne "" && $::judged eq "setup"} {
            summary_line [format "  %s arrival spread %.1f ps, limit %.0f ps" $name $spread $spread_limit]
            if {$spread > $spread_limit} {
                lappend ::failures "$name spread"
            }
        } else {
            summary_line [format "  %s arrival spread %.1f ps" $name $spread]
        }
    }
}

# Follow kern_apply to the four bands
summary_line "kern_apply, top registers to band pin registers"
set ends {}
foreach band $bands {
    lappend ends $band/kern_apply [chain_end -through [get_pins $band/kern_apply]]
}
set kern_apply_spread_limit 50.0
report_arrivals kern_apply $ends $kern_apply_spread_limit

# Registers of one name, found by their synthesized name
proc register {name} {
    set cells [get_cells -quiet "$name\$*"]
    if {[llength $cells] != 1} {
        puts "flat: register $name not found"
        exit 1
    }
    return $cells
}

# Count register stages from one register to others
# Each stage follows the data inputs (D) reached from the outputs of the stage before, so scan
# inputs and clocks are not followed. Returns the stage at which each target is first reached,
# and the registers of every stage, the start being stage 0.
proc stages_to {start targets limit} {
    set frontier [get_pins -of_objects $start -filter "direction == output"]
    set seen [dict create [get_full_name $start] 0]
    set found {}
    set layers [list $start]
    for {set stage 1} {$stage <= $limit && [dict size $found] < [llength $targets]} {incr stage} {
        set next {}
        foreach pin [get_fanout -from $frontier -endpoints_only -flat] {
            if {[get_property $pin lib_pin_name] ne "D"} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name $stage
            lappend next $cell
            if {$name in $targets} {
                dict set found $name $stage
            }
        }
        if {[llength $next] == 0} {
            break
        }
        lappend layers $next
        set frontier [get_pins -of_objects $next -filter "direction == output"]
    }
    return [list $found $layers]
}

# Follow div_rst and rst_s to the five dividers
# The chains to the band pins are one register shorter than the top's, because each band
# registers both pins once, so the registers of each group must be reached on one stage.
foreach {chain group top_ends band_end} {
    div_rst "div_rst registers" {u_clock_reset.div_rst} u_divider.div_rst_q
    div_rst "divider registers" {u_clock_reset.half u_clock_reset.quarter} u_divider.half
    rst_s   "rst_s registers" {u_clock_reset.rst_core u_clock_reset.rst_capture_s u_clock_reset.rst_kernel_s} u_divider.rst
} {
    summary_line "$chain from the sequencer to the $group"
    set start [register u_clock_reset.u_sequencer.$chain]
    set targets {}
    foreach name $top_ends {
        lappend targets [get_full_name [register $name]]
    }
    foreach band $bands {
        lappend targets [get_full_name [register $band/$band_end]]
    }
    lassign [stages_to $start $targets 8] reached layers
    set ends {}
    set depths {}
    foreach target $targets {
        if {![dict exists $reached $target]} {
            summary_line "  $target: not reached from [register_name $start]"
            lappend failures "$chain $target"
            continue
        }
        set depth [dict get $reached $target]
        lappend depths $depth
        set data_pin [get_pins -of_objects [get_cells $target] -filter "lib_pin_name == D"]
        lappend ends "[regsub {\$_.*$} $target {}], stage $depth" [chain_end -from [lindex $layers [expr {$depth - 1}]] -to $data_pin]
    }
    report_arrivals $chain $ends
    if {[llength [lsort -unique $depths]] > 1} {
        summary_line "  $chain reaches the $group on stages [join [lsort -unique $depths] {, }], not on one"
        lappend failures "$chain $group"
    }
}

close $summary
if {[llength $failures] > 0} {
    puts "flat: FAIL on [join $failures {, }]"
    exit 1
}
puts "flat: PASS"
