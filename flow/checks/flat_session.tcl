# Flat design session

source [file join [file dirname [info script]] .. common.tcl]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set flat_dir $::env(FLAT_DIR)
file mkdir $flat_dir

# Stop on a missing input
proc require_file {file what} {
    if {![file exists $file]} {
        puts "flat: $what $file is missing"
        exit 1
    }
    puts [format "flat: %-22s %s (%s)" $what $file [clock format [file mtime $file] -format {%Y-%m-%d %H:%M}]]
}

# Pick the newest top netlist
# A routed top brings its parasitics and its clock tree. Before the tree is built the clocks
# stay ideal at both levels, and top nets before routing carry no parasitics.
set top_stages {6_final 5_2_scan 5_1_cts 4_place}
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
    set top_netlist $::env(FLAT_TOP_NETLIST)
    set top_stage [file rootname [file tail $top_netlist]]
} else {
    set newest 0
    foreach stage $top_stages {
        set file build/ndc_top/$stage.v
        if {[file exists $file] && [file mtime $file] > $newest} {
            set newest [file mtime $file]
            set top_stage $stage
        }
    }
    if {$newest == 0} {
        puts "flat: no top netlist in build/ndc_top ([join $top_stages {, }])"
        exit 1
    }
    set top_netlist build/ndc_top/$top_stage.v
}
set band_netlist build/ndc_band/6_final.v
if {[info exists ::env(FLAT_BAND_NETLIST)]} {
    set band_netlist $::env(FLAT_BAND_NETLIST)
}
set band_spef build/ndc_band/6_final.spef
set top_spef build/ndc_top/6_final.spef
set sdc_file constraints/ndc_flat.$mode.sdc
set clock_tree_built [expr {$top_stage in {6_final 5_2_scan 5_1_cts}}]

# Report the inputs
puts "flat: $mode mode at $corner, top stage $top_stage"
require_file $top_netlist "top netlist"
require_file $band_netlist "band netlist"
require_file $band_spef "band parasitics"
if {$top_stage eq "6_final"} {
    require_file $top_spef "top parasitics"
} else {
    puts [format "flat: %-22s %s" "top parasitics" "none before routing, so top nets are timed without wires"]
}
require_file $sdc_file "constraints"
puts [format "flat: %-22s %s" clocks [expr {$clock_tree_built ? "propagated" : "ideal, because the top has no clock tree yet"}]]

# Read one corner, the SRAM views serve every corner
foreach file [liberty_files $corner {LVT RVT SLVT}] {
    read_liberty $file
}
foreach sram {fakeram_256x128 fakeram_256x64} {
    read_liberty $platform_dir/lib/NLDM/$sram.lib
}

# Link the top over the band netlist
read_verilog $top_netlist
read_verilog $band_netlist
link_design ndc_top
set bands {}
foreach inst [get_cells -quiet {u_band?}] {
    lappend bands [get_full_name $inst]
}
set bands [lsort $bands]
if {$bands ne {u_band0 u_band1 u_band2 u_band3}} {
    puts "flat: expected u_band0 to u_band3, found [join $bands {, }]"
    exit 1
}

# Read the parasitics of each level
foreach band $bands {
    read_spef -path $band $band_spef
}
if {$top_stage eq "6_final"} {
    read_spef $top_spef
}

# Read the constraints
# clock_tree_built makes the constraints propagate the clocks and count the port budgets
# from the mean clock arrival.
read_constraints $sdc_file
time_through_clock_gates

# Time a gate's inputs as sign-off's timer does
# The router's default times the inputs of a gate that carry one signal as switching
# together, which read hold up to 14 ps worse than sign-off at FF (run R30).
foreach file $::env(TIMER_SETTINGS) {
    source $file
}

# Propagate the band clocks too
# The flat constraints create them after the top constraints have propagated every clock that
# existed then, so they would stay ideal.
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Find the bands whose nb_in is tied off
# The top ties the nb_in pins of u_band3 to 0. A band tied to anything else, or on some pins
# only, is stopped here, because the neighbor term below is proved for a tie to 0 alone.
set tied_bands {}
foreach band $bands {
    set values {}
    foreach pin [get_fanin -to [get_pins $band/nb_in*] -flat -pin_levels 1] {
        if {[get_property $pin direction] eq "output"} {
            lappend values [sta::pin_sim_logic_value $pin]
        }
    }
    set values [lsort -unique $values]
    if {$values eq "0"} {
        lappend tied_bands $band
    } elseif {"0" in $values || "1" in $values} {
        puts "flat: $band nb_in is driven at [join $values {, }], neither tied to 0 nor free"
        exit 1
    }
}

# Hold the neighbor term of a tied-off band at 0
# With nb_in at 0 every register below is 0 from the seventh clk_s edge on. Unheld, the timer
# times the zero nets behind them as one signal switching, and the band's kernel misses.
set neighbor_term {
    {^u_input\.neighbor\[} {^u_basis\.neighbor_basis\[} {^u_basis\.product_early\[}
    {^u_basis\.product\[} {^u_kernel\.g_history\.history\[2\]} {^u_kernel\.tap_product\[\d+\]\[2\]}
    {^u_kernel\.term_sum\[\d+\]\[2\]}
}
if {$mode eq "func"} {
    foreach band $tied_bands {
        set groups {}
        foreach cell [all_registers -cells -edge_triggered] {
            set name [get_full_name $cell]
            if {![string match $band/* $name]} {
                continue
            }
            foreach pattern $neighbor_term {
                if {[regexp $pattern [string range $name [string length $band/] end]]} {
                    dict lappend groups $pattern $cell
                    break
                }
            }
        }
        set held {}
        foreach pattern $neighbor_term {
            if {![dict exists $groups $pattern]} {
                puts "flat: no register of $band matches $pattern"
                exit 1
            }
            lappend held {*}[dict get $groups $pattern]
        }

        # Hold the outputs first, then check the data inputs against them
        # A data input that the timer's constants put at 1 would contradict the proof.
        foreach cell $held {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                switch [get_property $pin lib_pin_name] {
                    Q { set_case_analysis 0 $pin }
                    QN { set_case_analysis 1 $pin }
                    default {
                        puts "flat: [get_full_name $pin] is neither Q nor QN"
                        exit 1
                    }
                }
            }
        }
        set data_pins {}
        foreach cell $held {
            lappend data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
        }
        set confirmed 0
        foreach pin $data_pins {
            switch [sta::pin_sim_logic_value $pin] {
                0 { incr confirmed }
                1 {
                    puts "flat: [get_full_name $pin] is at 1, against the neighbor term of $band at 0"
                    exit 1
                }
            }
        }
        if {[llength $data_pins] != [llength $held]} {
            puts "flat: [llength $data_pins] data inputs on [llength $held] registers of $band"
            exit 1
        }
        set_case_analysis 0 $data_pins
        puts [format "flat: %-22s %s" "$band neighbor term" \
            "nb_in tied to 0, [llength $held] registers held at 0, $confirmed of them at 0 by the timer's constants"]
    }
}

set_thread_count $::env(THREADS)
