Release 1.3 sign-off
====================

Run R39 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
83b4548, which adds to run R38 the stitcher's rule for run ends and the bypass inputs joined
at the divided inputs' arrival. It took 38 min 38 s and renewed ``runs/signoff.csv``. In the
same checkout, ``make lockstep LOCKSTEP_REFERENCE=88558af`` then ran every testbench run on
release 1.3 and release 1.2 in lock step, ``make hold-buffers-compare`` counted the hold
buffers against release 1.2 (run R34's build, with sign-off's power of both runs), ``make
clock-gap`` set the tree stage's estimate beside the routed trees at both levels and in both
modes, and ``make check-targets-bad`` showed the new clock targets failing on their doctored
reports.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=2298.6 ... power_mw=6.751 period_ns=0.88889 setup_slack_ns=0.001155 hold_slack_ns=0.001308 ...
   figures: ... synth_cells=26174 ... cell_area_um2=6323.9 ... power_mw=54.924 ... setup_slack_ns=0.055859 hold_slack_ns=0.002798 ...
   scan-shift: PASS        (both levels, all ten chains through their lockup latches)
   scan-capture: PASS      (both levels, every clock gate)
   reset-xcheck: PASS      (both levels)
   flat: PASS              (func and shift, SS and FF)
   targets: every check passed
   crossing: PASS, 42 clock pairs
   lockstep: 12 passed, 0 failed, 0 mismatches against 88558af
   check-targets-bad: every check failed on its doctored input, as it must

The record check wrote the figures and compared none, as ``--record`` does. The top's
synthesis gave 26,174 cells against 26,113 in release 1.2, because the partition's views
changed with its new tree.

Clocks
------

The tree stage's estimate and the routed, extracted trees at SS, from the final reports'
``clock estimate`` lines, against release 1.2's tree stage and final layout (run R36). Means
in ps before derate, with the ECO stage's cells on clock nets:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Clock
     - Release 1.2: tree stage, routed
     - Release 1.3: tree stage, routed
     - Release 1.3: gap of mean, earliest, latest
     - ECO cells on clock nets, 1.2 to 1.3
   * - partition clk_s
     - 235.1, 222.8
     - 236.1, 238.4
     - +2.3, +1.2, +2.2
     - 0 to 0
   * - partition clk_h
     - 241.6, 234.1
     - 229.8, 232.6
     - +2.8, +3.2, +2.9
     - 0 to 0
   * - partition scan_clk (shift)
     - 235.5, 223.5
     - 235.9, 238.1
     - +2.2, +3.1, +2.2
     - 0 to 0
   * - top clk_s
     - 525.0, 543.3
     - 493.7, 497.5
     - +3.8, +3.4, +4.0
     - 2 to 0
   * - top pclk
     - 531.2, 551.5
     - 508.9, 509.0
     - +0.1, -0.3, +0.3
     - 1 to 0
   * - top clk_h
     - 533.3, 548.1
     - 506.2, 506.9
     - +0.7, +0.0, +2.7
     - 0 to 0
   * - top clk_q
     - 534.4, 533.9
     - 491.7, 496.7
     - +5.0, +1.5, +6.9
     - 0 to 0
   * - partition pins
     - 302.6 to 331.0, 300.7 to 311.9
     - 251.6 to 254.5, 249.8 to 254.2
     - -0.3 to -1.8
     - 1 to 0
   * - top scan_clk (shift)
     - 518.2, 493.4
     - 485.4, 487.4
     - +2.0, -1.2, -1.5
     - 3 to 0

Every group of both levels, gated subtrees, gate pins, dividers and SRAM pins included, lay
within 6.9 ps of the tree stage's figure at SS and within 4.4 ps at FF, in both modes. No
cell on a clock net was added, removed, resized or moved after the tree stage at either
level, and the trunk wire below M4 was 1.3 to 3.3% of all trunk wire.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Flat target
     - Release 1.2 (R34)
     - Release 1.3
   * - clk_s insertion, latest sink, derated
     - 584.2 ps
     - 535.5 ps at u_clock_reset.q_phase
   * - clk_h, clk_q, band clk_h insertion
     - 595.5, 583.9, 590.0 ps
     - 552.7, 543.9, 525.4 ps
   * - worst skew within a clock or at a crossing
     - 91.2 ps (clk_h to clk_s)
     - 84.1 ps (clk_h to clk_s, u_kernel.kern_load[2] to u_band2/u_coef.load_q)
   * - kern_apply arrival spread across the bands
     - 151.7 ps
     - 111.7 ps

Timing, cells and power
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (R34)
     - Release 1.3
   * - partition sign-off setup, hold
     - +2.4, +4.1 ps
     - +1.2, +1.3 ps
   * - top sign-off setup, hold
     - +35.9, +0.7 ps
     - +55.9, +2.8 ps
   * - flat func setup (SS), hold (FF)
     - +21.9, +5.1 ps
     - +9.0, +4.6 ps
   * - flat shift hold (FF)
     - +3.8 ps
     - +4.4 ps
   * - hold buffers, partition and top
     - 334 and 1,510
     - 306 and 1,340
   * - scan-path hold buffers, partition and top
     - 8 and 11
     - 4 and 12 (660 and 4,736 in release 1.1, 99.4% and 99.7% fewer)
   * - standard cells, partition and top
     - 15,505 and 41,304
     - 15,517 and 40,703
   * - standard-cell area, partition and top
     - 2,314.4 and 6,365.3 um²
     - 2,298.6 and 6,323.9 um²
   * - workload power, partition and whole block
     - 6.844 and 55.599 mW
     - 6.751 and 54.924 mW
   * - the top's own cells on the workload
     - 3.374 mW
     - 3.073 mW
   * - SLVT share, partition, top, overall
     - 17.3%, 7.5%, 13.4%
     - 24.1%, 4.0%, 16.1%
   * - IR drop, VDD and VSS
     - 0.573% and 0.662%
     - 0.567% and 0.655%

The partition's timing margins are thinner: setup +1.2 ps and hold +1.3 ps, where release 1.2
had +2.4 and +4.1 ps. Its hold is bound at the nb_in inputs (run R37), whose setup and hold
window narrows with every ps of common clock insertion, and its insertion rose from 222.8 to
238.4 ps, because clk_h's own arrival sets it. Its SLVT share rose with the repair's threshold
swaps, within the limit and at lower power. The flat functional setup fell to +9.0 ps, and
the path behind it was not traced.

Hold buffers
------------

The top's route and ECO stages put in 120 and 110 fewer hold buffers, because no delay buffer
stands ahead of a partition's clock pin and their margins fell from 5 and 8 ps to 3 and 4 ps.
The shift pass put in 86 more, although its margin fell from 4 to 3 ps. The count of each pass
was not traced further:

::

   ndc_top: hold buffers by pass and kind, before -> after
   pass        all             SI       D           mixed   other
   functional      784 -> 758   0 -> 2      8 -> 0  0 -> 0      776 -> 756
   shift           395 -> 481   8 -> 8  184 -> 212  0 -> 0      203 -> 261
   route           220 -> 100   0 -> 2    22 -> 96  3 -> 0        195 -> 2
   ECO               111 -> 1   0 -> 0     52 -> 0  0 -> 0         59 -> 1
   all         1,510 -> 1,340  8 -> 12  266 -> 308  3 -> 0  1,233 -> 1,020

The full tables are ``build/hold_buffers/compare13/compare.rpt`` of the run.

Not run
-------

The power of the train_known and capture runs was not measured. The clock estimate report's
section split of this run was written after the fix of commit 4008756, which follows one input
by name at the root mux.
