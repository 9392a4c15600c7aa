# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scripts/clock_insertion.tcl
open_checkpoint SS

# Estimate wires from the extraction rules
# The clock layers' own values priced the trunks at normal spacing, 13 to 18 ps late at the
# top against their routed double spacing (run R36). On the rules the estimate forecasts the
# extraction of every clock net on the layers and rule that the router gives it.
foreach file $::env(TIMER_ESTIMATES) {
    source $file
}
estimate_parasitics -placement

# Tree settings
# LVT buffers on M5 wires keep the insertion short and its spread small. The target is the
# arrival at every register before derate, for the port clock and its divided clocks alike.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set delay_buffer_sizes {
    BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
    BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
}
set divider_register SDFHx4_ASAP7_75t_SL
set port_buffer BUFx4_ASAP7_75t_L
set insertion_target 210.0
set clock_port clk_s
set cts_options {}
if {[info exists ::env(CTS_ARGS)]} {
    set cts_options $::env(CTS_ARGS)
}

# Return the net at the root of a port clock's register tree
# A level whose clock passes a mux behind the port gives the mux output instead.
proc clock_root_net {clock} {
    return [get_nets -of_objects [get_property $clock sources]]
}

# Return whether a pin belongs to a macro or a hardened partition
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_names [string map {\\ {}} [$inst getName]] 1
    }
}

proc on_macro {pin} {
    return [dict exists $::macro_names [get_full_name [get_cells -of_objects $pin]]]
}

# Clock insertion inside each hardened partition, in ps by master
set macro_insertion {}
level_hook cts

# Keep the divided clock paths for the clock alone
# A divider register and its inverter also drive the divider's own state and phase logic.
# Those loads go behind a buffer beside their driver, and the buffer is held below, so that no
# later repair can hang them on the clock path again. At the top the scan stage's repair once
# took the buffer out, and clk_h came 38 ps later (run R36).
set divider_path_cells {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
            dict set divider_path_cells [get_full_name $cell] 1
        }
    }
}
set sources [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set divider_data_buffers {}
dict for {name unused} $divider_path_cells {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[get_full_name $pin] in $sources || [get_property $pin clocks] ne ""} {
            continue
        }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        set others {}
        foreach load $loads {
            if {![dict exists $divider_path_cells [get_full_name [get_cells -of_objects $load]]]} {
                lappend others $load
            }
        }
        if {[llength $others] > 0 && [llength $others] < [llength $loads]} {
            set location [lmap value [lrange [[odb::dbBlock_findInst [ord::get_db_block] $name] getLocation] 0 1] \
                {expr {$value / 1000.0}}]
            lappend divider_data_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $others \
                -location $location -buffer_name divider_data -net_name divider_data_net]
        }
    }
}
if {[llength $divider_data_buffers] > 0} {
    detailed_placement
}
puts "cts: [llength $divider_data_buffers] divider outputs give their data loads a buffer of their own"

# Return whether a pin belongs to a buffer or an inverter
proc on_buffer {pin} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Buffer every port that meets logic
# Each data port must meet only buffers or inverters. An input gets a buffer ahead of all its
# loads, and an output one between its driver and the pin. The clock port is left to the tree.
# Setup repair keeps every buffer from here on, or it would take these out again as spare.
set port_buffers {}
foreach port [all_inputs] {
    if {[get_full_name $port] eq $clock_port} {
        continue
    }
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {0 in [lmap pin $loads {on_buffer $pin}]} {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer \
            -net_name port_net]
    }
}
foreach port [all_outputs] {
    set net [get_nets -of_objects $port]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver ne "" && ![on_buffer $driver]} {
        lappend port_buffers [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer \
            -net_name port_net]
    }
}
puts "cts: [llength $port_buffers] port buffers"
estimate_parasitics -placement

# Build the trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$cts_options

# Time the ports against the tree
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
time_through_clock_gates
estimate_parasitics -placement

# Find the registers that drive generated clocks
set dividers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
            dict set dividers [get_full_name $pin] [get_full_name $clock]
        }
    }
}

# Return the arrivals of a clock at its registers, midway between early and late
# With equal early and late derates the midpoint is the arrival before derate. Macro clock
# pins are left out, because a partition's own registers lie behind its pin.
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {![dict exists $::dividers [get_full_name $pin]] && ![on_macro $pin]} {
            lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
    }
    return $arrivals
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Return the mean arrival at the pins, midway between early and late
proc pin_arrival {pins} {
    return [mean [lmap pin $pins {expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}}]]
}

