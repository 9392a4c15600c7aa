# Clock insertion by sink group

# Return the cells that drive generated clocks
proc clock_divider_cells {} {
    set found {}
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
                dict set found [get_full_name [get_cells -of_objects $pin]] 1
            }
        }
    }
    return $found
}

# Return the register clock pins behind a clock gate, through buffers and inverters
proc clock_gate_sinks {gate} {
    set sinks {}
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                lappend sinks [get_full_name $load]
            } else {
                set cell [get_cells -of_objects $load]
                set lib_cell [get_lib_cells -of_objects $cell]
                if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                    lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                }
            }
        }
    }
    return $sinks
}

# Return the arrival at a pin, midway between early and late
# With equal early and late derates the midpoint is the arrival before derate.
proc clock_pin_arrival {pin} {
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

# Return whether a pin has an arrival at all
# A pin held by case analysis or reached by no clock has none, and its figures are infinite.
proc has_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {[string is double -strict $late] && [string is double -strict $early]
        && abs($late) < 1e9 && abs($early) < 1e9}]
}

# Return the input of a cell that the clock passes on its way to the output
# A register passes it from its clock pin. A cell whose output starts a generated clock passes
# it from its divided input, the latest one without a clock of its own. Of the other inputs that
# carry a clock, the latest one is taken.
proc clock_input {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[get_property $cell is_sequential]} {
        foreach pin $inputs {
            if {[get_property $pin is_register_clock]} {
                return $pin
            }
        }
    }
    set generated 0
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach clock [get_property $pin clocks] {
            if {[get_property $clock is_generated]
                    && [get_full_name $pin] in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                set generated 1
            }
        }
    }
    set best ""
    foreach pin $inputs {
        set carries [expr {[get_property $pin clocks] ne ""}]
        if {$carries == $generated || ![has_arrival $pin]} {
            continue
        }
        if {$best eq "" || [clock_pin_arrival $pin] > [clock_pin_arrival $best]} {
            set best $pin
        }
    }

    # Take the latest input of a cell on the divided side, such as a divider's inverter
    if {$best eq ""} {
        foreach pin $inputs {
            if {[has_arrival $pin] && ($best eq "" || [clock_pin_arrival $pin] > [clock_pin_arrival $best])} {
                set best $pin
            }
        }
    }
    return $best
}

# Return the cells of the clock network and the dividers on it
# Every register and macro clock pin is walked up to its port, through every input that
# carries a clock and through the divided input of a cell that starts a generated clock. A
# cell with an input that carries no clock, such as a clock mux, has the registers behind that
# input as dividers.
proc clock_network {} {
    set cells {}
    set dividers [clock_divider_cells]
    set seen {}
    set loads [all_registers -clock_pins]
    while {[llength $loads] > 0} {
        set load [lindex $loads end]
        set loads [lrange $loads 0 end-1]
        if {[dict exists $seen [get_full_name $load]]} {
            continue
        }
        dict set seen [get_full_name $load] 1
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {$driver eq ""} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        dict set cells [get_full_name $cell] [get_property $cell ref_name]
        set parent [clock_input $cell]
        if {$parent eq ""} {
            continue
        }
        lappend loads $parent
        if {[get_property $cell is_sequential] || [string match ICG* [get_property $cell ref_name]]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_full_name $pin] eq [get_full_name $parent]} {
                continue
            }
            if {[get_property $pin clocks] ne ""} {
                lappend loads $pin
                continue
            }
            foreach start [get_fanin -to $pin -flat -startpoints_only] {
                set start_cell [get_cells -quiet -of_objects $start]
                if {$start_cell ne "" && [get_property $start_cell is_sequential]} {
                    dict set dividers [get_full_name $start_cell] 1
                }
            }
        }
    }
    return [list $cells $dividers]
}

# Return the sink groups of every clock as a list of {clock kind name pins}
# Kinds: registers (every edge-triggered register of the clock outside macros, dividers left
# out), gate (the registers behind one clock gate), gate_pin (a clock gate's own clock pin),
# divider (a divider register's clock pin), partition (a hardened partition's clock pin) and
# macro (an SRAM's clock pin). Lockup latches join the chains after the tree stage and are in
# no group.
proc clock_sink_groups {} {
    set block [ord::get_db_block]
    set dividers [lindex [clock_network] 1]
    set behind {}
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]
    foreach gate $gates {
        foreach pin [clock_gate_sinks $gate] {
            dict lappend behind [get_full_name $gate] $pin
        }
    }
    set groups {}
    foreach clock [all_clocks] {
        set clock_name [get_full_name $clock]
        set registers {}
        set member {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell_name [get_full_name [get_cells -of_objects $pin]]
            set inst [odb::dbBlock_findInst $block $cell_name]
            if {[[$inst getMaster] isBlock]} {
                set kind [expr {[string match fakeram* [[$inst getMaster] getName]] ? "macro" : "partition"}]
                lappend groups [list $clock_name $kind [get_full_name $pin] [list $pin]]
            } elseif {[dict exists $dividers $cell_name]} {
                lappend groups [list $clock_name divider $cell_name [list $pin]]
            } else {
                lappend registers $pin
                dict set member [get_full_name $pin] $pin
            }
        }
        foreach gate $gates {
            set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
            if {$clock_name in [lmap found [get_property $pin clocks] {get_full_name $found}]} {
                lappend groups [list $clock_name gate_pin [get_full_name $gate] [list $pin]]
            }
        }
        if {[llength $registers] == 0} {
            continue
        }
        lappend groups [list $clock_name registers all $registers]
        dict for {gate names} $behind {
            set pins {}
            foreach name $names {
                if {[dict exists $member $name]} {
                    lappend pins [dict get $member $name]
                }
            }
            if {[llength $pins] > 0} {
                lappend groups [list $clock_name gate $gate $pins]
            }
        }
    }
    return $groups
}

# Write the insertion of every sink group, one line each
# Columns: clock, kind, name, sinks, mean, least and most arrival in ps before derate.
proc write_clock_insertion {file title} {
    set out [open $file w]
    puts $out "# $title"
    foreach group [clock_sink_groups] {
        lassign $group clock kind name pins
        set arrivals [lmap pin $pins {clock_pin_arrival $pin}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $out [format "%s\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $clock $kind $name [llength $arrivals] $mean \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
    close $out
    puts "clocks: insertion by sink group written to $file"
}
