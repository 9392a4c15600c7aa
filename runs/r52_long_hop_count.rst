The top's long hops in release 2.0
==================================

Run R52 counts every top-level net group of release 2.0's layouts (run R50, commit 9872259)
that runs further than 50 um between a port, a register, an SRAM and a partition pin. It is the
count that the plan of the top's long hops (Ironstone-NDC specification, Floorplan, Long hops)
starts from.

Method
------

``make LEVEL=ndc_top long-hops`` (flow/checks/long_hops.tcl and long_hops.py, added in this
run) walks each partition pin and each port of the routed top through buffers and inverters
alone to the cell at the other end, and times every such hop in four sessions: SS and FF at
each grade, on the layout's extracted parasitics. A hop's span is the distance between its two
ends, its wire the routed length of its nets, and its layers the share of that wire on each
layer, read from the DEF. Delay is the arrival at the far end less the arrival at the near end
at SS, and slack is the worst at the far end, setup at SS and hold at FF. Sign-off's setup
slack of each far end is read from sign-off's timing tables of R50 for comparison. With
``HOPS_STAGE=place`` the same count runs on the placed layout with the router's estimates and
ideal clocks.

The full tables are ``runs/r52/final_groups.tsv`` and ``runs/r52/place_groups.tsv``, written
by that command on R50's build. 61 of 98 groups run further than 50 um. The APB ports reach
their registers within 11 um, so the APB path has no long hop.

Results
-------

.. list-table:: Long groups of R50, worst bit of each group (routed, SS for delay and setup, FF for hold)
   :header-rows: 1
   :widths: 18 8 8 18 9 17 8 14

   * - Group
     - Span (um)
     - Wire (um)
     - Layers
     - Repeaters a bit
     - Repeater cells
     - Delay (ps)
     - Setup 1,125 / 1,250, hold (ps)
   * - din, bands 0 and 1 (64 bits each)
     - 131.9
     - 186 to 202
     - M6 68 to 70%, M4 13 to 17%, M7 9 to 10%
     - 3 to 7
     - 611 SLVT buffers, BUFx6f, BUFx3 and BUFx12f
     - 143 to 150
     - +129 / +41 (band 1), +447
   * - din_valid, bands 0 and 1
     - 131.9
     - 139 to 156
     - M6 75 to 84%
     - 3 to 4
     - BUFx6f SLVT
     - 91 to 98
     - +151 / +65, +439
   * - din and din_valid, bands 2 and 3
     - 26.3
     - under 50
     - not counted
     -
     -
     -
     -
   * - nb_out to nb_in, bands 3 to 2 and 1 to 0
     - 126.5
     - 142 to 149
     - M6 76 to 77%, M7 20 to 22%
     - 0
     - none
     - 24 to 27
     - +505 / +418, +101
   * - kern_apply, bands 1 and 3
     - 54 to 56
     - 59 to 97
     - M2 to M7
     - 3 to 4
     - BUFx2, BUFx3, INVx1
     - 139 to 148
     - +473 / +387, +98
   * - kern_load, bands 0, 1 and 3
     - 55 to 158
     - 101 to 177
     - M2 to M7
     - 4 to 8
     - BUFx2, INVxp67 SLVT, HB1xp67 SLVT
     - 135 to 289
     - +209 / +123, +85
   * - div_rst and rst_s, bands 1 and 3
     - 55 to 69
     - 58 to 113
     - M2 to M7
     - 3 to 4
     - BUFx2, BUFx3, INVx1
     - 126 to 188
     - +410 / +323, +101
   * - cap_start, cap_source, corr_enable, bands 0, 1 and 3
     - 37 to 144
     - 52 to 184
     - M2 to M7
     - 2 to 8
     - BUFx2, BUFx3, INVx1
     - 67 to 292
     - +226 / +212, +65
   * - kern_data (90 bits a band)
     - 26 to 70
     - 56 to 148
     - M2 to M7, M6 and M7 14 to 53%
     - 1 to 8
     - INVx1, BUFx2, BUFx3
     - 82 to 304
     - +283 / +196, +35
   * - cap_wdata to the capture SRAMs (128 bits a band)
     - 72 to 156
     - 74 to 191
     - M2 to M7, M5 16 to 43%
     - 2 to 8
     - BUFx2, BUFx3, HB1xp67 SLVT
     - 197 to 376
     - +248 / +164, +7.9
   * - cap_addr, cap_ce, cap_we to the capture control
     - 86 to 200
     - 98 to 211
     - M2 to M7
     - 3 to 7
     - BUFx2, BUFx3, HB1xp67 SLVT
     - 191 to 316
     - +226 / +140, +54
   * - dout and dout_valid of band 0 to the notch edge
     - 72 to 74
     - 71 to 81
     - M3 38 to 54%, M5 40 to 48%
     - 2 to 4
     - BUFx2, BUFx3
     - 80 to 216
     - +211 / +125, +353
   * - scan_in, scan_out, scan_en, test_mode
     - 63 to 268
     - 93 to 790
     - M2 to M7
     - 1 to 27
     - BUFx3, BUFx5, BUFx2
     - shift mode
     - +97 at 1,250 MHz (scan_out of band 3)
   * - rst_n to its synchronizer
     - 124.5
     - 124.8
     - M5 62%
     - 2
     - BUFx2, BUFx3
     - 101
     - +754 / +665, not timed

The din hops of bands 0 and 1 set the top's setup at 1,250 MHz (+40.9 ps at sign-off, band 1,
against +42.7 ps in the flow's own timing of the same layout). Each bit crosses the hub through
three to seven SLVT buffers that the placer and the repair passes put wherever they chose, on
M6 for about 70% of its wire. The neighbor hops, which no pass buffers, cross the same distance
on M6 and M7 alone in 24 to 27 ps. The din hops take 143 to 150 ps.

The placed layout shows why no pass held them. With ideal clocks at placement the din hops of
bands 0 and 1 had +222 and +231 ps of setup at 1,250 MHz, because the tree later brings clk_s to
the partition pins about 300 ps before the top's registers, which the input budgets count from.
The repair passes after the tree then met the budget with SLVT buffers, and the result depends
on where the placer had left the cells. The estimate at placement put the hop at 249 to 251 ps,
and the routed hop was 143 to 150 ps, so neither the estimate nor the placement set it.

kern_apply reaches band 2 from 4 um away and bands 1 and 3 from 54 and 56 um, so its arrival
spreads by 88.1 ps at SS (flat timing of R50). kern_load spans up to 158 um (band 0), and
div_rst and rst_s up to 69 um.

Of the top's 3,259 SLVT cells (8.4% of 38,938), 1,113 are HB1xp67 cells that the setup repair
used as buffers, because opening the SLVT cells for that repair also lifts the bar on the
SLVT cells of the ``*xp*`` sizes. 611 are buffers of the din hops of bands 0 and 1.

What was not run
----------------

The count was seen to fail, as it must, on a session table without its delay column, on one
without hops, and on a hop whose net is not in the DEF. It reads the routed layout and
sign-off's timing tables of R50 only. It times shift mode
for the scan groups alone, and leaves the scan enable and test_mode trees, which are held
constant in functional mode, without slack.
