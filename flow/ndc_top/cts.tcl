# Top clock tree

# Aim every clock at the latest clock's own arrival
# The tree stage raises the target to the latest mean arrival after tapping, which was clk_q's
# 492.6 ps in the first build of release 1.3. A fixed target above it only adds delay ahead of
# every tree, and the clk_s insertion limit then binds in the partitions.
set insertion_target 0.0

# Keep the trunk nets short
# The tree stage's estimate misses the routed delay of a long trunk net by a share that grows
# with its length. At 1,250 MHz the clk_q trunk nets spanned up to 172 um, their wire delay
# came out up to 28% above the estimate, and the trainer's registers 11.1 ps later than the
# estimate on average, over the 10 ps target (run R45). Trunk nets are split at 100 um.
lappend cts_options -distance_between_buffers 100

# Start each port clock's register tree behind its root mux
proc clock_root_net {clock} {
    set root_muxes {clk_s u_clock_reset.u_root_mux pclk u_clock_reset.u_pclk_mux}
    set name [get_full_name $clock]
    if {![dict exists $root_muxes $name]} {
        return [get_nets -of_objects [get_property $clock sources]]
    }
    return [get_nets -of_objects [clock_mux_output [dict get $root_muxes $name]]]
}

# Give the divider registers their own clock driver
set divider_clock_buffer BUFx6f_ASAP7_75t_L

# Place the dividers beside the root mux
# The placer puts the divider registers and their bypass muxes by their data loads, which
# once left them 40 um from the root mux, and both divided trees then started about 40 ps
# late. They go where the divided trees begin, next to the root mux, and are legalized there.
set root_cell [get_cells -of_objects [clock_mux_output u_clock_reset.u_root_mux]]
set root_location [[odb::dbBlock_findInst [ord::get_db_block] [get_full_name $root_cell]] getLocation]
set moved {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        continue
    }
    foreach cell [get_fanin -to [get_property $clock sources] -flat -only_cells] {
        set name [get_full_name $cell]
        if {$name ne [get_full_name $root_cell] && $name ni $moved} {
            [odb::dbBlock_findInst [ord::get_db_block] $name] setLocation {*}$root_location
            lappend moved $name
        }
    }
}
puts "cts: [llength $moved] divider and mux cells placed beside the root mux ($moved)"

detailed_placement

# Partition insertion behind its clock pin
# Each partition pin aims ahead of the target by the mean clk_s arrival that the routed
# partition's own report gives at SS, which can differ from its view by 10 to 30 ps.
set band_report build/ndc_band/reports/6_final_func_SS.rpt
set report [open $band_report]
if {![regexp -line {^clk_s +insertion +([0-9.]+) ps mean} [read $report] -> band_insertion]} {
    error "cts: no clk_s insertion in $band_report"
}
close $report
set macro_insertion [list ndc_band $band_insertion]
puts "cts: partition registers $band_insertion ps behind the clock pin"

# Keep the channel hops plain
# The hops from band 1 to band 0 and from band 3 to band 2 cross a channel without rows, as
# wire alone. Placement repair buffers them on both sides of the channel, so those buffers go
# here and no later repair may add any. The capturing band holds the hops' hold margin.
foreach receiver {u_band0 u_band2} {
    set hop_buffers {}
    foreach pin [get_pins $receiver/nb_in*] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        while {![string match u_band*/nb_out* [get_full_name $driver]]} {
            set cell [get_cells -of_objects $driver]
            if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
                error "cts: [get_full_name $pin] is driven through [get_full_name $cell], not a buffer"
            }
            lappend hop_buffers [get_full_name $cell]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
    }
    if {[llength $hop_buffers] > 0} {
        remove_buffers {*}$hop_buffers
    }
    set_dont_touch [get_nets -of_objects [get_pins $receiver/nb_in*]]
    puts "cts: [llength $hop_buffers] buffers taken off the neighbor hops into $receiver"
}
