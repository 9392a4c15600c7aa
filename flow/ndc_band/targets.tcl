# Band floorplan and scan targets

# Starting utilization of the netlist's cells over the core, taps left out
# The outline is rounded to two rows and eight sites, which moves the figure by under a point.
set utilization_target 0.58
set utilization_tolerance 0.01
set partition_masters {}

# Pin sides by function
# Each entry is a port pattern, the edge, and the stretch of that edge as shares of its length,
# counted from the south or west end.
set pin_targets {
    {nb_in*          left   0.50 1.00}
    {din*            left   0.25 0.75}
    {dout*           right  0.50 1.00}
    {nb_out*         right  0.00 0.50}
    {clk_s           bottom 0.00 0.50}
    {div_rst         bottom 0.00 0.50}
    {rst_s           bottom 0.00 0.50}
    {kern_*          bottom 0.00 0.50}
    {cap_*           bottom 0.00 0.50}
    {corr_enable     bottom 0.00 0.50}
    {test_mode       bottom 0.00 0.50}
    {scan_en         bottom 0.00 0.50}
    {scan_in*        bottom 0.00 1.00}
    {scan_out*       bottom 0.00 1.00}
}

# Macros and their orientations
set macro_orientations {}

# Layers
set top_signal_layer M5
set supply_pin_layer M5

# Every register a scan flop
set scan_masters {SDFH*}
set plain_flop_masters {DFFHQN* DFFHQx4* DFFLQ*}

# Scan chains
# Each entry is a chain's scan input and output. The chains end on port-clock registers and run their
# clocks in this order, with a lockup latch at each change.
set scan_chain_ports {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_port_clocks {clk_s}
set scan_run_order {clk_s clk_h clk_s}
