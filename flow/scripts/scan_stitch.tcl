# Scan chain stitching by clock and leaf

source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
open_checkpoint FF
read_corner_views FF
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan ports, run order and cells
# The runs go from the faster clock to the slower one, and the chain closes on a short run
# of the port clock, so only that last change of clock goes from slow to fast.
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set run_clocks {pclk clk_s clk_h clk_q}
set port_clocks {pclk clk_s}
set tail_clock clk_s
set lockup_cell DLLx1_ASAP7_75t_R
set port_buffer BUFx4_ASAP7_75t_L
set bin_width 5.0
set group_column_width 20.0
set flop_column_width 3.0
level_hook scan_stitch

# Return the timer's name of an instance, without the escapes of the database
proc timing_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Return the centre of an instance in microns
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the registers that feed a generated clock
# Their output is a clock net, so they keep their own scan input and stay off the chains.
set clock_registers {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach pin [get_fanin -to [get_property $clock sources] -flat -startpoints_only] {
        dict set clock_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
}

# Collect the scan flops of each clock with their leaf net and arrival
# The arrival is midway between early and late at FF, where hold is checked, which is the
# arrival before derate.
set flop_clock {}
set flops_of {}
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $cell_name]
        if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL" || [dict exists $clock_registers $cell_name]} {
            continue
        }
        if {[dict exists $flop_clock $cell_name]} {
            error "scan: $cell_name is clocked by both [dict get $flop_clock $cell_name] and $name"
        }
        if {$name ni $run_clocks} {
            error "scan: $cell_name is clocked by $name, which has no run in the chain order"
        }
        dict set flop_clock $cell_name $name
        set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        set leaf [[$inst findITerm CLK] getNet]
        dict lappend flops_of $name [list $inst $leaf $arrival {*}[centre $inst]]
    }
}
set loose 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $flop_clock [timing_name $inst]]
            && ![dict exists $clock_registers [timing_name $inst]]} {
        incr loose
        puts "scan: [timing_name $inst] has no functional clock"
    }
}
if {$loose > 0} {
    error "scan: $loose scan flops have no functional clock"
}
foreach clock $run_clocks {
    if {[dict exists $flops_of $clock]} {
        puts "scan: $clock has [llength [dict get $flops_of $clock]] scan flops"
    }
}
puts "scan: [dict size $clock_registers] clock divider registers stay off the chains ([dict keys $clock_registers])"

# Group the flops of one clock by leaf net
# Each group is a list of leaf name, mean arrival, centre x, centre y and its flops.
proc leaf_groups {flops} {
    set members {}
    foreach flop $flops {
        dict lappend members [[lindex $flop 1] getName] $flop
    }
    set groups {}
    dict for {leaf group} $members {
        set count [llength $group]
        set arrival [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 2}]] / $count}]
        set x [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 3}]] / $count}]
        set y [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 4}]] / $count}]
        lappend groups [list $leaf $arrival $x $y $group]
    }
    return $groups
}

# Split a clock's groups between the two chains by x, with the given count in the west chain
# The group that straddles the count is split by the x of its flops.
proc split_groups {groups west_count} {
    set west {}
    set east {}
    set taken 0
    foreach group [lsort -real -index 2 $groups] {
        set flops [lindex $group 4]
        set room [expr {$west_count - $taken}]
        if {$room >= [llength $flops]} {
            lappend west $group
            incr taken [llength $flops]
        } elseif {$room <= 0} {
            lappend east $group
        } else {
            set sorted [lsort -real -index 3 $flops]
            lappend west [lreplace $group 4 4 [lrange $sorted 0 [expr {$room - 1}]]]
            lappend east [lreplace $group 4 4 [lrange $sorted $room end]]
            incr taken $room
        }
    }
    return [list [leaf_groups [concat {*}[lmap group $west {lindex $group 4}]]] \
        [leaf_groups [concat {*}[lmap group $east {lindex $group 4}]]]]
}

# Order items along columns, up and down in turn
# x and y are at the given indices of each item.
proc serpentine {items x_index y_index width} {
    if {[llength $items] == 0} {
        return {}
    }
    set x_min [tcl::mathfunc::min {*}[lmap item $items {lindex $item $x_index}]]
    set columns {}
    foreach item $items {
        dict lappend columns [expr {int(([lindex $item $x_index] - $x_min) / $width)}] $item
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -real -index $y_index [dict get $columns $column]]
        if {!$upward} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        set upward [expr {!$upward}]
    }
    return $order
}

# Check whether a flop may start or end a chain
proc may_end_chain {flop} {
    set name [timing_name [lindex $flop 0]]
    return [expr {[dict get $::flop_clock $name] in $::port_clocks && ![string match *.meta* $name]}]
}

