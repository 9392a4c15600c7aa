# Placed timing report

source $::env(FLOW_DIR)/common.tcl
set ::env(INPUT_DB) $::env(BUILD_DIR)/4_place.odb
open_checkpoint SS
estimate_parasitics -placement
set report_dir $::env(REPORT_DIR)
set summary [open $report_dir/4_place_summary.rpt w]

# Print a line to the log and the summary
proc summary_line {text} {
    puts "report: $text"
    puts $::summary $text
}

# Report paths at SS with the constraints' derates
summary_line "setup at SS with 5% derates, ideal clocks, placement parasitics"
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/4_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_place_limits.rpt

# Report the worst path of each kind
foreach {kind from to} [list input [all_inputs] [all_registers] internal [all_registers] [all_registers] \
        output [all_registers] [all_outputs]] {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack -group_path_count 1] 0]
    if {$path ne ""} {
        summary_line [format "worst %-8s path %8.1f ps to %s" $kind [sta::time_sta_ui [$path slack]] \
            [get_full_name [$path pin]]]
    }
}

# Sum the slack of each clock's endpoints, ports included
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 \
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
    summary_line [format "%-8s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d of %d timed" \
        $name $worst $total $failing [llength $paths]]
}

# Report utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set tap_area 0.0
array set vt_count {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        incr vt_count($vt)
    }
}
summary_line [format "core %.1f um2, cells %.1f um2 (%d), taps %.1f um2, utilization %.1f%% (%.1f%% with taps)" \
    $core_area $cell_area $cells $tap_area [expr {100 * $cell_area / $core_area}] \
    [expr {100 * ($cell_area + $tap_area) / $core_area}]]

# Report the threshold voltage mix
summary_line [format "Vt mix: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%, limit 28%%)" \
    $vt_count(L) [expr {100.0 * $vt_count(L) / $cells}] $vt_count(R) [expr {100.0 * $vt_count(R) / $cells}] \
    $vt_count(SL) [expr {100.0 * $vt_count(SL) / $cells}]]

# Report the level's own utilization measure
level_hook utilization

# Route globally for congestion
# The routes are not saved, and the stage writes no checkpoint.
global_route -verbose -allow_congestion -congestion_report_file $report_dir/4_place_congestion.rpt
close $summary
