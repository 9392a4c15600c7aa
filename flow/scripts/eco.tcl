# Timing ECO on the routed layout

source $::env(FLOW_DIR)/common.tcl
set corners $::env(ECO_CORNERS)
set checks $::env(ECO_CHECKS)
set ::clock_tree_built 1
open_checkpoint $corners
read_corner_views $corners
foreach file $::env(TIMER_SETTINGS) {
    source $file
}
set block [ord::get_db_block]
set name $::env(OUTPUT)

# Time the routed wires
# One set of extraction rules serves both corners, so the parasitics are read for both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $name.routed.spef
read_spef $name.routed.spef
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: %s at %s, routed setup %.1f ps, hold %.1f ps" [file tail $::env(SDC_FILE)] $corners \
    $setup_slack $hold_slack]

# Return the registers below a clock gate
proc gated_registers {gate} {
    set sinks {}
    set nets [list [get_nets -of_objects [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $load is_register_clock]} {
                lappend sinks $load
            } else {
                lappend nets [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $load] \
                    -filter "direction == output"]]
            }
        }
    }
    return $sinks
}

proc mean_arrival {pins} {
    return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}

# Return the net that a clock passes on to through a load, or nothing
# A clock passes buffers, inverters, clock gates and any other cell that is no register,
# partition or SRAM and whose output starts no generated clock, such as a root mux.
proc next_net {load} {
    set cell [get_cells -of_objects $load]
    set inst [odb::dbBlock_findInst $::block [get_full_name $cell]]
    if {[string match ICG* [get_property $cell ref_name]]} {
        if {[get_property $load lib_pin_name] ne "CLK"} {
            return {}
        }
    } elseif {[[$inst getMaster] isBlock] || [get_property $cell is_sequential]} {
        return {}
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $output] != 1 || [get_full_name $output] in $::generated_sources} {
        return {}
    }
    return [get_nets -of_objects $output]
}

# Return whether the clock tree below a net reaches only registers, SRAMs and lockup latches
# that may move
# A partition pin, a divider register or a clock mux in the tree keeps the net in place.
proc movable {net} {
    set nets [list $net]
    set found 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set name [get_full_name $cell]
            set inst [odb::dbBlock_findInst $::block $name]
            if {[regexp {^(fakeram|DLL)} [get_property $cell ref_name]]} {
                incr found
            } elseif {[get_property $load is_register_clock] && ![[$inst getMaster] isBlock]} {
                if {[dict exists $::dividers $name]} {
                    return 0
                }
                incr found
            } else {
                set next [next_net $load]
                if {$next eq ""} {
                    return 0
                }
                lappend nets $next
            }
        }
    }
    return [expr {$found > 0}]
}

# Return the highest nets of a clock's tree that may move
proc movable_nets {net} {
    if {[movable $net]} {
        return [list $net]
    }
    set found {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set next [next_net $load]
        if {$next ne ""} {
            lappend found {*}[movable_nets $next]
        }
    }
    return $found
}

# Bring the clocks' registers in line on the routed wires
# The tree stage balances the clocks on its wire estimate, which runs later than the routed
# wires by a different amount for each clock. The registers of a clock whose routed mean
# arrival lies more than half a buffer under the latest clock's get delay buffers ahead of the
# highest parts of its tree that reach nothing else, so partition pins, dividers and the
# clock muxes keep their arrival.
set trim_step 20.0
set dividers {}
set generated_sources {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        lappend generated_sources {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
        foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            dict set dividers [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
}
set root_delays {}
set pin_delays {}
set macro_insertion {}
level_hook eco
if {"setup" in $checks && $balance_clock_roots} {
    set clock_registers {}
    foreach clock [all_clocks] {
        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set inst [odb::dbBlock_findInst $block [get_full_name [get_cells -of_objects $pin]]]
            if {![[$inst getMaster] isBlock] && ![dict exists $dividers [get_full_name [get_cells -of_objects $pin]]]} {
                lappend pins $pin
            }
        }
        if {[llength $pins] > 0} {
            dict set clock_registers [get_full_name $clock] $pins
        }
    }
    set latest 0.0
    dict for {clock pins} $clock_registers {
        set latest [expr {max($latest, [mean_arrival $pins])}]
    }
    dict for {clock pins} $clock_registers {
        set arrival [mean_arrival $pins]
        puts [format "eco: %d registers of %s at %.1f ps, the latest clock's at %.1f ps" [llength $pins] $clock \
            $arrival $latest]
        if {$latest - $arrival > 15.0} {
            set nets {}
            foreach source [get_property [get_clocks $clock] sources] {
                lappend nets {*}[movable_nets [get_nets -of_objects $source]]
            }
            set nets [lsort -unique $nets]
            puts "eco: [llength $nets] parts of the $clock tree may move: [join [lmap net $nets {get_full_name $net}] {, }]"
            dict set root_delays $clock [list $nets $latest]
        }
    }

    # Find the partitions whose registers come out early
    # A partition's registers sit behind its clock pin by the insertion that its own report
    # gives. They aim at the level's own registers of that clock once those are delayed below,
    # because the port budgets of the flat block count from the mean over both.
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {![dict exists $macro_insertion $master]} {
                continue
            }
            set inside [expr {[dict get $macro_insertion $master] * 1.05}]
            set arrival [expr {[get_property $pin arrival_max_rise] + $inside}]
            puts [format "eco: registers inside %s at %.1f ps, the latest clock's at %.1f ps" [get_full_name $pin] \
                $arrival $latest]
            if {$latest - $arrival > 15.0} {
                dict set pin_delays [get_full_name $pin] [list $inside [get_full_name $clock]]
            }
        }
    }
}

