# Port timing of a partition or of its model

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/handoff_common.tcl
set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set clock_name $::env(CHECK_CLOCK)
set top $::env(TOP)

# Fail on a missing input
set inputs [expr {$side eq "layout" ? [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] \
    : [list $::env(CHECK_LIB) $::env(CHECK_LEF)]}]
foreach file $inputs {
    if {![file exists $file]} {
        error "check-views: $file is missing"
    }
}

# Time the routed partition with its views constraints
# The budgets are read as plain delays from the clock edge, and every delay and uncertainty
# is then set to zero, so that the slack at a pin gives its setup or hold time.
if {$side eq "layout"} {
    read_db $::env(CHECK_DB)
    load_libraries $corner
    set ::clock_tree_built 0
    read_constraints_without_drivers $::env(CHECK_SDC)
    source $platform_dir/setRC.tcl
    read_spef $::env(CHECK_SPEF)
    puts "check-views: $::env(CHECK_DB) at $corner with $::env(CHECK_SDC) and $::env(CHECK_SPEF)"
}

# Time the model in a wrapper that passes every pin to a port
# The top derates the model's arcs as its own cells, so the wrapper does the same.
if {$side eq "model"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_LIB)
    set widths {}
    set directions {}
    foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        set index -1
        regexp {^(.*)\[(\d+)\]$} $name -> name index
        dict set directions $name [string tolower [$mterm getIoType]]
        dict set widths $name [expr {max($index, [dict exists $widths $name] ? [dict get $widths $name] : -1)}]
    }
    set wrapper [file rootname $::env(CHECK_OUT)].v
    set file [open $wrapper w]
    puts $file "module ${top}_model ([join [dict keys $widths] {, }]);"
    dict for {name width} $widths {
        puts $file "  [dict get $directions $name] [expr {$width >= 0 ? "\[$width:0\] " : ""}]$name;"
    }
    puts $file "  $top u_model ([join [lmap name [dict keys $widths] {string cat . $name ( $name )}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design ${top}_model
    create_clock -name $clock_name -period $::env(CHECK_PERIOD) [get_ports $clock_name]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    puts "check-views: $::env(CHECK_LIB) in a wrapper of [dict size $widths] ports"
}

# Put every port at zero delay from the clock edge
set data_inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock_name $data_inputs
set_output_delay 0 -clock $clock_name [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set_propagated_clock [all_clocks]
set period [get_property [get_clocks $clock_name] period]

# Write setup and hold of each input and the clock-to-output delay of each output
# Each condition gives every input one slew and every output one load. The parasitics are
# read again after the loads change, which the timer otherwise misses.
set table [open $::env(CHECK_OUT) w]
foreach condition $::env(CHECK_CONDITIONS) {
    lassign [split $condition :] slew load
    set_input_transition $slew [all_inputs]
    set_load $load [all_outputs]
    if {$side eq "layout"} {
        read_spef $::env(CHECK_SPEF)
    }
    foreach port $data_inputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            set setup [get_property $port slack_max_$edge]
            set hold [get_property $port slack_min_$edge]
            puts $table "$condition $name setup_$edge [expr {$setup eq "INF" ? "none" : $period - $setup}]"
            puts $table "$condition $name hold_$edge [expr {$hold eq "INF" ? "none" : -$hold}]"
        }
    }
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach delay {max min} {
            foreach edge {rise fall} {
                set arrival [get_property $port arrival_${delay}_$edge]
                puts $table "$condition $name ${delay}_$edge [expr {$arrival in {INF -INF} ? "none" : $arrival}]"
            }
        }
    }
    puts "check-views: slew $slew ps, load $load fF, [llength $data_inputs] inputs and\
        [llength [all_outputs]] outputs written"
}
close $table
puts "check-views: $::env(CHECK_OUT)"
