Power after clock gating
========================

Run R26 measures the power of the gated layouts of run R25 (commit 1c983b7) as run R23 did
for release 1.0. The workload figures are sign-off's own power check within run R25. The
train_known and capture figures are one ``signoff run ... --only power -D power_run=test=RUN
-j 3`` each on the same build, and all four passed. ``make power-breakdown`` (the script of
commit 8161640) split each level's workload power as in run R23 and matched sign-off's total
to 0.0001 mW.

Power by run
------------

Figures are sign-off's ``power_mw`` in mW. The top's check loads each partition with that
partition's workload figure of the same release (7.751 mW before, 6.925 mW after), so the
top's own cells are given apart, from the breakdown of each run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level and run
     - release 1.0 (R23)
     - release 1.1 (R26)
     - change
   * - ndc_band, workload
     - 7.751
     - 6.925
     - -0.826 (-10.7%)
   * - ndc_band, train_known
     - 5.214
     - 4.444
     - -0.770 (-14.8%)
   * - ndc_band, capture
     - 9.413
     - 8.671
     - -0.742 (-7.9%)
   * - ndc_top, workload
     - 66.971
     - 55.753
     - -11.218 (-16.8%)
   * - ndc_top, train_known
     - 64.366
     - 60.472
     - -3.894
   * - ndc_top, capture
     - 67.906
     - 56.040
     - -11.866
   * - the top's own cells, workload
     - 11.118
     - 3.207
     - -7.911 (-71.2%)
   * - the top's own cells, train_known
     - 8.500
     - 7.912
     - -0.588
   * - the top's own cells, capture
     - 12.040
     - 3.481
     - -8.559

No run draws more after gating, so the saving is not bought by a run that does more. The
workload saving came in as run R23 predicted: 0.826 mW in the partition against 0.820, and
7.911 mW in the top's own cells against 7.009. train_known saves least, because the trainer
runs through most of it and its gate is then open.

Gated groups
------------

The breakdown's clock network and register power of each gated group, on the workload. The
gate and tree column holds the clock cells that serve the group alone above its leaf buffers,
the gate and the ECO's delay buffer included.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Gate
     - clock
     - release 1.0: registers, leaf clock, tree, total (mW)
     - release 1.1: registers, leaf clock, gate and tree, total (mW)
     - fall
   * - B1
     - clk_s
     - 0.117, 0.046, 0.000, 0.163
     - 0.000, 0.000, 0.008, 0.008
     - 95.1%
   * - B2
     - clk_h
     - 0.059, 0.029, 0.006, 0.093
     - 0.000, 0.000, 0.000, 0.001
     - 98.9%
   * - B3
     - clk_s
     - 0.138, 0.046, 0.000, 0.184
     - 0.001, 0.001, 0.001, 0.003
     - 98.4%
   * - B4
     - clk_s
     - 0.292, 0.097, 0.000, 0.390
     - 0.016, 0.001, 0.001, 0.018
     - 95.4%
   * - T1
     - clk_q
     - 5.134, 0.921, 0.144, 6.200
     - 0.038, 0.006, 0.002, 0.047
     - 99.2%
   * - T2
     - clk_h
     - 0.235, 0.107, 0.017, 0.359
     - 0.001, 0.000, 0.000, 0.002
     - 99.4%

Every group fell by more than the 80% that the plan sets. What remains is the gate itself,
which sees every edge of its clock (B1's 0.008 mW is its gate and tree), and the edges on
which a gate opens: a kernel load, a swap, the reset, and for B4 a capture start.

By kind, on the workload (mW, release 1.0 from run R23 in brackets):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Kind
     - ndc_band
     - ndc_top
   * - clock network: tree buffers, gates, muxes, clock nets
     - 1.348 (1.497)
     - 0.897 (2.155)
   * - register, clock pin (estimated)
     - 2.973 (3.527)
     - 0.934 (3.873)
   * - register, rest of internal and switching
     - 0.697 (0.693)
     - 0.033 (2.448)
   * - combinational
     - 1.872 (2.004)
     - 1.320 (2.600)
   * - leakage
     - 0.035 (0.030)
     - 0.797 (0.816)
   * - SRAM macros, Liberty and assumed
     -
     - 24.074 (24.074)
   * - partitions, own run
     -
     - 27.699 (31.005)

The reports are under ``build/power/`` after ``make power-breakdown``.

Open and unchecked
------------------

- The trainer's saving rests on its factor ring, which no reset clears, so its content and
  its toggling in release 1.0 came from the simulator's random start.
- The top's power check counts each partition at its workload figure in every run, as in run
  R23, so only the partition's own run gives its train_known and capture figures.
- Activity comes from a simulation without cell delays, so glitch power is left out, and the
  SRAM power is the specification's assumption plus their Liberty figure.
