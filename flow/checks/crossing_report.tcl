# Crossings among clk_s, clk_h and clk_q

# Open the flat session, or the routed partition alone
# The partition session times the band's clk_s and clk_h without the top around it.
set level [expr {[info exists ::env(CROSSING_LEVEL)] ? $::env(CROSSING_LEVEL) : "flat"}]
if {$level eq "flat"} {
    source [file join [file dirname [info script]] flat_session.tcl]
    set session "flat $mode mode at $corner, top $top_stage, band 6_final"
} elseif {$level eq "ndc_band"} {
    source [file join [file dirname [info script]] .. common.tcl]
    set mode func
    set corner $::env(FLAT_CORNER)
    set flat_dir $::env(FLAT_DIR)
    file mkdir $flat_dir
    set final build/ndc_band/6_final
    foreach file [list $final.odb $final.spef] {
        if {![file exists $file]} {
            puts "crossing: $file is missing"
            exit 1
        }
    }
    set ::env(INPUT_DB) $final.odb
    set ::env(SDC_FILE) constraints/ndc_band.func.sdc
    set ::env(MACRO_LIBS) {}
    set ::clock_tree_built 1
    open_checkpoint $corner
    read_spef $final.spef
    set session "ndc_band func mode at $corner, 6_final with its parasitics"
} else {
    puts "crossing: CROSSING_LEVEL must be flat or ndc_band, not $level"
    exit 1
}
if {$mode ne "func"} {
    puts "crossing: clk_s, clk_h and clk_q exist in the functional mode only, not in $mode"
    exit 1
}

# Read added constraints, as a doctored input does
if {[info exists ::env(CROSSING_EXTRA_SDC)] && $::env(CROSSING_EXTRA_SDC) ne ""} {
    puts "crossing: added constraints $::env(CROSSING_EXTRA_SDC)"
    read_sdc $::env(CROSSING_EXTRA_SDC)
}

set report_dir $flat_dir/crossing_$level
file mkdir $report_dir
set summary [open $report_dir/summary_$corner.rpt w]
set paths_file $report_dir/paths_$corner.rpt
file delete $paths_file
set failures {}
set sections {}
set judged [expr {$corner eq "FF" ? "hold" : "setup"}]

# Print a line to the log and the summary
proc summary_line {text} {
    puts "crossing: $text"
    puts $::summary $text
}

# Clock pairs of the crossing list, with the setup requirement of each in ps
# Every hold requirement is 0, because all divided clocks rise with clk_s. Pairs that are not
# listed, such as the top's clk_h and a band's clk_h, must time no functional path. The
# requirements are one clk_s period, and one clk_h period between clk_h and clk_q, of the
# grade named in NDC_GRADE.
switch -- $::env(NDC_GRADE) {
    1125 { lassign {888.888 1777.776} period_s period_h }
    1250 { lassign {800 1600} period_s period_h }
    default { error "crossing: NDC_GRADE $::env(NDC_GRADE) is no grade" }
}
summary_line "grade $::env(NDC_GRADE) MHz, clk_s $period_s ps, clk_h $period_h ps"
if {$level eq "flat"} {
    set clocks {clk_s clk_h clk_q band0_clk_h band1_clk_h band2_clk_h band3_clk_h}
    set listed [list \
        clk_s clk_h $period_s clk_h clk_s $period_s \
        clk_s clk_q $period_s clk_q clk_s $period_s \
        clk_h clk_q $period_h clk_q clk_h $period_h]
    foreach band {0 1 2 3} {
        lappend listed clk_s band${band}_clk_h $period_s band${band}_clk_h clk_s $period_s
    }
} else {
    set clocks {clk_s clk_h}
    set listed [list clk_s clk_h $period_s clk_h clk_s $period_s]
}

summary_line "$session, setup and hold printed, $judged judged"

# Check the clocks
summary_line "clocks"
set present {}
foreach name $clocks {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        summary_line [format "  %-12s missing" $name]
        lappend failures "clock $name"
        continue
    }
    lappend present $name
    set waveform [lmap edge [$clock waveform] {format %.3f [sta::time_sta_ui $edge]}]
    summary_line [format "  %-12s period %9.3f ps  waveform %s  %s" $name [sta::time_sta_ui [$clock period]] \
        $waveform [expr {[get_property $clock is_generated] ? "generated" : "source"}]]
}
lappend sections clocks

