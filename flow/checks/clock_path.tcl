# Clock path of one pin, pin by pin, on the tree stage's estimate or on the routed layout

# CLOCK_PATH_PIN names a clock pin in the flat names of the layout (u_trainer.u_gate.u_cell/CLK).
# CLOCK_PATH_KIND is estimate, on the tree stage's checkpoint and its wire estimate, or routed,
# on the final layout and its extracted parasitics. The path is walked back from the pin
# through each cell's clock input, as the clock estimate report takes it, and each pin's
# arrival is printed midway between early and late, with its net, cell and place.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/clock_insertion.tcl
set ::clock_tree_built 1
set corner $::env(CLOCK_PATH_CORNER)
set kind $::env(CLOCK_PATH_KIND)
open_checkpoint $corner
read_corner_views $corner
if {$kind eq "estimate"} {
    foreach file $::env(TIMER_ESTIMATES) {
        source $file
    }
    estimate_parasitics -placement
} elseif {$kind eq "routed"} {
    foreach file $::env(TIMER_SETTINGS) {
        source $file
    }
    read_spef $::env(CLOCK_PATH_SPEF)
} else {
    error "clock-path: CLOCK_PATH_KIND is $kind, not estimate or routed"
}
set pin [get_pins -quiet $::env(CLOCK_PATH_PIN)]
if {$pin eq ""} {
    error "clock-path: no pin $::env(CLOCK_PATH_PIN) in $::env(INPUT_DB)"
}
if {![has_arrival $pin]} {
    error "clock-path: $::env(CLOCK_PATH_PIN) has no clock arrival"
}

# Walk back to the clock's port
set rows {}
set limit 100
while {[incr limit -1] > 0} {
    set net [get_nets -of_objects $pin]
    lappend rows [list [get_full_name $pin] [clock_pin_arrival $pin] [get_full_name $net] "" ""]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
        set port [get_ports -quiet -of_objects $net]
        if {$port eq ""} {
            error "clock-path: [get_full_name $net] has neither a driving pin nor a port"
        }
        lappend rows [list [get_full_name $port] 0.0 port "" ""]
        break
    }
    set cell [get_cells -of_objects $driver]
    set inst [odb::dbBlock_findInst [ord::get_db_block] [get_full_name $cell]]
    set place [lmap value [lrange [$inst getLocation] 0 1] {format %.1f [expr {$value / 1000.0}]}]
    lappend rows [list [get_full_name $driver] [clock_pin_arrival $driver] "" [get_property $cell ref_name] \
        [join $place ,]]
    set pin [clock_input $cell]
    if {$pin eq ""} {
        error "clock-path: [get_full_name $cell] has no clock input with an arrival"
    }
}
if {$limit <= 0} {
    error "clock-path: no port within 100 cells of $::env(CLOCK_PATH_PIN)"
}
set file [open $::env(CLOCK_PATH_OUT) w]
puts $file "# clock path of $::env(CLOCK_PATH_PIN), $kind, [file tail $::env(SDC_FILE)] at $corner"
puts $file "# pin\tarrival_ps\tnet\tcell\tplace_um"
foreach row [lreverse $rows] {
    lassign $row name arrival net master place
    puts $file [join [list $name [format %.1f $arrival] $net $master $place] \t]
}
close $file
puts "clock-path: [llength $rows] pins written to $::env(CLOCK_PATH_OUT)"