# Check whether a flop may end a run ahead of a lockup latch
# A synchronizer's first stage must feed its second stage alone, and a latch's D counts as a
# load where a flop's scan input does not. In one build of release 1.3 a pclk run ended on
# u_apb.u_core_sync.meta[2], and sign-off's crossing check failed.
proc may_end_run {flop} {
    return [expr {![string match *.meta* [timing_name [lindex $flop 0]]]}]
}

# Move the nearest flop that may end the run to its end, or to its start
proc end_on_allowed {flops at_end {allowed may_end_chain}} {
    set indices [expr {$at_end ? [lreverse [lsearch -all $flops *]] : [lsearch -all $flops *]}]
    foreach index $indices {
        if {[$allowed [lindex $flops $index]]} {
            set flop [lindex $flops $index]
            set flops [lreplace $flops $index $index]
            return [expr {$at_end ? [concat $flops [list $flop]] : [concat [list $flop] $flops]}]
        }
    }
    error "scan: no flop of the run may end a chain"
}

# Order one clock's groups of one chain
# Groups are taken in bins of arrival, the latest first, and along columns inside a bin, so a
# hop between groups never launches more than a bin earlier than it captures. A run that
# hands over to a faster clock on a shared edge ends on its latest group instead, which then
# clocks the lockup latch.
proc order_run {groups {end_on_latest 0}} {
    if {[llength $groups] == 0} {
        return {}
    }
    if {$end_on_latest && [llength $groups] > 1} {
        set groups [lsort -real -decreasing -index 1 $groups]
        return [concat [order_run [lrange $groups 1 end]] [order_run [lrange $groups 0 0]]]
    }
    set latest [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
    set bins {}
    foreach group $groups {
        dict lappend bins [expr {int(($latest - [lindex $group 1]) / $::bin_width)}] $group
    }
    set order {}
    foreach bin [lsort -integer [dict keys $bins]] {
        foreach group [serpentine [dict get $bins $bin] 2 3 $::group_column_width] {
            lappend order {*}[serpentine [lindex $group 4] 3 4 $::flop_column_width]
        }
    }
    return $order
}

# Build the runs of one chain
# The tail is the chain's clk_s group with the earliest arrival, so the hop into it from the
# slower clock launches late and captures early.
proc chain_runs {groups_of} {
    set runs {}
    set tail {}
    foreach clock $::run_clocks {
        if {![dict exists $groups_of $clock]} {
            continue
        }
        set groups [dict get $groups_of $clock]
        if {$clock eq $::tail_clock && [llength $groups] > 1} {
            set groups [lsort -real -index 1 $groups]
            set tail [lindex $groups 0]
            set groups [lrange $groups 1 end]
        }
        if {[llength $groups] > 0} {
            lappend runs [list $clock $groups]
        }
    }
    if {$tail eq ""} {
        error "scan: the chain has no $::tail_clock group left for its tail"
    }
    set ordered {}
    foreach run $runs {
        lassign $run clock groups
        set flops [order_run $groups [expr {$run eq [lindex $runs end]}]]
        lappend ordered [list $clock [end_on_allowed $flops 1 may_end_run]]
    }
    lappend ordered [list $::tail_clock [end_on_allowed [order_run [list $tail]] 1]]
    lset ordered 0 1 [end_on_allowed [lindex $ordered 0 1] 0]
    return $ordered
}

# Split every clock between the two chains
# The west chain takes half of each clock, rounded so that the chains differ by one flop at
# most.
set scan_inputs [lsort -dictionary [lmap port [get_ports $scan_in_ports] {get_full_name $port}]]
set scan_outputs [lsort -dictionary [lmap port [get_ports $scan_out_ports] {get_full_name $port}]]
if {[llength $scan_inputs] != 2 || [llength $scan_outputs] != 2} {
    error "scan: two scan inputs and two scan outputs expected"
}
set total [tcl::mathop::+ {*}[lmap clock [dict keys $flops_of] {llength [dict get $flops_of $clock]}]]
set deficit [expr {$total / 2}]
set west_counts {}
foreach clock $run_clocks {
    if {[dict exists $flops_of $clock]} {
        set count [llength [dict get $flops_of $clock]]
        dict set west_counts $clock [expr {$count / 2}]
        incr deficit [expr {-($count / 2)}]
    }
}
foreach clock $run_clocks {
    if {$deficit > 0 && [dict exists $flops_of $clock] && [llength [dict get $flops_of $clock]] % 2 == 1} {
        dict incr west_counts $clock
        incr deficit -1
    }
}
set chain_groups [list {} {}]
foreach clock $run_clocks {
    if {![dict exists $flops_of $clock]} {
        continue
    }
    lassign [split_groups [leaf_groups [dict get $flops_of $clock]] [dict get $west_counts $clock]] west east
    foreach index {0 1} groups [list $west $east] {
        if {[llength $groups] > 0} {
            set entry [lindex $chain_groups $index]
            dict set entry $clock $groups
            lset chain_groups $index $entry
        }
    }
}

# Create a lockup latch between two runs
# The latch takes the launching flop's leaf net as its clock, so it is transparent while the
# launching clock is low and holds the bit through the high phase, when the next run's tree
# may already have clocked it away.
set lockup_master [[ord::get_db] findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
    error "scan: no master $lockup_cell"
}
proc add_lockup {chain number launch data} {
    set name scan_lockup_${chain}_$number
    set latch [odb::dbInst_create $::block $::lockup_master $name]
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm D] connect $data
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    set location [$launch getLocation]
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    return [list $latch $output]
}