# Edge times of the launching and capturing clocks of the worst functional path of a pair
# Returns the launch and capture edge times in ps, read from the timer's own report. A scan
# input behind a lockup latch is launched on the latch's opening edge, so its relation is not
# the pair's and its endpoint is left out.
proc edge_times {from to delay endpoint} {
    with_output_to_variable text {
        report_checks -from [get_clocks $from] -to $endpoint -path_delay $delay \
            -format full_clock_expanded -digits 3
    }
    set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    if {[llength $edges] < 10} {
        return {}
    }
    lassign [lrange $edges 0 4] whole increment launch_time launch_clock launch_edge
    lassign [lrange $edges 5 9] whole increment capture_time capture_clock capture_edge
    if {$launch_clock ne $from || $capture_clock ne $to} {
        return {}
    }
    puts $::paths_file_handle $text
    return [list $launch_time $launch_edge $capture_time $capture_edge]
}

# Time one pair at one check
# Returns the functional and scan-in endpoint counts, the worst slack, the edge times, and
# whether a path delay constraint stands in for the clock relation.
proc time_pair {from to delay} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
        -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
    if {[llength $ends] == 0} {
        return [list 0 0 {} {} 0]
    }
    set scan 0
    set bounded 0
    set functional_end ""
    foreach end $ends {
        if {[get_property [get_property $end endpoint] lib_pin_name] eq "SI"} {
            incr scan
        } elseif {$functional_end eq ""} {
            set functional_end [get_property $end endpoint]
        }
        if {[$end is_path_delay]} {
            incr bounded
        }
    }
    set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
    set edges [expr {$functional_end eq "" ? {} : [edge_times $from $to $delay $functional_end]}]
    return [list [expr {[llength $ends] - $scan}] $scan $slack $edges $bounded]
}

# Time every ordered pair
set paths_file_handle [open $paths_file w]
summary_line "clock pairs, endpoints (functional + scan-in), worst slack in ps, launch -> capture edge of the worst functional path in ps"
set pairs 0
foreach from $present {
    foreach to $present {
        if {$from eq $to} {
            continue
        }
        set requirement {}
        foreach {listed_from listed_to listed_requirement} $listed {
            if {$listed_from eq $from && $listed_to eq $to} {
                set requirement $listed_requirement
            }
        }
        set line [format "  %-11s -> %-11s" $from $to]
        set problems {}
        foreach delay {max min} check {setup hold} {
            lassign [time_pair $from $to $delay] functional scan slack edges bounded
            if {$functional + $scan == 0} {
                append line [format "  %s none" $check]
            } else {
                append line [format "  %s %5d + %3d ends %8.1f" $check $functional $scan $slack]
            }
            if {$requirement eq ""} {
                if {$functional > 0} {
                    lappend problems "$check times $functional functional endpoints that the list does not have"
                }
                if {$functional > 0 && $edges eq ""} {
                    lappend problems "$check edges not found in the timer's report"
                }
                if {$edges ne ""} {
                    lassign $edges launch launch_edge capture capture_edge
                    append line [format " (%.3f -> %.3f)" $launch $capture]
                }
                continue
            }
            if {$functional == 0} {
                lappend problems "$check times no functional path"
                continue
            }
            if {$edges eq ""} {
                lappend problems "$check edges not found in the timer's report"
                continue
            }
            lassign $edges launch launch_edge capture capture_edge
            append line [format " (%s %.3f -> %s %.3f)" $launch_edge $launch $capture_edge $capture]
            set expected [expr {$check eq "setup" ? $requirement : 0.0}]
            if {abs(($capture - $launch) - $expected) > 0.01} {
                lappend problems [format "%s requirement %.3f ps, the list has %.3f ps" $check \
                    [expr {$capture - $launch}] $expected]
            }
            if {$bounded > 0} {
                lappend problems "$check has $bounded endpoints bounded by a path delay, not the clock relation"
            }
            if {$check eq $judged && $slack < 0} {
                lappend problems [format "%s slack %.1f ps" $check $slack]
            }
        }
        summary_line "$line  [expr {[llength $problems] ? "FAIL" : "PASS"}]"
        foreach problem $problems {
            summary_line "      $problem"
            lappend failures "$from -> $to"
        }
        incr pairs
    }
}
close $paths_file_handle
if {$pairs == [llength $present] * ([llength $present] - 1) && $pairs > 0} {
    lappend sections pairs
}

# Check that every section was written
foreach section {clocks pairs} {
    if {$section ni $sections} {
        summary_line "section $section is missing"
        lappend failures "section $section"
    }
}
close $summary
set failures [lsort -unique $failures]
if {[llength $failures] > 0} {
    puts "crossing: FAIL on [join $failures {, }]"
    exit 1
}
puts "crossing: PASS, $pairs clock pairs, report $report_dir/summary_$corner.rpt"
