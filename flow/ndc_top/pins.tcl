# Pin placement

# Ports of a band by name pattern
proc band_ports {band pattern} {
    set ports {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match "band${band}_$pattern" [$term getName]]} {
            lappend ports $term
        }
    }
    return $ports
}

# Centre of the partition pin that a port feeds or is fed by
proc partition_pin_centre {band port} {
    set pin_name [string range [$port getName] [string length "band${band}_"] end]
    set iterm [[[ord::get_db_block] findInst u_band$band] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "floorplan: u_band$band has no pin $pin_name"
    }
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# Put a pin inside an edge on the track nearest a point
# The notch edges are not edges of the bounding box, so every band pin is placed by its centre.
set pin_depth 0.084
proc place_on_track {name layer x y} {
    set track_pitch 0.048
    set track_offset 0.012
    set half_depth [expr {$::pin_depth / 2.0}]
    if {$layer eq $::pin_layer_horizontal} {
        set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
        set x [expr {$x == 0 ? $half_depth : $x - $half_depth}]
        set size [list $::pin_depth 0.024]
    } else {
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        set y [expr {$y == 0 ? $half_depth : $y - $half_depth}]
        set size [list 0.024 $::pin_depth]
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

# Put each port level with its partition pin on a vertical edge
proc place_level_with_pins {band pattern edge_x} {
    foreach port [band_ports $band $pattern] {
        lassign [partition_pin_centre $band $port] pin_x pin_y
        place_on_track [$port getName] $::pin_layer_horizontal $edge_x $pin_y
    }
}

# Place band inputs on the west edge
# Bands 1 and 0 enter the hub at their own heights and cross it straight.
foreach band {0 1 2 3} {
    place_level_with_pins $band din* 0
}

# Place outputs of bands 3 and 2 on the notch's vertical edge
foreach band {2 3} {
    place_level_with_pins $band dout* $hub_width
}

# Place outputs of bands 1 and 0 on the notch's horizontal edge
# Band 0 rises through the east margin, so its ports take the east end and band 1's follow west of them.
set port_pitch 0.096
set x [expr {$die_width - $core_inset}]
foreach band {0 1} {
    set ports {}
    foreach port [band_ports $band dout*] {
        lappend ports [list [lindex [partition_pin_centre $band $port] 1] [$port getName]]
    }
    foreach entry [lsort -real -decreasing -index 0 $ports] {
        set x [expr {$x - $port_pitch}]
        place_on_track [lindex $entry 1] $pin_layer_vertical $x $hub_height
    }
}

# Place clock and reset beside the clock root in the hub's south part
set clock_y [expr {$sram_y / 2.0}]
place_on_track clk_s $pin_layer_horizontal 0 $clock_y
place_on_track rst_n $pin_layer_horizontal 0 [expr {$clock_y + 2.0}]

# Keep APB and test ports on the hub's south edge
set apb_ports {}
set test_ports {}
foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[string match apb_* $name] || $name in {pclk presetn irq}} {
        lappend apb_ports $name
    } elseif {[string match scan_* $name] || $name eq "test_mode"} {
        lappend test_ports $name
    }
}
set apb_east [expr {0.6 * $hub_width}]
set_io_pin_constraint -pin_names $apb_ports -region bottom:[expr {2 * $core_inset}]-$apb_east
set_io_pin_constraint -pin_names $test_ports -region bottom:$apb_east-[expr {$hub_width - 2 * $core_inset}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
