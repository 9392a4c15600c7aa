# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
open_checkpoint SS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan ports of the chains that this level stitches
set scan_in_ports scan_in*
set scan_out_ports scan_out*
level_hook scan_stitch

# Find the registers that feed a generated clock
# Their output is a clock net, so they keep their own scan input and stay off the chains.
set clock_registers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
        lappend clock_registers [get_full_name [get_cells -of_objects $pin]]
    }
}

# Find the registers of generated clocks
# A chain starts and ends on a register of a port clock, because the shift mode times both
# ends against the clock arrival at the port registers.
set generated_registers {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach cell [all_registers -clock $clock -edge_triggered] {
            dict set generated_registers [get_full_name $cell] 1
        }
    }
}

# Return the timer's name of an instance, without the escapes of the database
proc timing_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Collect the scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [timing_name $inst] in $clock_registers} {
        continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "scan: [llength $flops] scan flops, [llength $clock_registers] left out as clock dividers ($clock_registers)"

# Split the flops into a west and an east chain
set scan_inputs [lsort -dictionary [lmap port [get_ports $scan_in_ports] {get_full_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports $scan_out_ports] {get_full_name $port}]]
if {[llength $scan_inputs] != 2 || [llength $scan_outputs] != 2} {
    error "scan: two scan inputs and two scan outputs expected"
}
set by_x [lsort -real -index 1 $flops]
set half [expr {[llength $by_x] / 2}]
set split_x [lindex $by_x $half 1]
set groups [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

# Order one chain in columns
# The columns run from the far edge toward the split line, up and down in turn, so every
# chain ends at the south end of its column next to the scan pins.
set column_width 3.0
proc order_chain {group far_x near_x} {
    global column_width
    set span [expr {abs($near_x - $far_x)}]
    set columns [expr {max(1, int(ceil($span / $column_width)))}]
    set width [expr {$span / $columns}]
    set buckets [lrepeat $columns {}]
    foreach flop $group {
        set index [expr {min($columns - 1, int(abs([lindex $flop 1] - $far_x) / $width))}]
        lset buckets $index [concat [lindex $buckets $index] [list $flop]]
    }
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set downward [expr {($columns - 1 - $column) % 2 == 0}]
        set sorted [lsort -real -index 2 [lindex $buckets $column]]
        if {$downward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
    }
    return $order
}

# Check whether a flop may end a chain
# Never end on a synchronizer's first stage (meta), nor on a register of a generated clock.
proc may_end_chain {inst} {
    set name [timing_name $inst]
    return [expr {![dict exists $::generated_registers $name] && ![string match *.meta* $name]}]
}

# Move the nearest flop that may start or end a chain to that place
proc fix_chain_ends {order} {
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {[may_end_chain [lindex $order $index 0]]} {
            set order [linsert [lreplace $order $index $index] 0 [lindex $order $index]]
            break
        }
    }
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {[may_end_chain [lindex $order $index 0]]} {
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
            break
        }
    }
    return $order
}

# Find the registers of the port clocks other than the main one
# The main clock has the most registers. The constraints relate another port clock only to the
# main clock, so a hop from its registers into a divided clock would be timed at an edge
# relation that no one meant. Each chain therefore takes them as one run at its head and then
# enters the main clock at one of its own registers.
set main_clock ""
set main_count -1
foreach clock [all_clocks] {
    set count [llength [all_registers -clock $clock -edge_triggered]]
    if {![get_property $clock is_generated] && $count > $main_count} {
        set main_clock [get_full_name $clock]
        set main_count $count
    }
}
set other_registers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated] && [get_full_name $clock] ne $main_clock} {
        foreach cell [all_registers -clock $clock -edge_triggered] {
            dict set other_registers [get_full_name $cell] 1
        }
    }
}

# Order one chain, the other port clocks' run first
proc order_group {group far_x near_x} {
    set others {}
    set main {}
    foreach flop $group {
        if {[dict exists $::other_registers [timing_name [lindex $flop 0]]]} {
            lappend others $flop
        } else {
            lappend main $flop
        }
    }
    set order [fix_chain_ends [order_chain $main $far_x $near_x]]
    if {[llength $others] > 0} {
        set order [concat [fix_chain_ends [order_chain $others $far_x $near_x]] $order]
        puts "scan: [llength $others] registers of other port clocks lead the chain"
    }
    return $order
}

set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set chains [list [order_group [lindex $groups 0] 0.0 $split_x] [order_group [lindex $groups 1] $die_width $split_x]]

# Stitch each chain
# Each flop takes the output of the one before it, and the chain's output buffer takes the
# last flop's output in place of the constant that synthesis gave it.
set report [open $::env(REPORT_DIR)/5_1_scan_chains.rpt w]
puts $report "chain position flop clock inverted x_um y_um"
foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs index {0 1} {
    set previous [[$block findBTerm $scan_in] getNet]
    set length 0.0
    set last_x [lindex $chain 0 1]
    set last_y [lindex $chain 0 2]
    set position 0
    foreach flop $chain {
        lassign $flop inst x y
        set scan_pin [$inst findITerm SI]
        $scan_pin disconnect
        $scan_pin connect $previous
        set previous [[$inst findITerm QN] getNet]
        set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
        set last_x $x
        set last_y $y
        set clock [expr {[dict exists $generated_registers [timing_name $inst]] ? "generated" : "port"}]
        puts $report [format "%d %d %s %s %d %.2f %.2f" $index $position [$inst getName] $clock \
            [expr {$position % 2}] $x $y]
        incr position
    }

    set buffer [[[[$block findBTerm $scan_out] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: $scan_out is not driven by a buffer"
    }
    set constant [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts [format "scan: chain %d has %d flops from %s to %s, about %.0f um of wire, head %s, tail %s" \
        $index [llength $chain] $scan_in $scan_out $length [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]

    # Remove the tie cell once nothing reads it
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
        set tie [[lindex [$constant getITerms] 0] getInst]
        puts "scan: removed [$tie getName] ([[$tie getMaster] getName])"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $constant
    }
}
close $report

# Check the stitch
# Every flop on a chain reads a net that another flop or a scan input drives, and no flop
# reads its own output.
set looped 0
foreach flop [concat {*}$chains] {
    set inst [lindex $flop 0]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr looped
    }
}
if {$looped > 0} {
    error "scan: $looped chained flops still read their own output"
}

# Report the scan enable tree
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set enable_pins 0
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enable_pins
        }
    }
}
puts "scan: scan_en reaches $enable_pins scan enable pins through $buffers buffers and inverters"

check_layout
save_checkpoint -netlist
