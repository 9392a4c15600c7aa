# Planned hops of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes that a planned cell must not overlap
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        set box [$inst getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc overlaps {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# Place a cell FIRM at the free site nearest a point in microns
# Rows are searched outward from the point, and within a row the sites on both sides of it.
proc place_beside {inst x y} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set target_x [expr {round($x * $::dbu)}]
    set target_y [expr {round($y * $::dbu)}]
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target_y)}]
        if {$best ne "" && $row_distance >= [lindex $best 0]} {
            continue
        }
        set step [$row getSpacing]
        set first [$box xMin]
        set last [expr {[$box xMax] - $width}]
        if {$last < $first} {
            continue
        }
        set centre [expr {$first + round(double($target_x - $width / 2 - $first) / $step) * $step}]
        set centre [expr {min(max($centre, $first), $first + ($last - $first) / $step * $step)}]
        for {set offset 0} {$offset <= [$box xMax] - $first} {incr offset $step} {
            set found ""
            foreach site_x [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
                if {$site_x < $first || $site_x > $last} {
                    continue
                }
                if {![overlaps $site_x [$box yMin] [expr {$site_x + $width}] [$box yMax]]} {
                    set found $site_x
                    break
                }
            }
            if {$found ne ""} {
                set distance [expr {$row_distance + abs($found + $width / 2 - $target_x)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $found [$box yMin] [$row getOrient]]
                }
                break
            }
            if {$best ne "" && $row_distance + $offset >= [lindex $best 0]} {
                break
            }
        }
    }
    if {$best eq ""} {
        error "hops: no free site for [$inst getName] near $x $y"
    }
    lassign $best distance site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    lappend ::taken [list $site_x $site_y [expr {$site_x + $width}] [expr {$site_y + $height}]]
    return [expr {$distance / double($::dbu)}]
}

# Centre of a pin or port in microns
proc term_centre {term} {
    set box [$term getBBox]
    return [list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]]
}

# Buffer each band input beside its port
# The buffer drives the wire across the hub on M6 and M7, and the port sees one buffer input.
set hop_buffer_far BUFx12f_ASAP7_75t_L
set hop_buffer_near BUFx4_ASAP7_75t_L
set hop_nets {}
set hop_buffers {}
foreach band {0 1 2 3} {
    set inst [$block findInst u_band$band]
    set edge_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set buffer [expr {$edge_x > $hub_width / 2 ? $hop_buffer_far : $hop_buffer_near}]
    foreach port [lsort -dictionary [lmap term [$block getBTerms] \
            {expr {[string match "band${band}_din*" [$term getName]] ? [$term getName] : [continue]}}]] {
        set name [string map {[ _ ] {}} hop_$port]
        lassign [term_centre [$block findBTerm $port]] port_x port_y
        set new [insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [get_ports $port]] \
            -buffer_name $name -net_name ${name}_wire]
        set cell [$block findInst [get_full_name $new]]

        # Name the buffer after its port and its net after the buffer
        # A net and a cell of the same name break the netlist that sign-off writes.
        $cell rename $name
        [[$cell findITerm Y] getNet] rename ${name}_wire
        place_beside $cell $port_x $port_y
        lappend hop_buffers [$cell getName]
        lappend hop_nets ${name}_wire
    }
    puts "hops: [llength [band_ports $band din*]] inputs of u_band$band buffered with $buffer beside their ports"
}
# Hold the buffers and their hops
# The net from each port to its buffer stays open, because the hold repair adds the
# shift-mode hold delay of bands 3 and 2 there. The hops get no layer range: the router puts
# them on M6 by itself, and a range on M6 and M7 crowded the SRAM channels and slowed the
# clk_h trunks there by 5 ps over the tree stage's estimate.
set_dont_touch [get_cells $hop_buffers]
set_dont_touch [get_nets $hop_nets]

# Place the last register of each band pulse beside the band pin
# kern_apply, kern_load, div_rst and rst_s reach the four bands on one edge, so each register
# stands at its pin and the hops from it are short and alike in every band.
set pulse_inverter INVx2_ASAP7_75t_L
foreach band {0 1 2 3} {
    foreach pin_name {kern_apply kern_load div_rst rst_s} {
        set iterm [[$block findInst u_band$band] findITerm $pin_name]
        lassign [term_centre $iterm] pin_x pin_y

        # Walk back through inverters and buffers to the register
        set chain {}
        set net [$iterm getNet]
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [llength $chain] > 4} {
                error "hops: u_band$band/$pin_name is not driven by a register"
            }
            lappend chain $driver
            set master [[$driver getMaster] getName]
            if {[regexp {^S?DF} $master]} {
                break
            }
            if {![regexp {^(BUF|INV)} $master]} {
                error "hops: u_band$band/$pin_name is driven by [$driver getName] ($master), not a register"
            }
            set net [[lindex [lmap input [$driver getITerms] {expr {[$input isInputSignal] ? $input : [continue]}}] 0] getNet]
        }

        # Size the driver for the hop, then place the chain from the pin back
        set driver [lindex $chain 0]
        if {[regexp {^INV} [[$driver getMaster] getName]]} {
            $driver swapMaster [[ord::get_db] findMaster $pulse_inverter]
            set_dont_touch [get_cells [$driver getName]]
            odb::dbIntProperty_create $driver planned_hop 1
        }
        foreach cell $chain {
            set distance [place_beside $cell $pin_x $pin_y]
            puts [format "hops: %s placed %.1f um from u_band%d/%s" [$cell getName] $distance $band $pin_name]
        }
        set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
}

# Keep the stacked neighbor hops as plain wire on M6 and M7
# Bands 3 to 2 and 1 to 0 run the partition's length in 24 to 27 ps unbuffered. The corner
# hop from band 2 to band 1 stays open to hold repair.
set neighbor_nets {}
foreach from {3 1} {
    foreach iterm [[$block findInst u_band$from] getITerms] {
        if {[string match nb_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend neighbor_nets [[$iterm getNet] getName]
        }
    }
}
set_dont_touch [get_nets $neighbor_nets]
keep_net_layers $neighbor_nets M6-M7
