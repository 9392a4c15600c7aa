Release 2.0 sign-off run
========================

Run R50 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 9872259,
with the build in its own folder. It rebuilt both levels from RTL to GDS, closed at 1,250 MHz
from release 1.3's netlist and outline, ran the four configurations and then the project's
simulations and timing checks at both grades, and took 54 min 21 s. Sign-off passed for all
four configurations, and every project check passed at both grades, every target of release
1.3's table included. Release 2.0 is signed off on these layouts, and ``runs/signoff.csv``
holds this run's figures.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_band_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ndc_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (ndc_band):      period_ns=0.88889 setup_slack_ns=0.000685 hold_slack_ns=0.004096 power_mw=6.8298
   figures (ndc_band_1250): period_ns=0.8 setup_slack_ns=0.000464 hold_slack_ns=0.004096 power_mw=7.6394
   figures (ndc_top):       period_ns=0.88889 setup_slack_ns=0.10018 hold_slack_ns=0.005319 power_mw=58.682
   figures (ndc_top_1250):  period_ns=0.8 setup_slack_ns=0.040923 hold_slack_ns=0.005319 power_mw=61.734
   scan-shift, scan-capture, reset-xcheck: PASS at both levels
   1,125 MHz  flat: PASS (func and shift, SS and FF)   crossing: PASS, 42 clock pairs   targets: every check passed
   1,250 MHz  flat: PASS (func and shift, SS and FF)   crossing: PASS, 42 clock pairs   targets: every check passed
   targets: clock estimate ndc_top func SS   PASS  20 groups, worst clk_q gate u_trainer.u_gate.u_cell: +7.4 mean, +5.6 earliest, +7.9 latest, limit 10 ps
   targets: clock estimate ndc_top shift SS  PASS  17 groups, worst scan_clk gate u_trainer.u_gate.u_cell: +6.1 mean, +4.2 earliest, +6.5 latest, limit 10 ps
   targets: clock cells after the tree       PASS  0 cells on clock nets added, removed, resized or moved (both levels, both modes)

The run's layouts are byte-identical to those of the development build R49 (the partition's
also to run R48's), so R49's trace holds for them: the shift-mode group at the trainer's
gate came from +10.4 to +6.5 ps at the latest once the bypass inputs joined a net beside
their muxes. The partition's estimate is within 5.9 ps, the top's functional groups within
7.9 ps at SS and 5.6 ps at FF, and its shift groups within 6.5 and 4.7 ps.

A first try of this run, from commit 4dcbdc3 (the same flow, the same layouts), was stopped
by its process group after the partition's two configurations, because its checkout stood in
a folder where sign-off's lock check found no locked limits to compare and marked the check
not applicable (26 checks passed where the lock makes 27). R50 ran again from a checkout
where the lock check runs.

In the same checkout:

- ``make hold-buffers-compare BEFORE=<release 1.3 build> AFTER=build`` counted 10 scan-path
  hold buffers in the partition and 7 at the top (660 and 4,736 in release 1.1, 98.5% and
  99.9% fewer; 4 and 12 in release 1.3). The top has 1,025 hold buffers in all, against 1,340
  in release 1.3, and the partition 210 against 306.
- ``make handoff`` wrote the views once and the plain constraints of both modes for each
  grade (run R51): GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, pin and chain reports
  of both levels, and ``<level>_1125.{func,shift}.sdc`` and ``<level>_1250.{func,shift}.sdc``.
  Its view check passed: 3,760 values of the partition's models at each corner, the largest
  difference 1.34 ps (cap_wdata[63], min rise at FF), against 3 ps.
- ``make LEVEL=ndc_top doc-picture DOC_RESOLUTION=0.35`` drew ``doc/images/ndc_top_layout.png``.

The top's SLVT share came to 8.4% (5.8% in R48). The repair after the tree stage, on the top
rebuilt from its new tree, left 2,910 SLVT cells after the scan stage against R48's 2,469,
and the route stage's setup repair 3,259 against 2,204. The cap of the route stage
(``SLVT_CAP``) is set for the partition only, and 28% is the limit at each level.

Before and after
----------------

Release 1.3 (run R39) against this run at each grade, written by ``runs/r43/compare.py`` from
the sign-off reports and the flat, target and crossing logs. Setup is at SS with 5% derates,
hold at FF. Power is the workload's, with the SRAMs at 3 and 1.5 mW (3.34 and 1.67 mW at
1,250 MHz) and the partitions' own runs in the top's figure. The flat functional setup is the
worst over every clock: +87.4 ps on clk_h at 1,125 MHz (clk_s +97.2 ps) and +11.0 ps on clk_s
at 1,250 MHz. Run R48's README and integration guide gave clk_s's +97.2 ps where the worst
over every clock was +79.9 ps on clk_h, as R48's own table shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - R39, 1,125 MHz
     - R50, 1,125 MHz
     - R50, 1,250 MHz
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
     - +100.2
     - +40.9
   * - hold, top (ps)
     - +2.8
     - +5.3
     - +5.3
   * - SLVT share, top
     - 4.0%
     - 8.4%
     - 8.4%
   * - placed cells, top
     - 40,703
     - 38,938
     - 38,938
   * - standard-cell area, top (um²)
     - 6,323.9
     - 6,177.0
     - 6,177.0
   * - workload power, top (mW)
     - 54.924
     - 58.682
     - 61.734
   * - flat func setup at SS (ps)
     - +9.0
     - +87.4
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
     - 65.4
     - 65.4
   * - clk_s insertion (ps)
     - 535.5
     - 508.4
     - 508.4
   * - divided clocks' insertion (ps)
     - 552.7
     - 513.8
     - 513.8

Further figures of this run: kern_apply reaches the four bands' pin registers within 88.1 ps
of each other at SS (122.9 ps in R48) and meets setup and hold flat at both grades; the
neighbor hops have at least +503.5 ps (1,125 MHz) and +417.3 ps (1,250 MHz) of setup at SS and
+83.5 ps of hold at FF; IR drop is VDD 0.586% and VSS 0.584% at 1,125 MHz and VDD 0.650% and
VSS 0.641% at 1,250 MHz, partition and top together, against 3%; the top's own cells draw
3.277 mW (1,125 MHz) and 3.630 mW (1,250 MHz) of the block's power.

Open
----

- The partition's setup is +0.7 ps at 1,125 MHz and +0.5 ps at 1,250 MHz (din_valid and nb_in,
  whose windows are the same at both grades), the top's hold +5.3 ps and the flat functional
  hold +4.6 ps.
- The top's din crossing at 1,250 MHz came to +40.9 ps here, +35.6 ps in run R48 and -11.3 ps
  in run R46: its margin follows the partition's and the top's clock balance, and nothing in
  the flow holds it.
- The worst crossing is a hold of +4.6 ps from band3_clk_h to clk_s at FF.