# Stitch each chain
# Each flop takes the output of the element before it, and the chain's output buffer takes
# the last flop's output in place of the constant that synthesis gave it.
set report [open $::env(REPORT_DIR)/5_2_scan_chains.rpt w]
puts $report "chain element bit instance kind clock leaf x_um y_um"
set lockups {}
foreach index {0 1} scan_in $scan_inputs scan_out $scan_outputs {
    set runs [chain_runs [lindex $chain_groups $index]]
    set previous [[$block findBTerm $scan_in] getNet]
    set element 0
    set bit 0
    set latches 0
    set length 0.0
    set last_place ""
    set last_flop ""
    set summary {}
    foreach run $runs {
        lassign $run clock flops
        if {$last_flop ne ""} {
            lassign [add_lockup $index $latches $last_flop $previous] latch previous
            lappend lockups $latch
            lassign [centre $last_flop] x y
            puts $report [format "%d %d - %s lockup %s %s %.2f %.2f" $index $element [$latch getName] \
                [dict get $flop_clock [timing_name $last_flop]] [[[$latch findITerm CLK] getNet] getName] $x $y]
            incr element
            incr latches
        }
        foreach flop $flops {
            lassign $flop inst leaf arrival x y
            set scan_pin [$inst findITerm SI]
            $scan_pin disconnect
            $scan_pin connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$last_place ne ""} {
                set length [expr {$length + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
            }
            set last_place [list $x $y]
            set last_flop $inst
            puts $report [format "%d %d %d %s flop %s %s %.2f %.2f" $index $element $bit [$inst getName] $clock \
                [$leaf getName] $x $y]
            incr element
            incr bit
        }
        lappend summary "$clock [llength $flops]"
    }

    set buffer [[[[$block findBTerm $scan_out] getNet] getFirstOutput] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan: $scan_out is not driven by a buffer"
    }
    set constant [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous
    puts [format "scan: chain %d has %d flops and %d lockup latches from %s to %s, about %.0f um of wire, runs %s" \
        $index $bit $latches $scan_in $scan_out $length [join $summary ", "]]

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
# Every chained flop reads a net that another element or a scan input drives.
set looped 0
foreach flop_name [dict keys $flop_clock] {
    set inst [$block findInst $flop_name]
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
        incr looped
    }
}
if {$looped > 0} {
    error "scan: $looped chained flops still read their own output"
}

# Buffer each scan input that now meets a flop
# Every data port meets only buffers, as the tree stage gave the other ports.
set port_buffers 0
foreach port [get_ports $scan_in_ports] {
    set net [get_nets -of_objects $port]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0 && ![get_property [get_lib_cells -of_objects [get_cells -of_objects [lindex $loads 0]]] is_buffer]} {
        insert_buffer -buffer_cell $port_buffer -net $net -buffer_name scan_port_buffer -net_name scan_port_net
        incr port_buffers
    }
}
puts "scan: $port_buffers scan input buffers"

# Give the scan path a buffer of its own at the planned hops
# A register that drives a planned hop keeps that net to the hop alone, so that repair never
# buffers the hop for the scan wire to the next register of its chain.
set scan_taps 0
foreach inst [$block getInsts] {
    if {[odb::dbIntProperty_find $inst planned_hop] eq "NULL"} {
        continue
    }
    foreach input [$inst getITerms] {
        set net [$input getNet]
        if {![$input isInputSignal] || $net eq "NULL"} {
            continue
        }
        set others {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                lappend others [get_pins [timing_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
            }
        }
        if {[llength $others] > 0} {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell $port_buffer -load_pins $others -buffer_name scan_tap -net_name scan_tap_net \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr scan_taps
        }
        set_dont_touch [get_nets [timing_name $net]]
    }
}
puts "scan: $scan_taps scan paths taken off the planned hops through buffers of their own"

# Connect and legalize the latches and buffers
# The latches keep their cell through repair.
global_connect
set_dont_touch [lmap latch $lockups {get_cells [timing_name $latch]}]
estimate_parasitics -placement
repair_design
detailed_placement
check_layout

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

# Report and save
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_checkpoint -netlist