# Print the insertion and skew of every clock
proc report_insertion {stage} {
    set all {}
    foreach clock [all_clocks] {
        set arrivals [clock_arrivals $clock]
        lappend all {*}$arrivals
        puts [format "cts: %-6s %-8s %4d registers, insertion %.1f ps (%.1f to %.1f), skew %.1f ps" $stage \
            [get_full_name $clock] [llength $arrivals] [mean $arrivals] [tcl::mathfunc::min {*}$arrivals] \
            [tcl::mathfunc::max {*}$arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    puts [format "cts: %-6s all clocks skew %.1f ps" $stage [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    foreach clock [all_clocks] {
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            if {![on_macro $pin]} {
                continue
            }
            set master [get_property [get_cells -of_objects $pin] ref_name]
            set inside ""
            if {[dict exists $::macro_insertion $master]} {
                set inside [format ", registers inside at %.1f ps" [expr {[pin_arrival $pin] + [dict get $::macro_insertion $master]}]]
            }
            puts [format "cts: %-6s %-8s macro pin %s, arrival %.1f ps%s" $stage [get_full_name $clock] \
                [get_full_name $pin] [pin_arrival $pin] $inside]
        }
    }
}
report_insertion tree

# Return the database instance of a timer pin
proc pin_instance {pin} {
    return [odb::dbBlock_findInst [ord::get_db_block] [get_full_name [get_cells -of_objects $pin]]]
}

# Add delay ahead of a tree root until its clock reaches the target
# Each buffer goes beside the root buffer, and stops once half a buffer's delay is left. The
# last one then takes the size and threshold voltage that bring the clock nearest the target,
# because one BUFx4 is about 30 ps at SS, and the partition's clk_s overshot clk_h by 12 ps
# with three of them (run R45).
proc delay_root {clock root_pin prefix} {
    set count 0
    set step 20.0
    set arrival [mean [clock_arrivals $clock]]
    while {$::insertion_target - $arrival > $step / 2} {
        set location [lmap value [lrange [[pin_instance $root_pin] getLocation] 0 1] {expr {$value / 1000.0}}]
        lappend ::clock_delay_buffers [insert_buffer -buffer_cell $::delay_buffer -load_pins $root_pin \
            -location $location -buffer_name ${prefix}_delay -net_name ${prefix}_delay_net]
        estimate_parasitics -placement
        set previous $arrival
        set arrival [mean [clock_arrivals $clock]]
        set step [expr {$arrival - $previous}]
        incr count
    }
    if {$count > 0} {
        set last [lindex $::clock_delay_buffers end]
        if {![catch {get_full_name $last} name]} {
            set last [odb::dbBlock_findInst [ord::get_db_block] $name]
        }
        set best [[$last getMaster] getName]
        set best_gap [expr {abs($::insertion_target - $arrival)}]
        foreach master $::delay_buffer_sizes {
            $last swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [mean [clock_arrivals $clock]]
            if {abs($::insertion_target - $trial) < $best_gap} {
                set best $master
                set best_gap [expr {abs($::insertion_target - $trial)}]
            }
        }
        $last swapMaster [[ord::get_db] findMaster $best]
        estimate_parasitics -placement
        set arrival [mean [clock_arrivals $clock]]
        puts [format "cts: last delay buffer ahead of %s as %s" [get_full_name $clock] $best]
    }
    puts [format "cts: %d delay buffers ahead of %s, insertion %.1f ps" $count [get_full_name $clock] $arrival]
}

# Return the buffer input that the clock's source net drives
proc tree_root {net} {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[regexp {^BUF} [get_property [get_cells -of_objects $pin] ref_name]]} {
            return $pin
        }
    }
    error "cts: [get_full_name $net] drives no tree buffer"
}

# Speed up each divider and its mux
# The divider, its inverter and its mux take about as long as the port clock's tree, so they
# get SLVT cells and the divider is clocked straight from the root of the port clock's tree.
# Every other clock is delayed up to the divided clocks' arrival, and the partition's port
# budgets count from a reference register with no credit for the common tree, so each ps
# here costs a tenth of a ps of the neighbor inputs' setup and hold window. With LVT cells
# the partition's clk_s needed 4 delay buffers and its nb_in inputs missed hold by 0.4 ps at
# sign-off, with SLVT 3 (run R37).
set master_net [clock_root_net [get_clocks $clock_port]]
set db_master_net [odb::dbBlock_findNet [ord::get_db_block] [get_full_name $master_net]]
set divider_cells {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
        set master [get_property $cell ref_name]
        if {[get_property $cell is_sequential]} {
            replace_cell $cell $divider_register
            set clock_pin [[pin_instance [get_pins -of_objects $cell -filter "is_register_clock"]] findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $db_master_net
        } elseif {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            replace_cell $cell [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]
        }
        lappend divider_cells $cell
    }
}

# Drive the divider registers from a buffer of their own where the level names one
# At the top the root mux, a small cell, drove the tree's root buffer and both divider
# registers, and the slew at the registers reached 70 ps at TT against 60 ps.
set divider_clock_buffers {}
if {[info exists divider_clock_buffer]} {
    set divider_clock_pins {}
    foreach cell $divider_cells {
        if {[get_property $cell is_sequential]} {
            lappend divider_clock_pins [get_pins -of_objects $cell -filter "is_register_clock"]
        }
    }
    set location [lmap value [lrange [[pin_instance [lindex $divider_clock_pins 0]] getLocation] 0 1] {expr {$value / 1000.0}}]
    lappend divider_clock_buffers [insert_buffer -buffer_cell $divider_clock_buffer -load_pins $divider_clock_pins \
        -location $location -buffer_name divider_clock -net_name divider_clock_net]
    puts "cts: [llength $divider_clock_pins] divider registers behind their own $divider_clock_buffer"
}

# Repair slew and load before the clocks are balanced
# A divider placed away from its tree's root leaves a long unbuffered net from its mux to the
# root buffer. Balanced before repair, the divided clocks once came out 100 ps early after it.
repair_design
detailed_placement
estimate_parasitics -placement
report_insertion tapped

# Bring every clock to one insertion
# Each port clock gets delay ahead of its tree, and each divided clock ahead of its own tree.
# The target rises to the divided clocks' arrival when they cannot come earlier.
set clock_delay_buffers {}
foreach clock [all_clocks] {
    set insertion_target [expr {max($insertion_target, [mean [clock_arrivals $clock]])}]
}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set root_net [get_nets -of_objects [get_property $clock sources]]
    } else {
        set root_net [clock_root_net $clock]
    }
    delay_root $clock [tree_root $root_net] [get_full_name $clock]
}

