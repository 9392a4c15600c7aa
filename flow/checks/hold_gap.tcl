# Hold gap view

source $::env(FLOW_DIR)/common.tcl

# Read the view's settings
# GAP_VIEW gives, as key=value words, each setting in which the view differs from the flow's
# repair session. The check's README lists them.
set level $::env(GAP_LEVEL)
set mode $::env(GAP_MODE)
set build $::env(GAP_BUILD)
set signoff_dir $::env(GAP_SIGNOFF)/$level
set view [dict create corners FF parasitics estimate spef_once 0 macro_views flow seq_liberty platform \
    gate_case 1 flow_derate 1 estimate_rules 0 timer_inputs 0 layout flow session flow]
foreach word $::env(GAP_VIEW) {
    lassign [split $word =] key value
    if {![dict exists $view $key]} {
        error "hold-gap: unknown setting $key in GAP_VIEW"
    }
    dict set view $key [string map {, { }} $value]
}
set corners [dict get $view corners]
puts "hold-gap: $level $mode, [join [lmap {key value} $view {list $key=$value}] { }]"

# Check every input before the session starts
set final $build/$level/6_final
set layout $final.odb
if {[dict get $view layout] eq "signoff"} {
    set layout $signoff_dir/layout/final.odb
}
set sdc_file [file normalize constraints/$level.$mode.sdc]
set needed [list $layout $sdc_file]
foreach {key file} {timer_inputs TIMER_INPUTS estimate_rules TIMER_ESTIMATES} {
    if {[dict get $view $key]} {
        lappend needed $::env($file)
    }
}
if {[dict get $view parasitics] eq "flow"} {
    lappend needed $final.spef
}
if {[dict get $view parasitics] eq "signoff"} {
    foreach corner $corners {
        lappend needed $signoff_dir/parasitics/$corner.spef
    }
}
set partition_views {}
if {$level eq "ndc_top"} {
    foreach corner [lsort -unique [concat SS $corners]] {
        dict set partition_views $corner $build/ndc_band/views/ndc_band_$corner.lib
        lappend needed [dict get $partition_views $corner]
    }
}
foreach file $needed {
    if {![file exists $file]} {
        error "hold-gap: $file is missing"
    }
}

# Return the Liberty files of one corner, sign-off's copies where the setting asks
proc corner_liberty {corner} {
    global signoff_dir view
    set files {}
    foreach file [liberty_files $corner {LVT RVT SLVT}] {
        set copy $signoff_dir/liberty[file normalize $file]
        if {[dict get $view seq_liberty] eq "signoff" && [string match *_SEQ_* $file]} {
            if {![file exists $copy]} {
                error "hold-gap: sign-off's copy $copy is missing"
            }
            set file $copy
        }
        lappend files $file
    }
    return $files
}

# Return the SRAM views of the level
proc sram_views {} {
    global level platform_dir
    if {$level ne "ndc_top"} {
        return {}
    }
    return [list $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib]
}

# Load the libraries
# The flow reads the layout first, every corner's cells with the slow partition view, and then
# each corner's own view over it. Sign-off reads one corner's own view only, ahead of the layout.
set several [expr {[llength $corners] > 1}]
if {$several} {
    define_corners {*}$corners
}
if {[dict get $view session] eq "flow"} {
    read_db $layout
}
foreach corner $corners {
    set option [expr {$several ? [list -corner $corner] : {}}]
    foreach file [corner_liberty $corner] {
        read_liberty {*}$option $file
    }
    set macros [sram_views]
    if {[dict size $partition_views] > 0} {
        if {[dict get $view macro_views] eq "flow"} {
            set macros [concat [list [dict get $partition_views SS]] $macros]
        } else {
            set macros [concat [list [dict get $partition_views $corner]] $macros]
        }
    }
    foreach file $macros {
        read_liberty {*}$option $file
    }
}
if {[dict get $view macro_views] eq "flow" && [dict size $partition_views] > 0} {
    foreach corner $corners {
        if {$corner ne "SS"} {
            read_liberty {*}[expr {$several ? [list -corner $corner] : {}}] [dict get $partition_views $corner]
        }
    }
}
if {[dict get $view session] ne "flow"} {
    read_db $layout
}
set_thread_count $::env(THREADS)
if {[dict get $view timer_inputs]} {
    source $::env(TIMER_INPUTS)
}

