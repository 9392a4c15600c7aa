# Routed timing report

source $::env(FLOW_DIR)/common.tcl
set corner $::env(REPORT_CORNER)
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
set final $::env(BUILD_DIR)/6_final
set ::env(INPUT_DB) $final.odb
set ::clock_tree_built 1
open_checkpoint $corner
foreach file $::env(TIMER_SETTINGS) {
    source $file
}

# Time each partition by its own view of the corner
# The checkpoint reads the slow view, whose clock-to-output hides hold at the fast corner.
foreach file $::env(MACRO_LIBS) {
    set view [string map [list _SS.lib _$corner.lib] $file]
    if {$view ne $file && [file exists $view]} {
        read_liberty $view
    }
}
read_spef $final.spef
set report_dir $::env(REPORT_DIR)
set summary [open $report_dir/6_final_${mode}_$corner.rpt w]

# Print a line to the log and the summary
proc summary_line {text} {
    puts "report: $text"
    puts $::summary $text
}

# Report the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/6_final_${mode}_${corner}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_final_${mode}_${corner}_limits.rpt

# Sum the slack of each clock's endpoints
summary_line "$mode mode at $corner, extracted parasitics, propagated clocks, 5% derates"
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -path_group $name -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e9]
        if {[llength $paths] == 0} {
            continue
        }
        set worst [sta::time_sta_ui [[lindex $paths 0] slack]]
        set total 0.0
        set failing 0
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        summary_line [format "%-8s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d" \
            $name $check $worst $total $failing [llength $paths]]
    }
}

# Report the clock arrival at the registers, midway between early and late
# With equal early and late derates the midpoint is the arrival before derate.
# Registers that drive a generated clock are left out, as the tree's own cells.
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            lappend dividers [get_full_name $pin]
        }
    }
}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}
set all {}
set macro_pins {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        if {[get_full_name $pin] in $dividers} {
            continue
        }
        if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
            lappend macro_pins [list [get_full_name $clock] [get_full_name $pin] $arrival]
            continue
        }
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        continue
    }
    lappend all {*}$arrivals
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    summary_line [format "%-8s insertion %.1f ps mean, %.1f to %.1f, skew %.1f ps over %d registers" \
        [get_full_name $clock] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $least $most \
        [expr {$most - $least}] [llength $arrivals]]
}
summary_line [format "all clocks skew %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]

# Report the clock arrival at the pins of macros and partitions
# A partition's own registers lie behind its pin by the partition's insertion.
foreach entry $macro_pins {
    lassign $entry clock pin arrival
    summary_line [format "%-8s arrival %.1f ps at %s" $clock $arrival $pin]
}
close $summary