# Find the gated subtrees that come out early
# The tree stage's wire estimate runs later than the routed wires, and the more so for a deep
# gated subtree, whose registers then come out early against the rest of their clock, which
# costs skew at every crossing. A gate whose registers' mean late arrival lies more than half
# a buffer under that of its clock's registers behind no gate gets delay buffers ahead of it
# below.
set early_gates {}
set gate_target {}
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {"setup" in $checks && [llength $gates] > 0} {
    set gated {}
    set behind {}
    foreach gate $gates {
        set sinks [gated_registers $gate]
        dict set gated [get_full_name $gate] $sinks
        foreach pin $sinks {
            dict set behind [get_full_name $pin] 1
        }
    }
    set free {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [odb::dbBlock_findInst $block [get_full_name [get_cells -of_objects $pin]]]
        if {![[$inst getMaster] isBlock] && ![dict exists $behind [get_full_name $pin]]} {
            lappend free $pin
        }
    }
    set by_clock {}
    foreach pin $free {
        dict lappend by_clock [get_full_name [lindex [get_property $pin clocks] 0]] $pin
    }
    set targets {}
    dict for {clock pins} $by_clock {
        dict set targets $clock [mean_arrival $pins]
        puts [format "eco: %d registers of %s behind no gate at %.1f ps" [llength $pins] $clock [dict get $targets $clock]]
    }
    foreach gate $gates {
        set gate_name [get_full_name $gate]
        set sinks [dict get $gated $gate_name]
        set clock [get_full_name [lindex [get_property [lindex $sinks 0] clocks] 0]]
        if {![dict exists $targets $clock]} {
            puts "eco: no register of $clock is behind no gate, so $gate_name is left as built"
            continue
        }
        dict set gate_target $gate_name [dict get $targets $clock]
        set arrival [mean_arrival $sinks]
        puts [format "eco: registers behind %s at %.1f ps, those of %s behind no gate at %.1f ps" $gate_name \
            $arrival $clock [dict get $targets $clock]]
        if {[dict get $targets $clock] - $arrival > $trim_step / 2} {
            lappend early_gates $gate
        }
    }
}

