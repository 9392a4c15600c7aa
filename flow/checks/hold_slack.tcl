# Hold slack of a checkpoint

source [file join [file dirname [info script]] .. common.tcl]
set checkpoint $::env(SLACK_CHECKPOINT)
set corners $::env(SLACK_CORNERS)
set slack_file $::env(SLACK_FILE)

# Time the checkpoint as a repair pass does
# The repair passes estimate wires from the placement, with the clock tree built. A routed
# checkpoint is read with its extracted parasitics instead. Release 1.2 keeps its layouts
# before repair and after the functional pass as DEF and netlist alone, so a checkpoint
# without a database is read from its DEF with the technology and cell views.
set ::clock_tree_built 1
if {[file exists $checkpoint.odb]} {
    set ::env(INPUT_DB) $checkpoint.odb
    open_checkpoint $corners
    set source $checkpoint.odb
} elseif {[file exists $checkpoint.def]} {
    load_technology
    read_def $checkpoint.def
    load_libraries $corners
    setup_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_thread_count $::env(THREADS)
    set source $checkpoint.def
} else {
    puts "hold-slack: neither $checkpoint.odb nor $checkpoint.def exists"
    exit 1
}
read_corner_views $corners
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]
if {$spef eq ""} {
    estimate_parasitics -placement
} elseif {[file exists $spef]} {
    read_spef $spef
} else {
    puts "hold-slack: $spef is missing"
    exit 1
}
puts "hold-slack: [file tail $source] at $corners with [file tail $::env(SDC_FILE)]"

# Collect the endpoints
# Register data pins, output ports and the input pins of macros and partitions. An SRAM is a
# register to the timer too, so its pins are written once.
set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend endpoints {*}[get_pins -quiet -of_objects [get_cells [string map {\\ {}} [$inst getName]]] \
            -filter "direction == input"]
    }
}

# Write the worst hold slack of each endpoint in ps
# An endpoint that no hold check reaches gets none.
set out [open $slack_file.new w]
puts $out "endpoint\thold_slack_ps"
set timed 0
set written {}
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    if {[dict exists $written $name]} {
        continue
    }
    dict set written $name 1
    set slack [get_property $endpoint slack_min]
    if {$slack eq "" || abs($slack) > 1e6} {
        set slack none
    } else {
        set slack [format %.3f $slack]
        incr timed
    }
    puts $out "$name\t$slack"
}
close $out
file rename -force $slack_file.new $slack_file
puts "hold-slack: [dict size $written] endpoints, $timed with a hold check, in $slack_file"
