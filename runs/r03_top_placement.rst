Top placement
=============

Run R3 took the top level through detailed placement at commit ae69aca
(``make LEVEL=ndc_top report picture check-floorplan``, 4 threads), with the four partitions
as the routed views of run R4 and the six SRAMs by their typical views, so its timing is an
estimate. Clocks are ideal and parasitics come from placement.

An earlier attempt at commit fbc0ba6 stopped in the placement stage's constraint check::

    Warning: There are 8 output ports missing set_output_delay.
      scan_out[0]
      ...
    Error: global_place.tcl, 5 constraints: open endpoints or ports, unclocked registers, loose generated clocks or loops

The band's stitched views give scan_out timing arcs, and the functional SDC bounded those
ports only by a maximum delay, which leaves the timer no end point. A zero output delay on
clk_s now gives the bound its end point, as the resets already had (commit ae69aca).

Summary lines of ``reports/4_place_summary.rpt``::

    worst input    path    246.0 ps to u_band1/din[10]
    worst internal path    225.7 ps to u_core.read_value[22]$_DFFE_PP_/D
    worst output   path    260.1 ps to scan_out[2]
    clk_s    WNS    225.7 ps  TNS        0.0 ps  failing endpoints 0 of 2013 timed
    pclk     WNS   3953.5 ps  TNS        0.0 ps  failing endpoints 0 of 219 timed
    clk_h    WNS    309.7 ps  TNS        0.0 ps  failing endpoints 0 of 2046 timed
    clk_q    WNS    232.7 ps  TNS        0.0 ps  failing endpoints 0 of 15848 timed
    Vt mix: LVT 747 (2.2%), RVT 33011 (95.3%), SLVT 853 (2.5%, limit 28%)
    core 45378.8 um2, partitions 16597.4 um2, channels 2009.4 um2, margins 3483.0 um2
    SRAMs 7022.4 um2, top cells 5855.7 um2, taps 173.5 um2
    over the placeable area 55.3% (target 52%), over the core less partitions 44.7%

The floorplan check passed all six of its checks. Synthesis gave 25,505 cells with 9,191
registers at the top, the trainer about 19,900 of them, against the estimate of 17,000.

By the plan's measure of utilization the top starts below its 52% target, because the hub
is set by the SRAM row and the arms by the partitions, which came out smaller than
estimated (run R1). Not checked in this run: the clock tree, hold, routing and IR drop.
