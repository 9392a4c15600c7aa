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

# Find the gated subtrees that come out early
# The tree stage's wire estimate runs later than the routed wires, and the more so for a deep
# gated subtree, whose registers then come out early against the rest of their clock, which
# costs skew at every crossing. A gate whose registers' mean late arrival lies more than half
# a buffer under that of its clock's registers behind no gate gets delay buffers ahead of it
# below.
set trim_step 20.0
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
if {!$setup_miss && !$hold_miss && [llength $early_gates] == 0} {
    puts "eco: nothing to mend"
} else {
    # Note where every cell stands and what it is
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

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
