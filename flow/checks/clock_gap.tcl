# Clock network dump of one checkpoint

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scripts clock_insertion.tcl]
set out_dir $::env(GAP_DIR)
set tag $::env(GAP_TAG)
set parasitics $::env(GAP_PARASITICS)
set ::clock_tree_built 1
puts "clock-gap: $tag from $::env(INPUT_DB), $parasitics parasitics, [file tail $::env(SDC_FILE)]"

# Open the checkpoint at SS
open_checkpoint SS
read_corner_views SS

# Set the parasitics
# estimate is the tree stage's own estimate, rules the estimate on the extraction rules, and
# extract the layout's extraction by the rules. A file name reads that file.
switch -glob -- $parasitics {
    estimate {
        estimate_parasitics -placement
    }
    rules {
        source $::env(TIMER_ESTIMATES)
        estimate_parasitics -placement
    }
    extract {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_dir/$tag.spef
        read_spef $out_dir/$tag.spef
    }
    default {
        read_spef $parasitics
    }
}

# Write the sink groups and their members
write_clock_insertion $out_dir/${tag}_groups.tsv "$tag, $parasitics parasitics"
set members [open $out_dir/${tag}_members.tsv w]
set sinks {}
foreach group [clock_sink_groups] {
    lassign $group clock kind name pins
    puts $members "$clock\t$kind\t$name\t[join [lmap pin $pins {get_full_name $pin}] { }]"
    foreach pin $pins {
        dict set sinks [get_full_name $pin] $pin
    }
}
close $members

# Return the input that the walk follows through a cell
# Each view must follow the same pins, or a view whose latest input differs at a cell with two
# clock inputs (the root mux, fed by two leaves of the port's tree) sums other stages. Of the
# inputs that the flow's own choice would weigh, the first by name is taken.
proc walk_input {cell} {
    set chosen [clock_input $cell]
    if {$chosen eq "" || [get_property $cell is_sequential]} {
        return $chosen
    }
    set carries [expr {[get_property $chosen clocks] ne ""}]
    set candidates {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[has_arrival $pin] && ([get_property $pin clocks] ne "") == $carries} {
            lappend candidates [list [get_property $pin lib_pin_name] $pin]
        }
    }
    return [lindex [lsort -index 0 $candidates] 0 1]
}

# Walk every sink up to its clock port, one stage per net
# Each stage runs from the driving cell's clock input to the load and is written once, with
# its net, driver, slew and delay.
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set stages [open $out_dir/${tag}_stages.tsv w]
set nets [open $out_dir/${tag}_nets.tsv w]
set seen {}
set net_seen {}
dict for {name pin} $sinks {
    set load $pin
    while {![dict exists $seen [get_full_name $load]]} {
        set net [get_nets -of_objects $load]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        set parent ""
        set driver_name [get_full_name $net]
        set driver_ref port
        if {$driver ne ""} {
            set cell [get_cells -of_objects $driver]
            set driver_name [get_full_name $cell]
            set driver_ref [get_property $cell ref_name]
            set parent [walk_input $cell]
        }
        set start [expr {$parent eq "" ? 0.0 : [clock_pin_arrival $parent]}]
        set arrival [clock_pin_arrival $load]
        puts $stages [format "%s\t%s\t%s\t%s\t%s\t%.2f\t%.2f" [get_full_name $load] \
            [expr {$parent eq "" ? "-" : [get_full_name $parent]}] [get_full_name $net] $driver_name $driver_ref \
            [expr {$arrival - $start}] [get_property $load slew_max_rise]]
        dict set seen [get_full_name $load] 1
        set net_name [get_full_name $net]
        if {![dict exists $net_seen $net_name]} {
            dict set net_seen $net_name 1
            set points {}
            set db_net [$block findNet $net_name]
            if {$db_net ne "NULL"} {
                foreach iterm [$db_net getITerms] {
                    lassign [$iterm getAvgXY] ok x y
                    if {$ok} {
                        lappend points "$x,$y"
                    }
                }
                foreach bterm [$db_net getBTerms] {
                    lassign [$bterm getFirstPinLocation] ok x y
                    if {$ok} {
                        lappend points "$x,$y"
                    }
                }
            }
            puts $nets [format "%s\t%.4f\t%.4f\t%d\t%s" $net_name [expr {[$net wire_capacitance $corner max] * 1e15}] \
                [expr {[$net pin_capacitance $corner max] * 1e15}] \
                [llength [get_pins -of_objects $net -filter "direction == input"]] [join $points { }]]
        }
        if {$parent eq ""} {
            break
        }
        set load $parent
    }
}
close $stages
close $nets
puts "clock-gap: [dict size $seen] stages over [dict size $net_seen] nets from [dict size $sinks] sinks"

# List the cells on the clock network
set cells [open $out_dir/${tag}_cells.tsv w]
foreach line [split [string trim [read [set file [open $out_dir/${tag}_stages.tsv]]]] \n] {
    lassign [split $line \t] load parent net driver ref
    if {$ref ne "port"} {
        set inst [$block findInst $driver]
        lassign [$inst getLocation] x y
        dict set cell_list $driver [format "%s\t%s\t%.3f\t%.3f" $driver $ref [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
}
close $file
dict for {name line} $cell_list {
    puts $cells $line
}
close $cells
puts "clock-gap: [dict size $cell_list] cells on the clock network"
