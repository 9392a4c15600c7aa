# Clock gates of one level

# A report, not a check: it fails only when its inputs are missing or a gated clock meets a
# cell other than a tree buffer or a register.

source [file join [file dirname [info script]] .. common.tcl]
set level $::env(GATE_LEVEL)
set final build/$level/6_final
foreach file [list $final.odb $final.spef] {
    if {![file exists $file]} {
        puts "clock-gates: $file is missing"
        exit 1
    }
}

# Time the routed level at SS in func
set ::env(SDC_FILE) constraints/$level.func.sdc
set ::env(INPUT_DB) $final.odb
set ::clock_tree_built 1
open_checkpoint SS
read_spef $final.spef

# Return the registers and tree buffers below a gate's output
proc subtree {pin} {
    set sinks {}
    set buffers {}
    set nets [list [get_nets -of_objects $pin]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
            } elseif {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                lappend buffers $cell
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } else {
                error "clock-gates: [get_full_name $load] lies on the gated clock and is neither a buffer nor a register"
            }
        }
    }
    return [list $sinks $buffers]
}

# Return an instance's location in um
proc location {cell} {
    set inst [odb::dbBlock_findInst [ord::get_db_block] [get_full_name $cell]]
    return [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / 1000.0}}]
}

proc arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Report each gate against the registers it drives
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
    puts "clock-gates: no clock gate in $level"
    exit 1
}
puts [format "clock-gates: %-28s %6s %6s %16s %16s %8s %9s %9s %9s" gate sinks bufs "gate at um" \
    "sinks' centre" "apart" "gate CLK" "sinks" "spread"]
foreach gate [lsort [lmap cell $gates {get_full_name $cell}]] {
    set cell [get_cells $gate]
    lassign [subtree [get_pins $gate/GCLK]] sinks buffers
    set points [lmap sink $sinks {location [get_cells -of_objects $sink]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    lassign [location $cell] gate_x gate_y
    set arrivals [lmap sink $sinks {arrival $sink}]
    puts [format "clock-gates: %-28s %6d %6d %7.1f, %7.1f %7.1f, %7.1f %8.1f %9.1f %9.1f %9.1f" $gate \
        [llength $sinks] [llength $buffers] $gate_x $gate_y $x $y [expr {hypot($gate_x - $x, $gate_y - $y)}] \
        [arrival [get_pins $gate/CLK]] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}
puts "clock-gates: [llength $gates] gates in $level, arrivals in ps at SS before derate"