# Mend the layout only where it misses
# The setup margin covers the small gap seen between this timer and sign-off's on the
# partition. The hold margin covers the largest gap between this stage's FF hold and
# sign-off's, which comes from the two extractions.
set setup_margin 2.0
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_miss [expr {"setup" in $checks && $setup_slack < $setup_margin}]
set hold_miss [expr {"hold" in $checks && $hold_slack < $hold_margin}]
if {!$setup_miss && !$hold_miss && [llength $early_gates] == 0 && [dict size $root_delays] == 0
        && [dict size $pin_delays] == 0} {
    puts "eco: nothing to mend"
} else {
    # Note where every cell stands and what it is
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

    # Delay the registers of the early clocks
    # Each round puts one buffer ahead of every movable part of the clock's tree, beside its
    # driver and behind the buffers of earlier rounds, while a whole buffer's delay is left, so
    # no clock passes the latest one and the clk_s insertion keeps its room.
    dict for {clock entry} $root_delays {
        lassign $entry nets target
        set pins [dict get $clock_registers $clock]
        set arrival [mean_arrival $pins]
        set step 15.0
        set count 0
        set rounds 0
        while {$target - $arrival > $step && $rounds < 6} {
            set next_nets {}
            foreach net $nets {
                set loads [get_pins -of_objects $net -filter "direction == input"]
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                set anchor [expr {$driver ne "" ? $driver : [lindex $loads 0]}]
                set inst [odb::dbBlock_findInst $block [get_full_name [get_cells -of_objects $anchor]]]
                set location [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / 1000.0}}]
                set held [get_cells -quiet -of_objects $loads -filter "name =~ *delay*"]
                if {[llength $held] > 0} {
                    unset_dont_touch $held
                }
                set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $loads \
                    -location $location -buffer_name root_delay -net_name root_delay_net]
                set_dont_touch [concat $held $buffer]
                lappend next_nets [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
                incr count
            }
            set nets $next_nets
            estimate_parasitics -placement
            read_spef $name.routed.spef
            set previous $arrival
            set arrival [mean_arrival $pins]
            set step [expr {$arrival - $previous}]
            incr rounds
            if {$step < 1.0} {
                puts [format "eco: a round moved the %s registers by %.1f ps, so their balance stops" $clock $step]
                break
            }
        }
        puts [format "eco: %d delay buffers ahead of %d parts of the %s tree, its registers at %.1f ps against %.1f ps" \
            $count [llength $nets] $clock $arrival $target]
    }
    # Delay the early partitions
    # Delay buffers go ahead of the pin alone while a whole buffer's delay is left. A buffer
    # there drives the partition's clock input and its wire, about 25 ps on the routed layout.
    dict for {pin_name entry} $pin_delays {
        lassign $entry inside clock
        set target [mean_arrival [dict get $clock_registers $clock]]
        set pin [get_pins $pin_name]
        set arrival [expr {[get_property $pin arrival_max_rise] + $inside}]
        set count 0
        set step 25.0
        while {$target - $arrival > $step && $count < 4} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set inst [odb::dbBlock_findInst $block [get_full_name [get_cells -of_objects $driver]]]
            set location [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / 1000.0}}]
            set_dont_touch [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location $location \
                -buffer_name pin_delay -net_name pin_delay_net]
            estimate_parasitics -placement
            read_spef $name.routed.spef
            set previous $arrival
            set arrival [expr {[get_property $pin arrival_max_rise] + $inside}]
            set step [expr {max($arrival - $previous, 5.0)}]
            incr count
        }
        puts [format "eco: %d delay buffers ahead of %s, its registers at %.1f ps against %.1f ps" $count $pin_name \
            $arrival $target]
    }
    if {[dict size $root_delays] > 0} {
        dict for {clock pins} $by_clock {
            if {[dict exists $root_delays $clock] || [dict exists $targets $clock]} {
                dict set targets $clock [mean_arrival $pins]
            }
        }
        set early_gates {}
        foreach gate $gates {
            set gate_name [get_full_name $gate]
            if {[dict exists $gate_target $gate_name]} {
                set clock [get_full_name [lindex [get_property [lindex [dict get $gated $gate_name] 0] clocks] 0]]
                dict set gate_target $gate_name [dict get $targets $clock]
                lappend early_gates $gate
            }
        }
    }

    # Delay the early gated subtrees
    # Each buffer goes beside the gate and stops once half a buffer's delay is left. The new
    # nets are estimated until the layout is extracted again.
    foreach gate $early_gates {
        set gate_name [get_full_name $gate]
        set sinks [dict get $gated $gate_name]
        set target [dict get $gate_target $gate_name]
        set arrival [mean_arrival $sinks]
        set step $trim_step
        set count 0
        while {$target - $arrival > $step / 2} {
            set inst [odb::dbBlock_findInst $block $gate_name]
            set location [lmap value [lrange [$inst getLocation] 0 1] {expr {$value / 1000.0}}]
            set_dont_touch [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
                -load_pins [get_pins -of_objects $gate -filter "lib_pin_name == CLK"] \
                -location $location -buffer_name gate_delay -net_name gate_delay_net]
            estimate_parasitics -placement
            read_spef $name.routed.spef
            set previous $arrival
            set arrival [mean_arrival $sinks]
            set step [expr {max($arrival - $previous, 5.0)}]
            incr count
        }
        puts [format "eco: %d delay buffers ahead of %s, its registers at %.1f ps against %.1f ps" $count \
            $gate_name $arrival $target]
    }
    if {[llength $early_gates] > 0} {
        set setup_slack [worst_slack -max]
        set setup_miss [expr {$setup_slack < $setup_margin}]
        puts [format "eco: delayed subtrees, setup %.1f ps, hold %.1f ps" $setup_slack [worst_slack -min]]
    }

    # Size cells on the failing setup paths, and buffer the hold misses
    # Sizes and threshold swaps only for setup, so the netlist keeps its structure and few
    # wires move. SLVT is open to these cells alone, as in the route stage's repair.
    if {$setup_miss} {
        unset_dont_use $slvt_cells
        repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap swap} -skip_last_gasp
        set_dont_use $slvt_cells
    }
    if {"hold" in $checks} {
        repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_REPAIR_ARGS)
    }

    # Legalize the changed cells alone
    # Every other cell is locked in place, so only the resized ones and their neighbours in the
    # row can move.
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set key [$inst getName]
        if {![dict exists $before $key]} {
            lappend changed $inst
        } elseif {[lindex [dict get $before $key] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    foreach inst [$block getInsts] {
        set key [$inst getName]
        if {[dict exists $before $key] && [lindex [dict get $before $key] 1] ne [$inst getLocation] && $inst ni $changed} {
            lappend changed $inst
        }
    }
    puts "eco: [llength $changed] cells changed or moved"

    # Route the nets of the changed cells again
    set nets {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $nets} {
                lappend nets $net
            }
        }
    }
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $::env(REPORT_DIR)/5_4_eco_drc.rpt -verbose 1
    puts "eco: [llength $nets] nets routed again"

    # Time the mended layout
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $name.routed.spef
    read_spef $name.routed.spef
    puts [format "eco: mended setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

save_checkpoint
