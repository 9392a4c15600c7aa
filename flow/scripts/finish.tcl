# Fill and final checks

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_checkpoint SS
set report_dir $::env(REPORT_DIR)
set name $::env(OUTPUT)

# Return whether a point lies inside the die polygon, by a ray to the east
proc inside_die {x y} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set inside 0
    set count [llength $points]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

# Fill every gap in the rows
# Plain fillers only, because decap cells added after routing can break spacing to the wires.
# Each threshold voltage has its own fillers, so the implant stays continuous along a row.
set fill_cells {}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_layout

# Take off the obstructions over the notch of a polygon outline
# The floorplan puts them on every layer outside the die, and the router's check then counts
# each pin on a notch edge as touching metal. The DEF carries no such obstruction, and the die
# polygon alone bounds the layout.
set notch_obstructions 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    set points [list [list [$box xCenter] [$box yCenter]] \
        [list [expr {[$box xMin] + 1}] [expr {[$box yMin] + 1}]] [list [expr {[$box xMax] - 1}] [expr {[$box yMin] + 1}]] \
        [list [expr {[$box xMin] + 1}] [expr {[$box yMax] - 1}]] [list [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]]]
    if {1 ni [lmap point $points {inside_die {*}$point}]} {
        odb::dbObstruction_destroy $obstruction
        incr notch_obstructions
    }
}
puts "finish: $notch_obstructions obstructions outside the die taken off"

# Check the routing with the router's own rules
drt::check_drc -output_file $report_dir/6_final_drc.rpt
set report [open $report_dir/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $report_dir/6_final_antennas.rpt]
puts "finish: $violations routing violations, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
    error "finish: the routed layout breaks the rules"
}

# Time the extracted layout at this corner
# Every stage before this one estimates wires, so this is the first look at real parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $name.spef
read_spef $name.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Write the final layout and netlist
# Fill cells carry no function, so the netlist leaves them out.
write_db $name.odb
write_def $name.def
write_verilog -remove_cells $fill_cells $name.v
puts "checkpoint: $name.odb"
