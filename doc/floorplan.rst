=======================
Ironstone-NDC floorplan
=======================

The top level ``ndc_top`` is an L-shaped die with the notch at the northeast corner, where
the recombination filter abuts it. The southwest rectangle, the hub, holds the six SRAMs in
one row and the top's own logic below them. The west arm above the hub holds ``u_band3``
over ``u_band2``, and the south arm east of the hub holds ``u_band1`` over ``u_band0``. The
four partitions are hardened once and placed R0, so samples flow west to east through each
of them. The layout follows Ironstone-NDC specification, Floorplan, and the design review
findings DR5, DR17, DR19 and DR20.

.. figure:: images/ndc_top_floorplan.png
   :width: 100%

   The top of run R25 (commit 1c983b7) after the power grid, drawn by ``make LEVEL=ndc_top
   floorplan-picture``, with the supply nets hidden. Partitions are red, SRAMs green, and the hatched strips are the two plain
   channels.

The floorplan is built by the level files in ``flow/ndc_top/``, which the generic floorplan
and power grid stages source. The figures below are printed by those scripts when you run
the stages, and every object is found by query (partitions and SRAMs by master, ports by
name pattern). ``utilization.tcl`` and ``bumps.tcl`` measure the placed layout and write the
bump feed points.


Deriving the outline
====================

The outline follows the derivation in Ironstone-NDC specification (Floorplan). Its inputs
are the partition abstract, the two SRAM masters and the top's cell area after synthesis
and the scan flop swap, all read from the design by ``outline.tcl``. The values below are
those of run R25 (commit 1c983b7), the sign-off run of release 1.1. The margins, channels,
strips and grids are set in ``settings.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Input
     - Value
     - Source
   * - partition (W_p x H_p)
     - 99.36 x 41.04 um
     - the partition's abstract (run R25)
   * - capture SRAM, kernel SRAM
     - 16.72 x 84, 16.72 x 42 um
     - fakeram_256x128, fakeram_256x64
   * - top cell area
     - 5,048.5 um²
     - netlist after the scan flop swap
   * - port margin, plain channel, SRAM pin channel
     - 6, 10, 14 um
     - DR17, the specification's limit of 12 um, DR5
   * - hub south strip, hub top strip
     - 12, 6 um
     - settings
   * - core inset
     - 1.08 um
     - settings
   * - die, partition and SRAM grids
     - 0.54, 0.192 and 2.16 um
     - settings

The script runs these steps.

1. Lay out the SRAM row from west to east. Columns 0, 2 and 4 are R0 with their pins to
   the west, and columns 1 and 3 are MY with their pins to the east, so a 14 um channel lies
   west of columns 0, 2 and 4. The row ends at x = 125.6 um, and with the east margin the
   hub is 131.76 um wide on the die grid.
2. Place the west arm's partitions against the notch margin, at x = 26.304 um on the
   partition grid, because the hop from band 2 to band 1 turns the notch corner. The spare
   width lies on the west side, where the band inputs enter.
3. Start the south arm at the hub's east edge (x = 131.904 um) and end it 6 um short of the
   die's east edge, which makes the die 237.60 um wide.
4. Find the least hub height, 104.22 um, from the south arm's stack and the SRAM row.
5. Raise the hub in steps of 0.54 um until the SRAMs and the top cells fill at most 52% of
   the core less the partitions and the plain channels, which holds at 127.44 um (DR20,
   DR26). The port margins and the strip west of the west arm hold cells and count as free.
6. Hang the south arm from the notch edge, with band 1 6 um below it and band 0 one channel
   lower, and stand the west arm on the hub. The die is the hub height plus the west arm's
   93.42 um, 220.86 um in all.

The stage log prints the outcome, and the same steps run again whenever synthesis changes
the cell area or the partition is resized. Run R25 printed these lines.

::

   outline: die 237.60 x 220.86 um, notch corner (131.76, 127.44), partition 99.360 x 41.040 um
   outline: SRAM 7022.4 um2, top cells 5048.5 um2, core 41603.2 um2, partitions 16310.9 um2, channels 1987.2 um2
   outline: utilization 51.8% of the core less partitions and channels, die 42588.8 um2

The first line gives the six-vertex die (0, 0), (237.60, 0), (237.60, 127.44),
(131.76, 127.44), (131.76, 220.86) and (0, 220.86), 52,476 um² over its bounding box. The
script takes the channels at their nominal 10 um, so its free area is 6 um² larger than
the one measured on the routed layout, where each channel is 10.032 um. The floorplan check
measures the same figure on the floorplan's netlist and holds it to 52% within one point.


Placement of the partitions and SRAMs
=====================================