# Return the nets of a clock tree from its source net down
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [get_pins -of_objects [lindex $nets $index] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^BUF} [get_property $cell ref_name]]} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $nets
}

# Move each bypass input of a divider mux
# The bypass input joins the port clock's tree at the latest net that does not pass the
# arrival at the divider side of the mux, and BUFx2 cells beside the mux make up the rest, so
# in scan shift the divided registers see the arrival that clk_s registers see. With SLVT
# dividers the nearest tree net lay 13.6 ps from the divided input, which put the top's clk_h
# registers over 20 ps late in shift mode and missed hold at sign-off by 1.0 ps (run R38).
# Only a net that stays within bypass_span of the mux, the mux pin counted, may be joined. At
# the top the latest net was a trunk net 84 um from the mux, 131 um of half-perimeter with the
# bypass pins. The tree stage's estimate put that detour 2.4 ps under the routed wire, which
# took scan_clk at the trainer's gate 10.4 ps past the estimate (run R48). Joined to the
# divider registers' own clock net beside the mux (3.9 um) behind three delay buffers, it came
# 6.5 ps past it (run R49).
set bypass_span 20.0
set master_tree [tree_nets $master_net]

# Return the half-perimeter in um of a net's pins together with more pins
proc pins_span {net pins} {
    set xs {}
    set ys {}
    foreach pin [concat [get_pins -of_objects $net] $pins] {
        set iterm [[pin_instance $pin] findITerm [get_property $pin lib_pin_name]]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[pin_instance $pin] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
foreach cell $divider_cells {
    if {[get_property $cell is_sequential]} {
        continue
    }
    set bypass {}
    set divided {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[get_property $pin clocks] ne ""} {
            lappend bypass $pin
        } elseif {$driver ne "" && [get_cells -of_objects $driver] in $divider_cells} {
            lappend divided $pin
        }
    }
    if {$bypass eq "" || $divided eq ""} {
        continue
    }
    set target [pin_arrival $divided]
    set best $master_net
    set best_arrival [pin_arrival [lindex [get_pins -of_objects $master_net -filter "direction == input"] 0]]
    foreach net $master_tree {
        set load [lindex [get_pins -of_objects $net -filter "direction == input"] 0]
        set arrival [pin_arrival $load]
        if {$arrival <= $target && $arrival > $best_arrival && [pins_span $net $bypass] <= $bypass_span} {
            set best $net
            set best_arrival $arrival
        }
    }
    set db_net [odb::dbBlock_findNet [ord::get_db_block] [get_full_name $best]]
    foreach pin $bypass {
        set iterm [[pin_instance $pin] findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $db_net
    }
    estimate_parasitics -placement

    # Delay the bypass input up to the divided input
    set location [lmap value [lrange [[pin_instance [lindex $bypass 0]] getLocation] 0 1] {expr {$value / 1000.0}}]
    set arrival [pin_arrival $bypass]
    set step 15.0
    set count 0
    while {$target - $arrival > $step / 2 && $count < 8} {
        lappend clock_delay_buffers [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $bypass \
            -location $location -buffer_name bypass_delay -net_name bypass_delay_net]
        estimate_parasitics -placement
        set previous $arrival
        set arrival [pin_arrival $bypass]
        set step [expr {max($arrival - $previous, 5.0)}]
        incr count
    }

    # Fit the last delay buffer to the divided input
    # A BUFx2 is about 24 ps at SS, so the chain alone can stop up to 12 ps from the target.
    if {$count > 0} {
        set last [lindex $clock_delay_buffers end]
        if {![catch {get_full_name $last} name]} {
            set last [odb::dbBlock_findInst [ord::get_db_block] $name]
        }
        set best_master [[$last getMaster] getName]
        set best_gap [expr {abs($target - $arrival)}]
        foreach master $delay_buffer_sizes {
            $last swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            set trial [pin_arrival $bypass]
            if {abs($target - $trial) < $best_gap} {
                set best_master $master
                set best_gap [expr {abs($target - $trial)}]
            }
        }
        $last swapMaster [[ord::get_db] findMaster $best_master]
        estimate_parasitics -placement
        set arrival [pin_arrival $bypass]
    }
    puts [format "cts: bypass of %s joins %s (%.1f um) behind %d delay buffers, %.1f ps against the divided input's %.1f ps" \
        [get_full_name $cell] [get_full_name $best] [pins_span $best {}] $count $arrival $target]
}
estimate_parasitics -placement

# Bring the registers inside each hardened partition to the target
# The tree builder balances a partition's clock pin by the insertion in its view, which can
# differ from the partition's routed tree by 10 to 20 ps. Buffers beside the pin's driver make
# up what is missing, each stopping once half a buffer's delay is left.
foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![on_macro $pin] || ![dict exists $macro_insertion $master]} {
            continue
        }
        set pin_target [expr {$insertion_target - [dict get $macro_insertion $master]}]
        set name [get_full_name [get_cells -of_objects $pin]]
        set count 0
        set step 20.0
        set arrival [pin_arrival $pin]
        while {$pin_target - $arrival > $step / 2} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set location [lmap value [lrange [[pin_instance $driver] getLocation] 0 1] {expr {$value / 1000.0}}]
            lappend clock_delay_buffers [insert_buffer -buffer_cell $delay_buffer -load_pins $pin \
                -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net]
            estimate_parasitics -placement
            set previous $arrival
            set arrival [pin_arrival $pin]
            set step [expr {$arrival - $previous}]
            incr count
        }
        puts [format "cts: %d delay buffers ahead of %s, arrival %.1f ps for %.1f ps" $count [get_full_name $pin] \
            $arrival $pin_target]
    }
}
report_insertion balanced