# Read one SPEF file
# Sign-off's extraction writes | as its divider, since flat names hold /. Sign-off's timer needs
# the divider set to match, and the router reads it from the file.
proc read_spef_file {args} {
    set file [lindex $args end]
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    set swap [expr {$divider ne "/" && [info commands sta::set_path_divider] ne ""}]
    if {$swap} {
        sta::set_path_divider $divider
    }
    read_spef {*}$args
    if {$swap} {
        sta::set_path_divider /
    }
}

# Read the parasitics
proc read_parasitics {} {
    global view corners several final signoff_dir
    switch [dict get $view parasitics] {
        estimate {
            estimate_parasitics -placement
        }
        global {
            set_routing_layers -signal $::signal_layers -clock $::clock_layers
            global_route
            estimate_parasitics -global_routing
        }
        flow {
            if {!$several || [dict get $view spef_once]} {
                read_spef_file $final.spef
            } else {
                foreach corner $corners {
                    read_spef_file -corner $corner $final.spef
                }
            }
        }
        signoff {
            if {!$several || [dict get $view spef_once]} {
                read_spef_file $signoff_dir/parasitics/[lindex $corners end].spef
            } else {
                foreach corner $corners {
                    read_spef_file -corner $corner $signoff_dir/parasitics/$corner.spef
                }
            }
        }
        default {
            error "hold-gap: unknown parasitics [dict get $view parasitics]"
        }
    }
}

# Read the constraints as the flow or as sign-off does
set ::clock_tree_built 1
if {[dict get $view session] eq "flow"} {
    read_constraints $sdc_file
    if {[dict get $view gate_case]} {
        time_through_clock_gates
    }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[dict get $view estimate_rules]} {
        source $::env(TIMER_ESTIMATES)
    }
    if {[dict get $view flow_derate]} {
        set_timing_derate -late 1.05
        set_timing_derate -early 0.95
    }
    read_parasitics
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[dict get $view estimate_rules]} {
        source $::env(TIMER_ESTIMATES)
    }
    if {[dict get $view parasitics] ni {estimate global}} {
        read_parasitics
    }
    source $sdc_file
    if {[dict get $view gate_case]} {
        time_through_clock_gates
    }
    if {[dict get $view flow_derate]} {
        set_timing_derate -late 1.05
        set_timing_derate -early 0.95
    }
    set_propagated_clock [all_clocks]
    read_parasitics
}

# Count the drivers left without parasitics
if {[dict get $view parasitics] ni {estimate global}} {
    report_parasitic_annotation
}

# Write the hold slack of every endpoint at the fast corner
set scene [expr {$several ? [list -scenes FF] : {}}]
set ends [find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 {*}$scene]
if {[llength $ends] == 0} {
    error "hold-gap: no hold path found"
}
# Return a path end's arrival or required time in ps
# Sign-off's timer has no such properties on a path end, only its own methods in seconds.
proc end_time {end kind} {
    if {![catch {get_property $end $kind} time]} {
        return $time
    }
    return [expr {[$end data_${kind}_time] * 1e12}]
}
set out [open $::env(GAP_OUT).part w]
puts $out "# $level $mode [join [lmap {key value} $view {list $key=[string map {{ } ,} $value]}] { }]"
set worst 1e9
foreach end $ends {
    set slack [get_property $end slack]
    set worst [expr {min($worst, $slack)}]
    puts $out [format "%s\t%.3f\t%s\t%s\t%s\t%.3f\t%.3f" [get_full_name [get_property $end endpoint]] $slack \
        [get_full_name [get_property $end startpoint]] [get_property [get_property $end startpoint_clock] full_name] \
        [get_property [get_property $end endpoint_clock] full_name] [end_time $end arrival] [end_time $end required]]
}
close $out
file rename -force $::env(GAP_OUT).part $::env(GAP_OUT)
puts [format "hold-gap: %d endpoints, worst hold %.1f ps, written to %s" [llength $ends] $worst $::env(GAP_OUT)]

# Report the paths to the endpoints asked for
if {[info exists ::env(GAP_REPORT)]} {
    set delay [expr {[info exists ::env(GAP_REPORT_DELAY)] ? $::env(GAP_REPORT_DELAY) : "min"}]
    foreach pin $::env(GAP_REPORT) {
        report_checks -path_delay $delay -to $pin -format full_clock_expanded -digits 2 {*}$scene
    }
}
