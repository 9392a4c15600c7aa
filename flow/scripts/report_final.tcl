# Routed timing report

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/clock_insertion.tcl
set corner $::env(REPORT_CORNER)
set mode [lindex [split [file tail $::env(SDC_FILE)] .] 1]
set final $::env(BUILD_DIR)/6_final
set ::env(INPUT_DB) $final.odb
set ::clock_tree_built 1
open_checkpoint $corner
foreach file $::env(TIMER_SETTINGS) {
    source $file
}
load_wired_ports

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
# Set the routed clocks beside the tree stage's estimate
# Each sink group's mean, earliest and latest arrival must lie within 10 ps of the tree stage's
# figure at SS and at FF, in both modes. The verdicts are the target check's.
if {$corner in {SS FF}} {
    set tree_file $report_dir/5_1_cts_clocks_${mode}_$corner.tsv
    if {![file exists $tree_file]} {
        error "report: $tree_file is missing"
    }
    set routed_file $report_dir/6_final_clocks_${mode}_$corner.tsv
    write_clock_insertion $routed_file "routed and extracted, $mode mode, $corner"
    set tables {}
    foreach {table file_name} [list tree $tree_file routed $routed_file] {
        set file [open $file_name]
        foreach line [split [string trim [read $file]] \n] {
            if {![string match #* $line]} {
                lassign [split $line \t] clock kind name count mean least most
                dict set tables $table "$clock $kind $name" [list $mean $least $most]
            }
        }
        close $file
    }
    set keys [lsort -unique [concat [dict keys [dict get $tables tree]] [dict keys [dict get $tables routed]]]]
    foreach key $keys {
        lassign $key clock kind name
        set figures {}
        foreach table {tree routed} {
            if {[dict exists $tables $table $key]} {
                lappend figures [format "%.1f %.1f %.1f" {*}[dict get $tables $table $key]]
            } else {
                lappend figures none
            }
        }
        set gap ""
        if {"none" ni $figures} {
            set gap [format " gap %+.1f %+.1f %+.1f" {*}[lmap routed [dict get $tables routed $key] \
                tree [dict get $tables tree $key] {expr {$routed - $tree}}]]
        }
        summary_line [format "clock estimate %-8s %-9s %s tree %s routed %s%s" $clock $kind $name {*}$figures $gap]
    }
}

# Compare the cells on clock nets with the tree stage's
# A cell added, removed, given another master or moved by more than 1 um counts.
if {$corner eq "SS"} {
    set tree_file $report_dir/5_1_cts_clock_cells_$mode.txt
    if {![file exists $tree_file]} {
        error "report: $tree_file is missing"
    }
    set tree_cells {}
    set file [open $tree_file]
    foreach line [split [string trim [read $file]] \n] {
        dict set tree_cells [lindex $line 0] [lrange $line 1 3]
    }
    close $file
    set changes {}
    set final_cells [lindex [clock_network] 0]
    dict for {cell master} $final_cells {
        set inst [odb::dbBlock_findInst [ord::get_db_block] $cell]
        lassign [$inst getLocation] x y
        if {![dict exists $tree_cells $cell]} {
            lappend changes "$cell added ($master)"
            continue
        }
        lassign [dict get $tree_cells $cell] tree_master tree_x tree_y
        if {$master ne $tree_master} {
            lappend changes "$cell resized ($tree_master to $master)"
        } elseif {abs($x - $tree_x) + abs($y - $tree_y) > 1000} {
            lappend changes [format "%s moved by %.2f um" $cell [expr {(abs($x - $tree_x) + abs($y - $tree_y)) / 1000.0}]]
        }
    }
    dict for {cell figures} $tree_cells {
        if {![dict exists $final_cells $cell]} {
            lappend changes "$cell removed ([lindex $figures 0])"
        }
    }
    summary_line "clock cells changed after the tree stage [llength $changes][expr {[llength $changes] ? ": [join $changes {, }]" : ""}]"

    # List the trunk nets for the layer check
    # A trunk net reaches no register, latch or macro clock pin, so the router keeps it on the
    # clock layers.
    set file [open $report_dir/6_final_clock_nets_$mode.txt w]
    puts $file "# lowest clock layer [lindex [split $clock_layers -] 0]"
    dict for {cell master} $final_cells {
        foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
            set kind trunk
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set load_cell [get_cells -of_objects $load]
                if {[get_property $load is_register_clock] && ![string match ICG* [get_property $load_cell ref_name]]} {
                    set kind leaf
                } elseif {[[[odb::dbBlock_findInst [ord::get_db_block] [get_full_name $load_cell]] getMaster] isBlock]} {
                    set kind leaf
                }
            }
            puts $file "[get_full_name [get_nets -of_objects $pin]] $kind"
        }
    }
    close $file
}
close $summary
