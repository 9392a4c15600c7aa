Release 2.2 sign-off run
========================

Run R58 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 13d7da5 under
``/work``, with the build in its own folder and 8 threads. It rebuilt both levels from RTL to
GDS with the trainer's release rows (Trainer arithmetic, Release rows, and run R57), ran the four
configurations and then the project's simulations and checks at both grades, and took 54 min
35 s. Sign-off passed for all four configurations, and every project check passed at both grades
but the hop estimate, so the make target ended with an error. ``runs/signoff.csv`` holds this
run's figures.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_band_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ndc_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ndc_top       setup/func/SS 0.097833 ns, scan_lockup_0_1/Q to u_capture.cap_rd_own[8]$_DFFE_PP_/SI
   ndc_top_1250  setup/func/SS 0.04575 ns, band2_din_valid to u_band2/din_valid
   ndc_top       hold/func/FF 0.003124 ns, u_band2/cap_wdata[2] to u_ram_capture2.u_macro/wd_in[2]
   scan-shift, scan-capture, reset-xcheck: PASS at both levels
   1,125 MHz  flat: PASS   crossing: PASS, 42 clock pairs   targets: every check passed
   1,250 MHz  flat: PASS   crossing: PASS, 42 clock pairs   targets: every check passed
   flat:   kern_apply arrival spread 42.4 ps, limit 50 ps
   targets: SLVT share top, release        PASS  3.82% (1535 of 40204 cells), limit 4.0%
   targets: clock estimate ndc_top func SS  PASS  20 groups, worst clk_h registers all: +3.8 mean, +2.9 earliest, +6.1 latest
   targets: clock estimate ndc_top shift SS PASS  17 groups, worst scan_clk partition u_band1/clk_s: -8.2 mean
   long-hops: band0 din        FAIL  estimate at placement 53.7 ps, routed 74.8 ps, gap +21.1 ps, limit 10 ps
   long-hops: band1 din        FAIL  estimate at placement 52.3 ps, routed 69.9 ps, gap +17.6 ps, limit 10 ps
   (din_valid of bands 1 and 0 within 5.7 ps, both groups of bands 2 and 3 within 3.1 ps)

The partition's RTL and flow did not change, and its layout and figures equal release 2.1's.
The trainer's release rows add 1,227 cells to the top at synthesis (25,881 to 27,108) and
176.7 um² of standard-cell area after routing (6,128.1 to 6,304.8 um²). The top's setup fell
from +153.5 to +97.8 ps at 1,125 MHz, where the worst path is now a lockup latch into the next
segment of a scan chain, and from +67.3 to +45.8 ps at 1,250 MHz on band 2's din_valid, against
the release 2.0 target of at least +40.9 ps. Neither is a trainer path, and the worst clk_q
path has 134.7 ps of setup at 1,125 MHz in the flat timing. Band 2's din_valid carries three
hold buffers (two HB1xp67 and a BUFx2, 66 ps at SS) ahead of its port buffer, which is the
shift-mode hold padding of DR63, so its setup at 1,250 MHz is 45.8 ps. The top's hold is
+3.1 ps on band 2's capture data into its SRAM, against +2.3 ps.

The hop estimate misses 10 ps on the din buses of bands 1 and 0 (+21.1 and +17.6 ps, against
+30.3 and +17.8 ps in R55) and stays in ``signoff/pending`` (``runs/r58/hop_estimate.rpt``,
``runs/r58/final_groups.tsv``). The block draws 55.252 mW at 1,125 MHz and 61.521 mW at
1,250 MHz, and the trainer's own cells 0.057 and 0.060 mW (``runs/r58/r58_power_by_part.rst``).

Before and after
----------------

Release 2.1 (run R55, from its record) against this run at each grade. The R58 columns were
written by ``runs/r43/compare.py`` from the sign-off reports and the flat, target and crossing
logs, with the rows that it does not give read from the same logs. Setup is at SS with 5%
derates, hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - R55, 1,125 MHz
     - R58, 1,125 MHz
     - R55, 1,250 MHz
     - R58, 1,250 MHz
   * - sign-off, partition
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, partition (ps)
     - +0.7
     - +0.7
     - +0.5
     - +0.5
   * - hold, partition (ps)
     - +4.1
     - +4.1
     - +4.1
     - +4.1
   * - workload power, partition (mW)
     - 6.830
     - 6.830
     - 7.639
     - 7.639
   * - sign-off, top
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, top (ps)
     - +153.5
     - +97.8
     - +67.3
     - +45.8
   * - hold, top (ps)
     - +2.3
     - +3.1
     - +2.3
     - +3.1
   * - SLVT share, top
     - 3.8%
     - 3.8%
     - 3.8%
     - 3.8%
   * - cells at synthesis, top
     - 25,881
     - 27,108
     - 25,881
     - 27,108
   * - placed cells, top
     - 38,132
     - 40,204
     - 38,132
     - 40,204
   * - standard-cell area, top (um²)
     - 6,128.1
     - 6,304.8
     - 6,128.1
     - 6,304.8
   * - workload power, top (mW)
     - 55.436
     - 55.252
     - 61.725
     - 61.521
   * - IR drop, both levels, VDD and VSS
     - 0.602%, 0.533%
     - 0.593%, 0.538%
     - 0.668%, 0.594%
     - 0.658%, 0.600%
   * - flat func setup at SS (ps)
     - +97.2
     - +90.8
     - +11.0
     - +11.0
   * - flat func hold at FF (ps)
     - +5.4
     - +5.4
     - +5.4
     - +5.4
   * - flat shift hold at FF (ps)
     - +7.5
     - +7.5
     - +7.5
     - +7.5
   * - kern_apply spread at SS (ps)
     - 37.5
     - 42.4
     - 37.5
     - 42.4
   * - worst crossing (ps)
     - +5.4 (hold, band0_clk_h to clk_s)
     - +5.4 (hold, band3_clk_h to clk_s)
     - +5.4 (hold, band0_clk_h to clk_s)
     - +5.4 (hold, band3_clk_h to clk_s)
   * - worst skew (ps)
     - 80.6
     - 76.1
     - 80.6
     - 76.1
   * - clk_s insertion (ps)
     - 538.3
     - 547.9
     - 538.3
     - 547.9
   * - divided clocks' insertion (ps)
     - 551.2
     - 553.5
     - 551.2
     - 553.5
   * - hop estimate, din of bands 0 and 1 (ps)
     - +30.3, +17.8
     - +21.1, +17.6
     - the same layout
     - the same layout

Hand-off (run R59)
------------------

In the same checkout ``make handoff`` wrote the views once and the plain constraints of both
modes for each grade in 46 s. Its view check passed, with every model of the partition within
3 ps of its routed layout (3,760 values at each corner). ``make hold-buffers`` counted 10
scan-path hold buffers in the partition and 13 at the top (660 and 4,736 in release 1.1, 98.5%
and 99.7% fewer), and 1,134 hold buffers at the top in all, against 1,116 in R55. The picture
in the README was drawn from this run's layout by ``make LEVEL=ndc_top doc-picture
DOC_RESOLUTION=0.35``.

What was not run
----------------

No lock-step or power run of the workload was made against release 2.1's netlists. The
testbench, its coverage and mutants ran on the RTL of commit 13d7da5 inside sign-off, and the
netlists passed the testbench there. The hop estimate's cause is unchanged (DR65), and no new
trial was made on it.
