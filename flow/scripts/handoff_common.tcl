# Procedures of the views and hand-off sessions

# Read constraints without port drivers
# The model writer counts a port's driver into every arc, 25 ps on the clock port, and a
# level without constraints of its own for the views drives its ports in the functional file.
# The driver commands are dropped while the file is read.
proc read_constraints_without_drivers {file} {
    rename ::set_driving_cell ::views_set_driving_cell
    proc ::set_driving_cell {args} {}
    set failed [catch {read_constraints $file} message]
    rename ::set_driving_cell {}
    rename ::views_set_driving_cell ::set_driving_cell
    if {$failed} {
        error $message
    }
}

# Return one line for each clock and check: worst slack, total negative slack and endpoints
proc timing_summary {} {
    set lines {}
    foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
        foreach delay {max min} check {setup hold} {
            set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 1e9]
            if {[llength $paths] == 0} {
                continue
            }
            set total 0.0
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend lines [format "%s %s %.2f %.2f %d" $clock $check \
                [sta::time_sta_ui [[lindex $paths 0] slack]] $total [llength $paths]]
        }
    }
    return $lines
}
