# Platform and layer settings

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# Rows and taps
# Taps 25 um apart in a row keep every cell well inside the 30 um rule.
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Liberty files of one corner for the given threshold voltages
proc liberty_files {corner vts} {
    global lib_dir
    set files {}
    foreach vt $vts {
        foreach group {INVBUF SIMPLE AO OA} {
            lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz \
                $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# Cells kept out of every netlist
# DFFHQx4 has no scan twin, and scan flops come in only by the swap after the floorplan.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* SDFL*
}

# SLVT cells, kept for timing repair on the paths that need them
set slvt_cells {*_ASAP7_75t_SL}

# Routing layers
set signal_layers M2-M5
set clock_layers M4-M5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Keep single nets on a range of layers
if {[info exists ::env(NET_LAYERS)]} {
    source $::env(NET_LAYERS)
}

# Level settings over these defaults
if {[info exists ::env(LEVEL_DIR)] && [file exists $::env(LEVEL_DIR)/settings.tcl]} {
    source $::env(LEVEL_DIR)/settings.tcl
}

# Read the libraries of one or more corners
# Every Vt is read, so any cell that repair or synthesis picked can be timed.
# Several corners are read into one session each under its own name, and the macro views,
# which have one corner only, serve every corner.
proc load_libraries {corners} {
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach file [liberty_files $corner {LVT RVT SLVT}] {
            read_liberty {*}$option $file
        }
        foreach file $::env(MACRO_LIBS) {
            read_liberty {*}$option $file
        }
    }
}

# Read the technology and cell views
proc load_technology {} {
    global tech_lef cell_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

# Read constraints with every unmatched pattern as an error
# A pattern that finds nothing only warns in the timer, and the constraint then silently misses
# its object, so each pattern of the wrapped queries is looked up alone and must match.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-of_objects -filter}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [strict_QUERY -quiet {*}$options $pattern]] == 0} {
                        error "constraints: QUERY $pattern matches nothing"
                    }
                }
            }
            return [strict_QUERY {*}$args]
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename strict_$query $query
    }
    if {$failed} {
        error $message
    }
    puts "constraints: $file read, every pattern matched"
}

# Time the registers behind clock gates in every mode
# The timer passes no rising edge through a clock gate whose test enable is held at 1, as
# test_mode does in shift mode, so the gated registers would go untimed and unrepaired there.
# The flow's sessions hold each gate's test enable at 0 instead. The gate then follows its
# enable, through the same clock arcs. In func the test enable is 0 anyway.
proc time_through_clock_gates {} {
    set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
    if {[llength $gates] == 0} {
        return
    }
    set_case_analysis 0 [get_pins -of_objects $gates -filter "name == SE"]
    puts "constraints: test enable held at 0 on [llength $gates] clock gates"
}

# Read the constraints and set wires, derates and barred cells
proc setup_timing {} {
    global platform_dir
    read_constraints $::env(SDC_FILE)
    time_through_clock_gates
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_timing_derate -late 1.05
    set_timing_derate -early 0.95
    set_dont_use [concat $::dont_use_cells $::slvt_cells]
}

# Load the outputs that drive a known wire of the level above
# PORT_LOADS pairs an output pattern with the load in fF and the slew in ps that the wire
# beyond the pin asks of its driver. The constraints keep the specification's 5 fF for
# sign-off, so only the flow's sessions from the route stage on size those drivers for the
# wire, and the placement and trees stay as they were.
proc load_wired_ports {} {
    if {![info exists ::env(PORT_LOADS)]} {
        return
    }
    foreach {pattern load slew} $::env(PORT_LOADS) {
        set ports [get_ports -quiet $pattern]
        if {$ports ne ""} {
            set_load $load $ports
            set_max_transition $slew $ports
            puts "constraints: [llength $ports] outputs $pattern loaded with $load fF, slew at most $slew ps"
        }
    }
}

# Time each partition by its own view of each corner
# A checkpoint reads the slow view for every corner, and its clock-to-output hides hold at the
# fast one. A view read for one corner gives that corner its delays.
proc read_corner_views {corners} {
    foreach corner $corners {
        foreach file $::env(MACRO_LIBS) {
            set view [string map [list _SS.lib _$corner.lib] $file]
            if {$view ne $file && [file exists $view]} {
                read_liberty {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $view
            }
        }
    }
}

# Open the previous checkpoint of a layout stage
proc open_checkpoint {corners} {
    read_db $::env(INPUT_DB)
    load_libraries $corners
    setup_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_thread_count $::env(THREADS)
}

# Write the checkpoint of a layout stage, with its netlist on request
proc save_checkpoint {args} {
    set name $::env(OUTPUT)
    write_db $name.odb
    write_def $name.def
    if {[lsearch $args -netlist] >= 0} {
        write_verilog $name.v
    }
    puts "checkpoint: $name.odb"
}

# Fail on a supply pin that is left off its net
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                }
            }
        }
    }
    if {$open > 0} {
        error "supply: $open supply pins are not connected"
    }
    puts "supply: every supply pin is connected"
}

# Fail on an endpoint, register or generated clock that the constraints leave open
proc check_constraints {} {
    if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
            -generated_clocks -loops]} {
        error "constraints: open endpoints or ports, unclocked registers, loose generated clocks or loops"
    }
    puts "constraints: every endpoint and port constrained, every register clocked"
}

# Fail on an illegal placement, then check both supply nets
proc check_layout {} {
    check_placement -verbose
    check_supplies
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Source a level file when the level has one
proc level_hook {name} {
    set file $::env(LEVEL_DIR)/$name.tcl
    if {[file exists $file]} {
        puts "hook: $file"
        uplevel #0 [list source $file]
    }
}

# Fail on a macro that is unplaced, loose, outside the core or over another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set faults 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macros: $name is not fixed ([$inst getPlacementStatus])"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
                || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macros: $name lies outside the core"
            incr faults
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                puts "macros: $name overlaps [$other getName]"
                incr faults
            }
        }
    }
    if {$faults > 0} {
        error "macros: $faults illegal macro placements"
    }
    puts "macros: [llength $macros] macros fixed inside the core without overlap"
}
