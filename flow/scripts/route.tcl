# Global and detailed routing

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_checkpoint {SS FF}
read_corner_views {SS FF}
foreach file $::env(TIMER_SETTINGS) {
    source $file
}
set report_dir $::env(REPORT_DIR)
level_hook route
load_wired_ports

# Route globally
# The route fails on overflow, so a congested placement stops here before detailed routing.
global_route -congestion_report_file $report_dir/5_3_congestion.rpt -verbose

# Repair antennas on the global routes
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -ratio_margin 10
    check_placement
}
puts "route: $antennas antenna violations on the global routes"

# Time the global routes
estimate_parasitics -global_routing
puts "route: timing on global routes, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Repair setup and hold on the global routes, both corners loaded
# New and moved cells are legalized and their nets routed again before detailed routing. Hold
# repair keeps nothing in hand beyond the margin. Without that, the repair padded 1,440 top
# endpoints that met the margin with 2,242 buffers, for coupling that sign-off does not time.
global_route -start_incremental
repair_design
unset_dont_use $slvt_cells
repair_timing -setup -skip_buffer_removal
set_dont_use $slvt_cells
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)

# Give SLVT cells back to LVT where their paths have slack
# SLVT_CAP is the largest share of SLVT cells that a level keeps. Held cells, such as the
# dividers and the clock network, stay. The cells with the most slack at their outputs go back
# first, in batches whose worst slack must stay at or above what it
# was; an LVT twin has the same footprint, so nothing moves. Closing release 1.3's netlist at
# 1,250 MHz left the partition at 30.7% against the specification's 28% (run R46).
proc slvt_cells_and_count {} {
    set slvt {}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {[string match *_ASAP7_75t_SL $master] && ![$inst isDoNotTouch]} {
            lappend slvt $inst
        }
    }
    return [list $slvt $total]
}

if {[info exists ::env(SLVT_CAP)] && $::env(SLVT_CAP) ne ""} {
    lassign [slvt_cells_and_count] slvt total
    set excess [expr {[llength $slvt] - int($::env(SLVT_CAP) * $total)}]
    set ranked {}
    foreach inst $slvt {
        set slack 1e9
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && $value < $slack} {
                set slack $value
            }
        }
        lappend ranked [list $slack $inst]
    }
    set floor [expr {min(0.0, [worst_slack -max])}]
    set given 0
    set batch {}
    foreach item [lsort -real -decreasing -index 0 $ranked] {
        if {$given >= $excess} {
            break
        }
        lassign $item slack inst
        set twin [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} {
            continue
        }
        lappend batch [list $inst [[$inst getMaster] getName]]
        $inst swapMaster $twin
        if {[llength $batch] == 50 || $given + [llength $batch] >= $excess} {
            if {[worst_slack -max] < $floor} {
                foreach undo $batch {
                    lassign $undo undo_inst undo_master
                    $undo_inst swapMaster [[ord::get_db] findMaster $undo_master]
                }
                break
            }
            incr given [llength $batch]
            set batch {}
        }
    }
    set share 0
    foreach inst [[ord::get_db_block] getInsts] {
        incr share [string match *_ASAP7_75t_SL [[$inst getMaster] getName]]
    }
    puts [format "route: %d SLVT cells back to LVT, SLVT share %.1f%%" $given [expr {100.0 * $share / $total}]]
}
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "route: timing on global routes, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/5_3_route_drc.rpt -verbose 1

# Check antennas on the routed nets
set antennas [check_antennas -report_file $report_dir/5_3_antennas.rpt]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas > 0} {
    error "route: antenna violations remain"
}

save_checkpoint
