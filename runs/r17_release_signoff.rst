Release sign-off
================

Run R17 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
c5617ab, beside the locked limits so that the lock was compared, with an empty build folder.
It rebuilt both levels from RTL to GDS, ECOs included, ran the sign-off command on the
partition and then on the top, and ran the project's own checks. It took 36 minutes on 15
cores and ended with exit 0. Its ``--record`` wrote ``runs/signoff.csv``. The layouts are
the same as those of run R16 (the top's final DEF has the same hash).

Sign-off
--------

::

    SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=14329 die_area_um2=4167.3 core_area_um2=3882.7 cell_area_um2=2386.7 power_mw=7.7513
             setup_slack_ns=0.004372 hold_slack_ns=0.002049 timed_endpoints=10810 exceptions=6
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=25815 die_area_um2=52981 core_area_um2=51991 cell_area_um2=6587.1 power_mw=66.971
             setup_slack_ns=0.081445 hold_slack_ns=0.013757 timed_endpoints=40292 exceptions=21

The record check is not applicable in a recording run. Every other check ran, DRC included
(0 markers beyond the rules that stock blocks break, 194,639 markers in those at the top and
14,654 in the partition).

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Check
     - Result
     - Limit
   * - scan shift, partition
     - 2 chains (1,283 and 1,284 flops), PASS
     - every chain
   * - scan shift, top
     - 10 chains, longest 4,595 flops, 13,887 shift cycles, PASS
     - every chain
   * - four-state reset, both levels
     - no control output unknown after reset, PASS
     -
   * - flat timing, func SS setup
     - +10.3 ps (clk_s), every group met
     - 0
   * - flat timing, func FF hold
     - +7.0 ps (clk_h), every group met
     - 0
   * - flat timing, shift SS setup and FF hold
     - +3,864.5 ps and +8.1 ps
     - 0
   * - clk_s insertion, worst sink
     - 552.0 ps
     - 595 ps
   * - divided clocks' insertion, worst sink
     - 577.0 ps (clk_h at a kernel SRAM)
     - 714 ps
   * - skew, worst pair of clocks
     - 86.8 ps (clk_q to clk_h)
     - 100 ps
   * - latency
     - 11 register stages in every band
     - 12, equal
   * - SLVT share
     - 23.3% partition, 6.4% top, 16.6% overall (109,548 cells)
     - 28%
   * - plain channels
     - 10.068 um
     - 12 um
   * - static IR drop, VDD and VSS
     - 0.590% and 1.123% (partition 0.121% and 0.131%, top 0.469% and 0.992%)
     - 3% (1.0% and 2.0%)
   * - crossing report, SS and FF
     - 42 clock pairs, PASS
     -

Not run here: ``make ci`` (run separately on the same commit) and ``make handoff``
(run R19).
