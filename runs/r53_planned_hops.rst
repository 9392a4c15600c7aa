The top's long hops planned, on development builds
===================================================

Run R53 builds the plan of the top's long hops (Ironstone-NDC specification, Floorplan, Long
hops) on development builds of the top, each from release 2.0's partition and synthesized top
(run R50, commit 9872259) with the hop scripts of commit e52405e or the trial named below, at
8 threads. Each build went from the floorplan to the routed top in two to six minutes, and was
judged with ``make LEVEL=ndc_top long-hops`` on the placed and the routed layout and with the
flat timing at both grades. The partition was not changed.

Din hops
--------

The first build put one BUFx12f beside each din port of bands 1 and 0 and one BUFx4 beside
each of bands 3 and 2, held them and their output nets, and kept those nets on M6 and M7 with
the router's layer range. The placement estimate put the hop at 48 to 52 ps. The routed hop was
80 to 85 ps for din and 53 to 64 ps for din_valid, against 143 to 150 and 91 to 98 ps in R50.
The routed din wire of band 1 bit 37 had 29 um of M7 on a span of 132 um and a total
capacitance of 32.9 fF against 19.8 fF in the estimate. The DEF shows why: the wire changes M6
track every 1 to 2 um over the SRAMs, where the SRAM grid's via stacks stand under each M9
strap, and the extracted net has 47 to 67 resistors, 2.0 to 2.8 kOhm in all, against about 1.6
kOhm for a straight wire of that length, with up to 11 fF of coupling to its neighbors. din_valid, a
lone wire, runs straight on M6 for 93 to 96% of its length, and came within 1 to 5 ps of the
estimate on band 1 and within 23 ps on band 0.

Five trials then tried to bring the bus to the estimate:

.. list-table:: Routed din hops of bands 1 and 0, worst bit, SS
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Estimate (ps)
     - Routed (ps)
     - Route stage
   * - layer range alone
     - 51 to 52
     - 80 to 85
     - 30 s
   * - double width and spacing on M6 and M7 (a non-default rule)
     - 49 to 50
     - 75 to 78
     - 6 min, bands 3 and 2 slower (90 to 107 ps)
   * - routed first, bounded to 5% over the span
     - 52 to 53
     - 87
     - 5 min
   * - ports one row apart (0.27 um) around the pins
     - 48 to 49
     - 68 to 79
     - 3 min
   * - ports two rows apart
     - 48 to 50
     - 79 to 82
     - 4 min
   * - a BUFx8 in each SRAM pin channel as well
     - 111 to 118
     - 110 to 140
     - 30 s

None closed the gap to 10 ps, and the repeaters in the channels made the hop slower, so the
plan keeps one buffer at each port and the ports level with their pins. The gap is the weave
over the SRAM grid, which the router's estimate does not model.

Pulse registers
---------------

The first build's search for a free site skipped rows that end short of the pin, and put band
1's registers in the south arm's north margin, 44 um from the pins and behind band 1. kern_apply
then took four buffers on that hop and spread by 123.6 ps. With the search fixed, bands 1 and 3
get the hub's east strip and the west strip at the mouth of their plain channels, 21 to 22 um
from the pins, and bands 0 and 2 the row under the partition, 2.4 to 3.8 um away. The design
repair still put a BUFx2 ahead of band 3's inverter, because the register's output also fed the
next scan flop far away, which raised the spread to 56.0 ps. The scan stage now gives that scan
load a buffer of its own (``scan_tap``) and holds the register's output net, and the hops are
one held INVx2 each: 16 to 40 ps, and 64 ps for band 0's kern_load, whose wire took a 120 um
detour.

Result
------

.. list-table:: Release 2.0 (R50) and the planned top of R53
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - R50
     - R53
   * - din hop, bands 1 and 0, routed at SS
     - 143 to 150 ps, 3 to 7 SLVT buffers
     - 84 to 90 ps, one held BUFx12f
   * - din setup at 1,250 MHz, bands 1 and 0 (flow's routed timing)
     - +42.7 ps
     - +66.6 ps
   * - din_valid setup at 1,250 MHz, all bands
     - +64.0 ps (sign-off)
     - +58.5 ps (band 3, with its shift-mode hold delay)
   * - top setup at 1,250 MHz, flow's routed timing, worst of all clocks
     - +40.9 ps (sign-off)
     - +46.6 ps (clk_h, a lockup latch to a scan input)
   * - kern_apply spread, flat timing at SS
     - 88.1 ps
     - 35.3 ps
   * - SLVT share of the top
     - 8.4%
     - 3.99% (1,523 of 38,138), 1,970 cells given back at the route stage
   * - placement estimate against routed din hop
     - 249 to 251 ps against 143 to 150 ps
     - 48 to 52 ps against 84 to 90 ps

The flat timing passed in every session at both grades. The target of 10 ps between the
placement estimate and sign-off for each band's din group is not met, and stays open after the
trials above.

What was not run
----------------

Sign-off did not run on these builds. The top's setup and the din hops vary from build to build
with the scan chains and the clock tree, so the figures above hold for these builds alone until
the release run.