All coordinates are the lower left corner in microns, with the die's origin at its
southwest corner. They are those of run R25.

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Object
     - Location (x, y)
     - Size
     - Orientation
   * - die, notch corner
     - (0, 0) to (237.60, 220.86), notch from (131.76, 127.44)
     - L, six vertices
     -
   * - u_band3
     - (26.304, 178.560)
     - 99.36 x 41.04
     - R0
   * - u_band2
     - (26.304, 127.488)
     - 99.36 x 41.04
     - R0
   * - u_band1
     - (131.904, 80.256)
     - 99.36 x 41.04
     - R0
   * - u_band0
     - (131.904, 29.184)
     - 99.36 x 41.04
     - R0
   * - capture SRAM of band 3 (column 0)
     - (14.000, 36.720)
     - 16.72 x 84
     - R0
   * - capture SRAM of band 2 (column 1)
     - (30.720, 36.720)
     - 16.72 x 84
     - MY
   * - kernel SRAMs 0 and 1 (column 2)
     - (61.440, 36.720) and (61.440, 79.680)
     - 16.72 x 42
     - R0
   * - capture SRAM of band 1 (column 3)
     - (78.160, 36.720)
     - 16.72 x 84
     - MY
   * - capture SRAM of band 0 (column 4)
     - (108.880, 36.720)
     - 16.72 x 84
     - R0

The resulting channels and margins are given below. A check of the placed layout must find
each of them.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Space
     - Width
     - Contents
   * - channel between u_band0 and u_band1, and between u_band2 and u_band3
     - 10.032 um
     - no cells, hop wires only
   * - SRAM pin channels (west of columns 0, 2 and 4)
     - 14.0 um
     - SRAM hold buffers, capture and kernel logic
   * - notch margin east of bands 3 and 2
     - 6.096 um
     - output port buffers
   * - notch margin north of band 1
     - 6.144 um
     - output port buffers
   * - east margin of the south arm
     - 6.336 um
     - band 0 outputs rising to the notch
   * - west margin of the west arm
     - 26.304 um
     - input port buffers of bands 3 and 2
   * - hub top strip (SRAM row to the west arm)
     - 6.72 um
     - band 2 control and capture pins
   * - hub south part (south edge to the SRAM row)
     - 36.72 um
     - trainer, APB, reset sequencer, clock root and dividers
   * - south strip under band 0
     - 29.184 um
     - trainer rows and repair buffers, the height added for utilization

The partitions sit on a 0.192 um grid, the common pitch of M4 to M7, so that their pins
stay on the top's tracks. The SRAMs sit on the M4 track pitch, which puts their west-edge
pins on tracks in both orientations.

The channels are hard placement blockages, and the rows under them are cut away before the
taps go in. A tap left in a blocked row would fail the legality check of detailed placement.

The partitions' clock pins lie at different distances from the clock root in the hub, so the
top's clock tree balances them with delay (DR19). The root is placed in the hub's south part,
next to the clk_s port.


Pins
====

Band pins are placed by coordinates, level with the partition pin that each port feeds or
is fed by, so the input and output wires run straight. APB and test ports are placed by the
pin placer inside their stretch of the south edge. Pins on vertical edges are on M4, pins on
horizontal edges on M5, 0.084 um deep and on tracks. The stretches below are those of run
R25.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - Edge
     - Stretch (um)
   * - band3_din, band3_din_valid
     - west
     - y 192.2 to 198.3, level with band 3's din pins
   * - band2_din, band2_din_valid
     - west
     - y 141.1 to 147.2
   * - band1_din, band1_din_valid
     - west (hub)
     - y 93.9 to 100.0, crossing the hub to band 1
   * - band0_din, band0_din_valid
     - west (hub)
     - y 42.8 to 48.9, crossing the hub to band 0
   * - clk_s, rst_n
     - west (hub)
     - y 18.3 and 20.4, beside the clock root
   * - band3_dout, band3_dout_valid
     - notch, vertical edge (x = 131.76)
     - y 204.1 to 210.2
   * - band2_dout, band2_dout_valid
     - notch, vertical edge
     - y 153.0 to 159.1
   * - band1_dout, band1_dout_valid
     - notch, horizontal edge (y = 127.44)
     - x 224.0 to 230.2
   * - band0_dout, band0_dout_valid
     - notch, horizontal edge
     - x 230.3 to 236.4, above the east margin
   * - pclk, presetn, apb_*, irq
     - south (hub)
     - x 2.2 to 46.8
   * - scan_clk, scan_en, test_mode, scan_in, scan_out
     - south (hub)
     - x 79.1 to 129.5

The din pins of band 0 and band 1 reach their partitions over the SRAM row on M6, since the
SRAMs block only M1 to M4. Band 0's outputs leave its east edge and rise through the east
margin past band 1 to the notch edge.


Rectilinear die
===============

