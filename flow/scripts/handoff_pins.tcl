# Pin map by edge

source $::env(FLOW_DIR)/common.tcl
read_db $::env(BUILD_DIR)/6_final.odb
set block [ord::get_db_block]
set report_file $::env(HANDOFF_PINS)

# Name each edge of the outline
# Edges on the bounding box take the compass names, and the others belong to the notch.
set points [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point {ord::dbu_to_microns $value}
}]
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
set xs [lmap point $points {lindex $point 0}]
set ys [lmap point $points {lindex $point 1}]
set x_min [tcl::mathfunc::min {*}$xs]
set x_max [tcl::mathfunc::max {*}$xs]
set y_min [tcl::mathfunc::min {*}$ys]
set y_max [tcl::mathfunc::max {*}$ys]
set edges {}
set count [llength $points]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {($i + 1) % $count}]] x1 y1
    if {$x0 == $x1} {
        set name [expr {$x0 == $x_min ? "west" : $x0 == $x_max ? "east" : "notch, vertical (x = $x0)"}]
    } else {
        set name [expr {$y0 == $y_min ? "south" : $y0 == $y_max ? "north" : "notch, horizontal (y = $y0)"}]
    }
    lappend edges [list $name $x0 $y0 $x1 $y1]
}

# Return the edge nearest a point and the point's place along it
proc nearest_edge {x y} {
    set best {}
    foreach edge $::edges {
        lassign $edge name x0 y0 x1 y1
        if {$x0 == $x1} {
            set along [expr {min(max($y, min($y0, $y1)), max($y0, $y1))}]
            set distance [expr {hypot($x - $x0, $y - $along)}]
            set place $y
        } else {
            set along [expr {min(max($x, min($x0, $x1)), max($x0, $x1))}]
            set distance [expr {hypot($x - $along, $y - $y0)}]
            set place $x
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $name $place]
        }
    }
    return [lrange $best 1 2]
}

# Group the ports by name and edge
set groups {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$term getBBox]
    set x [ord::dbu_to_microns [$box xCenter]]
    set y [ord::dbu_to_microns [$box yCenter]]
    lassign [nearest_edge $x $y] edge place
    set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
    regsub {\[\d+\]$} [$term getName] {} group
    dict lappend groups [list $group $edge $layer [string tolower [$term getIoType]]] $place
}

# Write the outline and one line for each group
set file [open $report_file w]
puts $file "outline of $::env(TOP): [llength $points] vertices, [join [lmap point $points {format (%.3f,%.3f) {*}$point}] { }]"
puts $file [format "%-24s %-6s %5s  %-32s %-5s %s" port dir count edge layer "from (um)  to (um)"]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
    lassign $key group edge layer direction
    set places [dict get $groups $key]
    puts $file [format "%-24s %-6s %5d  %-32s %-5s %9.3f %9.3f" $group $direction [llength $places] $edge $layer \
        [tcl::mathfunc::min {*}$places] [tcl::mathfunc::max {*}$places]]
}
close $file
puts "handoff: pin map of [llength [$block getBTerms]] ports written to $report_file"
