# Band pins

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Return the names of the ports that match the patterns
proc port_names {args} {
    set names {}
    foreach port [get_ports $args] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Constrain one group of pins to a stretch of an edge, in bit order
proc pin_group {edge from to patterns} {
    set names [port_names {*}$patterns]
    set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge $from $to]
    set_io_pin_constraint -pin_names $names -group -order
    puts [format "pins: %3d on %-6s %7.2f to %7.2f um (%s)" [llength $names] $edge $from $to $patterns]
}

# Neighbor and sample inputs on the west edge
pin_group left [expr {0.70 * $height}] [expr {0.97 * $height}] {nb_in[*]}
pin_group left [expr {0.33 * $height}] [expr {0.64 * $height}] {din[*] din_valid}

# Corrected output and neighbor copy on the east edge
pin_group right [expr {0.62 * $height}] [expr {0.97 * $height}] {dout[*] dout_valid}
pin_group right [expr {0.03 * $height}] [expr {0.38 * $height}] {nb_out[*]}

# Clock, reset, kernel and capture pins in the southwest corner
pin_group bottom 1.0 [expr {0.42 * $width}] {clk_s div_rst rst_s test_mode scan_en corr_enable
    kern_load kern_apply kern_data[*] cap_start cap_source cap_ce cap_we cap_addr[*] cap_wdata[*]}

# Scan ports on the south edge
pin_group bottom [expr {0.55 * $width}] [expr {0.65 * $width}] {scan_in[*] scan_out[*]}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