The die is written as a six-vertex polygon (DEF ``DIEAREA`` with six points) and the core as
the same polygon moved in by 1.08 um. The floorplan, the placer and the router take the
polygon as it is, so the notch holds no rows, no cells and no wires. The router also counts
the notch as an obstruction. Note that its own checker therefore reports each pin on a notch
edge as a short and an end-of-line spacing fault against the notch, and states that no wire
can mend them. OpenROAD's own checker found no fault at such pins on a small test layout with
a notch. You must not move the notch pins inward to quiet these reports, because the
filter's wires must meet the pins on the die's edge. The sign-off routing check, which
reruns the router's checker with the technology rules, passes on the top (runs R16, R17
and R25).


Power grid
==========

The top carries power on M8 and M9 and on the cell rails. The partitions bring their own
straps to the top as M5 pins, and the SRAMs have theirs on M4.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Layer
     - Shape
     - Joins
   * - M1, M2
     - rails on every row
     - M1 to M2
   * - M9
     - 0.6 um straps, one VDD and one VSS every 2.7 um
     - M2 rails by via stacks of up to four columns, M8, SRAM M4 pins
   * - M8
     - 0.6 um straps every 2.7 um per net, over each partition only
     - partition M5 straps, M9

M8 and M2 both run horizontally, so the rails can only reach the grid under the M9 straps.
M8 straps across the hub would leave the rails between them without a connection, which
the grid generator refuses, and so M8 is drawn only over the partitions, whose M5 straps
need a horizontal layer to reach M9.

A via stack takes the width of the strap above it on every layer it passes. The rules
allow M6 and M7 shapes at most 0.64 um across (M6.W.2, M7.W.2), so the straps are 0.6 um
wide, at half the pitch that 1.2 um straps had, which keeps the same metal. The grid
generator's default arrays also set V6 cuts 34 nm apart and V8 cuts closer than the GDS
allows, against 45 nm in the rules (V6.S.1-2-3). Every stack therefore keeps its cuts at a
0.114 um pitch, and the partitions' M5 to M8 stacks at 0.078 um, which leaves 46 nm between
V6 cuts.

The bumps stand on a checkerboard centred on the die, with sites 27 um apart. Sites
alternate between VDD and VSS, so each net has a bump every 54 um along both axes. A site is
kept only where its 16 um pad lies wholly on straps of its net, which leaves 28 VDD and 28
VSS bumps. Each bump feeds the drop analysis at 18 points, at the middle and near both pad
edges of each of the six straps of its net under the pad. ``flow/ndc_top/bumps.tcl`` writes
these points, in the form of the sign-off configuration's power sources, to
``build/ndc_top/bumps.toml``, and the sign-off configuration holds a copy.


Results
=======

Run R25 starts the top at 51.8%, as its outline lines above show. Its target check
measures the routed top, after the clock tree and the repair and hold buffers, and reports
the figure without a limit.

::

   utilization: core 41603.2 um2, partitions 16310.9 um2, channels 1993.6 um2
   utilization: SRAMs 7022.4 um2, top cells 6678.3 um2, taps 162.9 um2
   utilization: over the core less partitions and channels 58.8% (target 52% at the netlist)

The top cells grew by 1,630 um² from the netlist to the routed layout. The two plain
channels measure 10.032 um, against the limit of 12 um.

``make signoff`` does not run the floorplan check. Run on the placed top of run R25 after the
run (``make LEVEL=ndc_top check-floorplan``), it passes all six checks::

   check: utilization    pass  51.8% at the netlist (26142 cells, 12070.9 um2 over 23298.7 um2), target 52% within 1.0 points
   check: keep-outs      pass  35397 cells, 0 outside the core, 0 on 13 keep-outs
   check: pin-sides      pass  629 pins checked, 0 off their stretch
   check: all 6 checks passed

Run R25 did not record timing at placement. The figures below come from the placed top of
run R16, on release 1.0's outline
(238.14 x 222.48 um), at SS with 5% derates, ideal clocks and placement parasitics. The
partitions are timed by their own SS timing model and the SRAMs by their typical view, so
every figure is an estimate. The utilization lines of that placed layout read as follows.

::

   utilization: core 41938.2 um2, partitions 16669.3 um2, channels 2018.1 um2
   utilization: SRAMs 7022.4 um2, top cells 5829.8 um2, taps 163.3 um2
   utilization: over the core less partitions and channels 55.3% (target 52% at the netlist)

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Floorplan
     - Placed
   * - top cells and SRAMs over the core less partitions and channels (target 52%)
     - 51.8%
     - 55.3%
   * - clk_s worst slack (worst input, band 0 din)
     -
     - +211.8 ps (+297.9 ps)
   * - clk_h worst slack
     -
     - +322.6 ps
   * - clk_q worst slack
     -
     - +215.6 ps
   * - pclk worst slack
     -
     - +3,981.6 ps
   * - worst output (scan_out)
     -
     - +216.5 ps

The floorplan check passes on this layout, with the floorplan's netlist at 51.8% against
52% within one point, no cell on a keep-out, no pin off its stretch and no macro in a wrong
orientation. The routed figures, the static drop and the decks are given in the run records
of the top and in the README.
