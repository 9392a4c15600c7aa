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
load_wired_ports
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

# Mend the layout only where it misses
# The setup margin covers the small gap seen between this timer and sign-off's on the
# partition. The hold margin covers the largest gap between this stage's FF hold and
# sign-off's, which comes from the two extractions.
set setup_margin 2.0
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_miss [expr {"setup" in $checks && $setup_slack < $setup_margin}]
set hold_miss [expr {"hold" in $checks && $hold_slack < $hold_margin}]
if {!$setup_miss && !$hold_miss} {
    puts "eco: nothing to mend"
} else {
    # Note where every cell stands and what it is
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental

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
