Release 1.2 sign-off
====================

Run R34 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
88558af, which adds to run R33 the top's ECO hold margin of 8 ps and the crossing report's
edges from the worst functional path. It took 33 min 47 s and renewed ``runs/signoff.csv``.
In the same checkout, ``make lockstep LOCKSTEP_REFERENCE=e59ecb7`` then ran every testbench
run on release 1.2 and release 1.1 in lock step, and ``make hold-buffers-compare`` counted the
hold buffers against release 1.1 (run R29's build, with sign-off's power of both runs).

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=6.8444 period_ns=0.88889 setup_slack_ns=0.002412 hold_slack_ns=0.004136 ...
   figures: ... synth_cells=26113 ... cell_area_um2=6365.3 ... power_mw=55.599 ... setup_slack_ns=0.03592 hold_slack_ns=0.000698 ...
   scan-shift: PASS        (both levels, all ten chains through their lockup latches)
   scan-capture: PASS      (both levels, every clock gate)
   reset-xcheck: PASS      (both levels)
   flat: PASS              (func and shift, SS and FF)
   targets: every check passed
   crossing: PASS, 42 clock pairs
   lockstep: 12 passed, 0 failed, 0 mismatches against e59ecb7

The record check wrote the figures and compared none, as ``--record`` does.

Hold buffers
------------

.. list-table:: Hold buffers by repair pass and sink, release 1.1 (run R29) to release 1.2
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Level, pass
     - All
     - SI
     - D
     - Mixed
     - Other
     - Partition scan
   * - partition, functional
     - 457 to 292
     - 166 to 6
     - 291 to 286
     - 0 to 0
     - 0 to 0
     - 0 to 0
   * - partition, shift
     - 449 to 0
     - 374 to 0
     - 75 to 0
     - 0 to 0
     - 0 to 0
     - 0 to 0
   * - partition, route
     - 278 to 38
     - 46 to 2
     - 158 to 36
     - 74 to 0
     - 0 to 0
     - 0 to 0
   * - partition, ECO
     - 0 to 4
     - 0 to 0
     - 0 to 4
     - 0 to 0
     - 0 to 0
     - 0 to 0
   * - top, functional
     - 1,724 to 784
     - 977 to 0
     - 174 to 8
     - 37 to 0
     - 536 to 776
     - 0 to 0
   * - top, shift
     - 3,372 to 395
     - 2,081 to 8
     - 545 to 184
     - 143 to 0
     - 603 to 203
     - 4 to 3
   * - top, route
     - 2,285 to 220
     - 1,369 to 0
     - 414 to 22
     - 129 to 3
     - 373 to 195
     - 0 to 0
   * - top, ECO
     - 0 to 111
     - 0 to 0
     - 0 to 52
     - 0 to 0
     - 0 to 59
     - 0 to 0

"Other" are the SRAMs' and partitions' data pins and the ports, whose hold the SRAM views and
the port budgets ask for. The top's functional pass now repairs them to its 4 ps margin
instead of 2 ps, so that row grows while every scan row falls.

.. list-table:: Before and after, release 1.1 (runs R25, R28, R29) and release 1.2 (run R34)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - hold buffers, all
     - 1,184
     - 334
     - 7,381
     - 1,510
   * - hold buffers on scan paths (SI or mixed)
     - 660
     - 8 (98.8% fewer)
     - 4,736
     - 11 (99.8% fewer)
   * - the same with the partitions' scan inputs
     - 660
     - 8
     - 4,740
     - 14
   * - lockup latches
     - 0
     - 4
     - 0
     - 8
   * - standard cells, taps, fill and decaps apart
     - 16,343
     - 15,505
     - 44,716
     - 41,304
   * - standard-cell area
     - 2,365.8 um²
     - 2,314.4 um²
     - 6,678.3 um²
     - 6,365.3 um²
   * - hold buffer area
     - 90.3 um²
     - 27.5 um²
     - 577.4 um²
     - 126.8 um²
   * - workload power, sign-off
     - 6.925 mW
     - 6.844 mW
     - 55.753 mW
     - 55.599 mW
   * - the level's own cells, of which hold buffers
     - 6.925, 0.091 mW
     - 6.844, 0.056 mW
     - 3.207, 0.241 mW
     - 3.374, 0.136 mW
   * - setup at SS, sign-off
     - +1.9 ps
     - +2.4 ps
     - +23.4 ps
     - +35.9 ps
   * - hold at FF, sign-off
     - +2.7 ps
     - +4.1 ps
     - +3.1 ps
     - +0.7 ps
   * - flat setup and hold, func
     - \-
     - \-
     - +8.2, +1.4 ps
     - +21.9, +5.1 ps
   * - flat hold, shift
     - \-
     - \-
     - +4.6 ps
     - +3.8 ps
   * - worst skew within a clock or at a crossing
     - \-
     - \-
     - 98.1 ps
     - 91.2 ps
   * - clk_s insertion, flat
     - \-
     - \-
     - 573.8 ps
     - 584.2 ps

Run R29 predicted that ordering the chains would take about 27% of the partition's scan-path
buffers and 47% of the top's, and that margins from the gap and an unpadded route repair
would take most of the rest. Together they left 8 and 11.

The top's own cells draw 0.17 mW more than in release 1.1, though their hold buffers draw
0.10 mW less and their clock buffers the same (0.883 against 0.888 mW): the rise is in the top's
logic, which was synthesized again against the new partition views and carries 7.5% SLVT
cells against 2.3%. The whole block draws 0.15 mW less.

Not checked here: the power of the train_known and capture runs, which run R26 measured on
release 1.1's layouts. Commits after 88558af change documents, run records and a comment in
``flow/ndc_top/level.mk`` alone.
