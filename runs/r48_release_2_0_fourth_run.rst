Fourth sign-off run of release 2.0
==================================

Run R48 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ffff10c,
with the build in its own folder, the route stage now giving SLVT cells back to LVT. It
rebuilt both levels from RTL to GDS, closed at 1,250 MHz from release 1.3's netlist and
outline, ran the four configurations and then the project's simulations and timing checks at
both grades, and took 59 min 28 s. Sign-off passed for all four configurations and every project
check passed at both grades but one target of release 1.3: the clock estimate, 0.4 ps over its
limit in shift mode. Release 2.0 is therefore not signed off, and this run's
``runs/signoff.csv`` was not kept.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_band_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ndc_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan-shift, scan-capture, reset-xcheck: PASS at both levels
   1,125 MHz  flat: PASS (func and shift, SS and FF)   crossing: PASS, 42 clock pairs
   1,250 MHz  flat: PASS (func and shift, SS and FF)   crossing: PASS, 42 clock pairs
   both       targets: clock estimate ndc_top shift SS  FAIL  17 groups, worst ndc_top shift SS scan_clk gate
              u_trainer.u_gate.u_cell: +9.0 mean, +7.4 earliest, +10.4 latest, limit 10 ps

The route stage gave 585 SLVT cells of the partition back to LVT and left it at 27.0%, 26.9%
once routed, and the top at 5.8%. In the same checkout ``make hold-buffers-compare`` counted
10 scan-path hold buffers in the partition and 7 at the top (660 and 4,736 in release 1.1,
98.5% and 99.9% fewer, against 4 and 12 in release 1.3).

Before and after
----------------

Release 1.3 (run R39) against this run at each grade, written by ``runs/r43/compare.py`` from
the sign-off reports and the flat, target and crossing logs. Setup is at SS with 5% derates,
hold at FF. Power is the workload's, with the SRAMs at 3 and 1.5 mW (3.34 and 1.67 mW at
1,250 MHz) and the partitions' own runs in the top's figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - R39, 1,125 MHz
     - R48, 1,125 MHz
     - R48, 1,250 MHz
   * - sign-off, partition
     - PASS
     - PASS
     - PASS
   * - setup, partition (ps)
     - +1.2
     - +0.7
     - +0.5
   * - hold, partition (ps)
     - +1.3
     - +4.1
     - +4.1
   * - SLVT share, partition
     - 24.1%
     - 26.9%
     - 26.9%
   * - placed cells, partition
     - 15,517
     - 15,644
     - 15,644
   * - standard-cell area, partition (um²)
     - 2,298.6
     - 2,312.2
     - 2,312.2
   * - workload power, partition (mW)
     - 6.751
     - 6.830
     - 7.639
   * - sign-off, top
     - PASS
     - PASS
     - PASS
   * - setup, top (ps)
     - +55.9
     - +85.7
     - +35.6
   * - hold, top (ps)
     - +2.8
     - +3.8
     - +3.8
   * - SLVT share, top
     - 4.0%
     - 5.8%
     - 5.8%
   * - placed cells, top
     - 40,703
     - 38,300
     - 38,300
   * - standard-cell area, top (um²)
     - 6,323.9
     - 6,130.1
     - 6,130.1
   * - workload power, top (mW)
     - 54.924
     - 58.563
     - 61.602
   * - flat func setup at SS (ps)
     - +9.0
     - +79.9
     - +11.0
   * - flat func hold at FF (ps)
     - +4.6
     - +4.6
     - +4.6
   * - flat shift hold at FF (ps)
     - +4.4
     - +7.5
     - +7.5
   * - worst crossing (ps)
     - +7.8 (hold, clk_s to clk_h)
     - +4.6 (hold, band3_clk_h to clk_s)
     - +4.6 (hold, band3_clk_h to clk_s)
   * - worst skew (ps)
     - 84.1
     - 68.4
     - 68.4
   * - clk_s insertion (ps)
     - 535.5
     - 514.7
     - 514.7
   * - divided clocks' insertion (ps)
     - 552.7
     - 512.2
     - 512.2

Open
----

- The clock estimate: the trainer's gated registers in shift mode came 9.0 ps later routed than
  the tree stage's estimate on average and 10.4 ps at the latest, against 10 ps, at SS. In the
  functional mode the same group is within 6.2 ps on average and 7.4 ps at the latest. The
  estimate leaves out the via stacks of long trunk nets on M6 and M7 (run R45). Splitting the
  trunks at 100 um took the functional group from 14.4 to 7.4 ps, but scan_clk reaches the gate
  through the root and bypass muxes, whose trunk is estimated the same way. It stands in
  ``signoff/pending``.
- The partition's setup is +0.7 ps at 1,125 MHz and +0.5 ps at 1,250 MHz (din_valid and nb_in,
  whose windows are the same at both grades), the top's hold +3.8 ps and the flat functional
  hold +4.6 ps.
- The top's din crossing at 1,250 MHz came to +35.6 ps here and to -11.3 ps in run R46, which
  differs only in the partition's SLVT cells: its margin is not held by anything in the flow.