# Keep the balance through repair
set_dont_touch [concat $divider_cells $divider_clock_buffers $clock_delay_buffers $divider_data_buffers]

# Repair slew and load, then legalize
# Setup and hold are repaired next, with both corners loaded.
repair_design
detailed_placement
optimize_mirroring
check_layout

# Hold the divided clock paths for the later stages
# Their cells stay where they are and their nets get no buffer, so the divided trees start as
# balanced here.
set held_nets {}
foreach cell [concat $divider_cells $divider_clock_buffers] {
    set inst [pin_instance [lindex [get_pins -of_objects $cell] 0]]
    $inst setPlacementStatus FIRM
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend held_nets [get_nets -of_objects $pin]
    }
}
foreach buffer $divider_data_buffers {
    [odb::dbBlock_findInst [ord::get_db_block] [get_full_name $buffer]] setPlacementStatus FIRM
}
set_dont_touch $held_nets
puts "cts: [llength $held_nets] divided clock nets and their cells held"

# Fix every cell of the clock network in place
# Later legalization then moves no tree cell, and the final report finds each one where this
# stage put it.
# The shift mode's clock port, which the functional constraints hold at 0, is followed through
# its buffers from the shift constraints' own create_clock.
set clock_cells [dict keys [lindex [clock_network] 0]]
set shift_file [open $::env(SHIFT_SDC)]
foreach {match port} [regexp -all -inline {create_clock[^\n]*\[get_ports ([^\]\s]+)\]} [read $shift_file]] {
    set nets [list [get_nets -of_objects [get_ports $port]]]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[on_buffer $load]} {
                set cell [get_cells -of_objects $load]
                lappend clock_cells [get_full_name $cell]
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
}
close $shift_file
set fixed 0
foreach name [lsort -unique $clock_cells] {
    set inst [odb::dbBlock_findInst [ord::get_db_block] $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "cts: $fixed cells of the clock network fixed in place"

# Report and save
estimate_parasitics -placement
report_insertion final
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint -netlist
