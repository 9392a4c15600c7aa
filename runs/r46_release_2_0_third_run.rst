Third sign-off run of release 2.0
=================================

Run R46 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 4e6ba86,
with the build in its own folder. It rebuilt both levels from RTL to GDS, closed at 1,250 MHz
from release 1.3's netlist and outline, ran the four configurations and then the project's
simulations and timing checks at both grades, and took 55 min 23 s. In the same checkout,
``make handoff`` then wrote the views (run R47). Release 2.0 is not signed off: the partition
misses the specification's SLVT limit at both grades, and the top misses setup at 1,250 MHz
on one band input.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_band_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ndc_top_1250 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  slack        35 of 36 items passed, 174 s
           fail setup/func/SS: -0.011296 ns (at least 0), band1_din[52] to u_band1/din[52]; 1 of 19846 endpoints miss, by 0.0113 ns in all
   scan-shift, scan-capture, reset-xcheck: PASS at both levels
   1,125 MHz  flat: PASS (func and shift, SS and FF)   crossing: PASS, 42 clock pairs
              targets: SLVT share u_band0  FAIL  30.7% (4801 of 15634 cells), limit 28%
   1,250 MHz  flat: FAIL on clk_s setup (-9.1 ps, 1 of 20117 endpoints)   crossing: PASS, 42 clock pairs
              targets: SLVT share u_band0  FAIL  30.7% (4801 of 15634 cells), limit 28%

Every other target check passed at both grades: the clock estimate within 5.3 ps of the routed
trees at both levels, no cell on a clock net changed after the tree stage, insertion, skew,
latency 11 in every band, IR drop, channels and the partitions' load.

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
     - R46, 1,125 MHz
     - R46, 1,250 MHz
   * - sign-off, partition
     - PASS
     - PASS
     - PASS
   * - setup, partition (ps)
     - +1.2
     - +3.5
     - +3.3
   * - hold, partition (ps)
     - +1.3
     - +4.0
     - +4.0
   * - SLVT share, partition
     - 24.1%
     - 30.7% (FAIL)
     - 30.7% (FAIL)
   * - placed cells, partition
     - 15,517
     - 15,634
     - 15,634
   * - standard-cell area, partition (um²)
     - 2,298.6
     - 2,311.4
     - 2,311.4
   * - workload power, partition (mW)
     - 6.751
     - 6.844
     - 7.655
   * - sign-off, top
     - PASS
     - PASS
     - FAIL
   * - setup, top (ps)
     - +55.9
     - +74.9
     - -11.3
   * - hold, top (ps)
     - +2.8
     - +5.9
     - +5.9
   * - SLVT share, top
     - 4.0%
     - 7.6%
     - 7.6%
   * - placed cells, top
     - 40,703
     - 40,027
     - 40,027
   * - standard-cell area, top (um²)
     - 6,323.9
     - 6,286.2
     - 6,286.2
   * - workload power, top (mW)
     - 54.924
     - 58.898
     - 61.964
   * - flat func setup at SS (ps)
     - +9.0
     - +77.1
     - -9.1
   * - flat func hold at FF (ps)
     - +4.6
     - +3.5
     - +3.5
   * - flat shift hold at FF (ps)
     - +4.4
     - +7.3
     - +7.3
   * - worst crossing (ps)
     - +7.8 (hold, clk_s to clk_h)
     - +3.5 (hold, band3_clk_h to clk_s)
     - +3.5 (hold, band3_clk_h to clk_s)
   * - worst skew (ps)
     - 84.1
     - 73.0
     - 73.0
   * - clk_s insertion (ps)
     - 535.5
     - 537.7
     - 537.7
   * - divided clocks' insertion (ps)
     - 552.7
     - 538.2
     - 538.2


Open and why
------------

- SLVT share: the partition reached 30.0% at placement already. With synthesis at 1,250 MHz
  it had 28.0% at placement and 24.6% routed (run R41), and 27.9% routed with the SLVT input
  chains (run R43). Synthesis at 1,125 MHz keeps release 1.3's netlist and outline (run R43),
  and the placement repair then swaps the cells that 1,250 MHz needs to SLVT. The input
  chains, the hop drivers and the ECO add 0.7 point more. A power recovery pass with SLVT
  barred on the global routes changed no SLVT cell in a development build. No repair of the
  flow caps the share.
- The top's din crossing at 1,250 MHz: band1_din[52] misses by 11.3 ps in sign-off's view
  and by 9.1 ps flat, the one endpoint of each that misses. Its 132 um through the hub run
  through nine SLVT buffers of 17 to 23 ps each, the outside takes 400 ps of the 800 ps cycle,
  and the partition's din path is held at its length by the hold budget at FF. The crossing
  moved by about 20 ps between builds: -2.1 ps in run R41, +24.8 ps in run R43, +31.0 ps in
  run R44's last build, whose partition registers sat 23.5 ps after their target. Balanced
  trees (this run) took that back. SLVT hold chains in the partition (run R42), setup mended at
  SS alone in the ECO stage (run R44) and buffer moves in the ECO stage (a development build of
  this run) did not close it.
- The top's hold is +5.9 ps and the flat functional hold +3.5 ps (band3's clk_h to clk_s).

The misses stand in ``signoff/pending``. This run's ``runs/signoff.csv`` was not kept, and the
committed one stays release 1.3's.

Hand-off views (run R47)
------------------------

``make handoff`` in the same checkout wrote both levels' views once and the plain constraints of
both modes for each grade (``ndc_band_1125.func.sdc`` to ``ndc_top_1250.shift.sdc``). Each plain
file gave its source's timing again, and every partition model came within 3 ps of the routed
layout at SS, TT and FF (3,760 values a corner). ``make handoff-bad`` then failed, as it must,
on the 1,125 MHz file that reads another file and on the one that asks 100 ps more of every din
input. The manifests name commit 4e6ba86 with uncommitted changes, which is the renewed
``runs/signoff.csv`` of the sign-off run.
