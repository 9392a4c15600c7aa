# Top floorplan and scan targets

# Starting utilization, top cells and SRAMs over the core less partitions and plain channels
# The hub grows in steps of one die grid (about 0.3 points), so the outline lands within a point.
set utilization_target 0.52
set utilization_tolerance 0.01
set partition_masters {ndc_band}

# Pin sides by function
# Each entry is a port pattern, the edge, and the stretch of that edge as shares of its length,
# counted from the south or west end. The notch edges are the vertical edge east of the west arm
# and the horizontal edge north of the south arm.
set pin_targets {
    {band3_din*      left              0.75 1.00}
    {band2_din*      left              0.50 0.80}
    {band1_din*      left              0.30 0.55}
    {band0_din*      left              0.05 0.30}
    {clk_s           left              0.00 0.15}
    {rst_n           left              0.00 0.15}
    {band3_dout*     notch_vertical    0.50 1.00}
    {band2_dout*     notch_vertical    0.00 0.50}
    {band1_dout*     notch_horizontal  0.70 1.00}
    {band0_dout*     notch_horizontal  0.85 1.00}
    {apb_*           bottom            0.00 0.60}
    {pclk            bottom            0.00 0.60}
    {presetn         bottom            0.00 0.60}
    {irq             bottom            0.00 0.60}
    {scan_*          bottom            0.00 0.60}
    {test_mode       bottom            0.00 0.60}
}

# Macros and their orientations
set macro_orientations {
    ndc_band         {R0}
    fakeram_256x128  {R0 MY}
    fakeram_256x64   {R0}
}

# Layers
set top_signal_layer M7
set supply_top_layer M9
set supply_pin_layer M9

# Every register a scan flop
set scan_masters {SDFH*}
set plain_flop_masters {DFFHQN* DFFHQx4* DFFLQ*}

# Scan chains of the top's own registers
# Each entry is a chain's scan input and output. The chains end on port-clock registers and run their
# clocks in this order, with a lockup latch at each change. Ports 7:0 carry the partitions' chains.
set scan_chain_ports {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
set scan_port_clocks {clk_s pclk}
set scan_run_order {pclk clk_s clk_h clk_q clk_s}

# Planned hops
# The band inputs' buffers and their reach from the ports, the reach of the pulse registers
# from their partition pins, the held neighbor hops, and their layers with the least share of
# each hop's route guides on them.
array set hop_buffer {0 BUFx12f_ASAP7_75t_L 1 BUFx12f_ASAP7_75t_L 2 BUFx4_ASAP7_75t_L 3 BUFx4_ASAP7_75t_L}
set hop_buffer_reach 6.0
set pulse_pins {kern_apply kern_load div_rst rst_s}
array set pulse_reach {0 5.0 1 25.0 2 5.0 3 25.0}
set held_neighbors {3 2 1 0}
set hop_layers {M6 M7}
set hop_layer_share 0.9
set hop_layer_share_short 0.5
