Workload power breakdown
========================

Run R23 splits the workload power of the release layouts (commit 3fa0ad2, run R21) by unit
and by kind, and finds the registers that hold through the workload. The design has no clock
gate, and the figures give the saving that gates could bring in the next release. Sign-off's
power check of run R21 is the source: ``power/instances.tsv`` gives each instance's internal,
switching and leakage power at TT with extracted parasitics, and ``activity/activity.tcl``
gives each pin's toggle rate in the workload run of the bench (``+test=workload``: correction
in all four bands, kernel writes and swaps, no training and no capture).
``make power-breakdown`` ran ``flow/checks/power_breakdown.py`` (commit 27e9949) on both
levels. The checks' README gives its rules.

The unit, kind and total figures are measured by sign-off and only regrouped here. The split
of register power at the clock pin, the share of the leaf clock buffers and the saving are
estimates of the script.

Agreement with sign-off
-----------------------

The script adds what sign-off adds to the top (four partitions at the 7.751 mW of their own
run, and 15 mW of assumed SRAM power) and compares the sum with ``power_mw``::

    power-breakdown: by kind 7.7513 mW, by unit 7.7513 mW, sign-off 7.7513 mW (+0.0000 mW)
    power-breakdown: ndc_band PASS
    power-breakdown: by kind 66.9707 mW, by unit 66.9707 mW, sign-off 66.9707 mW (+0.0000 mW)
    power-breakdown: ndc_top PASS

The top's own cells draw 11.118 mW, the total less the partitions (31.005 mW) and the SRAMs
(9.848 mW from their Liberty view and 15 mW assumed).

Power by unit
-------------

Figures are in mW. A cell without hierarchy takes the unit of the named cells that it loads.
At the top, ``u_bandN`` and ``u_ram_*`` hold their macro and the top cells that serve it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition unit
     - cells
     - dynamic and leakage
     - share
   * - ``u_kernel``
     - 10,598
     - 3.710
     - 47.9%
   * - clock tree (shared)
     - 96
     - 1.185
     - 15.3%
   * - ``u_basis``
     - 2,354
     - 1.119
     - 14.4%
   * - ``u_input``
     - 908
     - 0.729
     - 9.4%
   * - ``u_capture``
     - 982
     - 0.607
     - 7.8%
   * - ``u_coef``
     - 1,516
     - 0.381
     - 4.9%
   * - ``u_divider``
     - 24
     - 0.020
     - 0.3%
   * - total
     - 16,478
     - 7.751
     -

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Top unit
     - cells
     - top cells
     - with macros
   * - ``u_band0`` to ``u_band3``
     - 2,164
     - 0.593, 0.594, 0.159, 0.159
     - 4 x 7.751 more
   * - ``u_trainer``
     - 28,132
     - 6.838
     -
   * - ``u_ram_capture0`` to ``3``, ``u_ram_kernel0`` and ``1``
     - 3,285
     - 0.487
     - 24.848 more
   * - ``u_core``
     - 3,668
     - 0.989
     -
   * - ``u_kernel``
     - 3,600
     - 0.603
     -
   * - clock tree (shared)
     - 88
     - 0.469
     -
   * - ``u_clock_reset``
     - 312
     - 0.111
     -
   * - ``u_capture``
     - 1,483
     - 0.093
     -
   * - ``u_apb``
     - 914
     - 0.021
     -
   * - total
     - 43,646
     - 11.118
     - 66.971

A clock buffer is put in a unit when every register below it belongs to that unit, else it
stays in the shared row. At the top 442 of the 530 clock buffers without hierarchy serve one
unit. In the partition only 31 of 127 do, because the leaf clusters follow placement and mix
``u_kernel``, ``u_basis`` and ``u_input`` registers. The repair, hold and synthesis cells all
found a named load or driver, so no ``repair buffers`` row was needed (299 cells at the top and
121 in the partition were placed by majority among loads of several units).

Power by kind
-------------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Kind (mW)
     - ndc_band
     - ndc_top
     - of which measured
   * - clock network: tree buffers, muxes, clock nets
     - 1.497
     - 2.155
     - all
   * - register, clock pin
     - 3.527
     - 3.873
     - estimate
   * - register, rest of internal and switching
     - 0.693
     - 2.448
     - estimate
   * - combinational
     - 2.004
     - 2.600
     - all
   * - SRAM macros, Liberty
     -
     - 9.074
     - all
   * - SRAM macros, assumed
     -
     - 15.000
     - specification's assumption
   * - partitions, own run
     -
     - 31.005
     - all
   * - leakage, all cells
     - 0.030
     - 0.816
     - all
   * - total
     - 7.751
     - 66.971
     -

Registers hold most of the partition's power because every one of its 2,568 registers runs on
clk_s (1.125 GHz). The clock pins and the clock network together draw 5.02 mW, 65% of the
partition's power. At the top they draw 6.03 mW, 54% of its own cells' power. The clock
network figure agrees with sign-off's ``clock_power_mw`` (1.496 and 2.154 mW).

Registers that hold
-------------------

A register holds when its output never toggles in the workload run. The held power is what the
registers draw now (all of it at the clock pin), and the leaf share is their part of the leaf
clock buffers that drive them.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - Group
     - registers
     - held
     - held power
     - leaf share
   * - trainer (top)
     - 7,727
     - 1,862 (24.1%)
     - 0.639
     - 0.225
   * - tone generator (top)
     - 196
     - 186 (94.9%)
     - 0.064
     - 0.025
   * - capture control (top)
     - 89
     - 89 (100%)
     - 0.067
     - 0.031
   * - core registers, training set-up (top)
     - 175
     - 173 (98.9%)
     - 0.278
     - 0.105
   * - core registers, capture set-up (top)
     - 19
     - 17 (89.5%)
     - 0.024
     - 0.015
   * - core registers, kernel write and swap (top)
     - 99
     - 3 (3.0%)
     - 0.004
     - 0.002
   * - core registers, other (top)
     - 151
     - 24 (15.9%)
     - 0.035
     - 0.015
   * - kernel loader, write and swap data (top)
     - 516
     - 52 (10.1%)
     - 0.036
     - 0.016
   * - kernel loader, control (top)
     - 84
     - 14 (16.7%)
     - 0.010
     - 0.005
   * - APB slave (top)
     - 92
     - 11 (12.0%)
     - 0.001
     - 0.001
   * - clocks and resets (top)
     - 43
     - 0
     -
     -
   * - coefficient shadow set (band)
     - 90
     - 17 (18.9%)
     - 0.012
     - 0.006
   * - coefficient active set (band)
     - 90
     - 17 (18.9%)
     - 0.028
     - 0.009
   * - kernel pin registers (band)
     - 92
     - 17 (18.5%)
     - 0.023
     - 0.009
   * - capture writer (band)
     - 215
     - 23 (10.7%)
     - 0.025
     - 0.010
   * - basis (band)
     - 419
     - 8 (1.9%)
     - 0.012
     - 0.004
   * - kernel datapath (band)
     - 1,329
     - 18 (1.4%)
     - 0.025
     - 0.009
   * - input stage, divider, correction enable (band)
     - 301
     - 0
     -
     -

By unit, 2,431 of the top's 9,191 registers hold (26.5%) and 100 of the partition's 2,568
(3.9%). The held coefficient and kernel registers are the bits that the three kernel sets of
the run share. The others of those groups load a few times in the run, on each write and
swap, and toggle in under 1% of their clock cycles (73 of 90 in each coefficient set, 464 of
516 in the kernel loader's data).

Predicted saving
----------------

The saving of a gate on each group is the clock-pin power of its held registers and their
leaf share, less one gate for each leaf net that drives them, costed as one SDFHx1's clock-pin
power at the group's clock. The upper levels of the tree stay. The share is of the level's own
power (7.751 mW for the partition, 11.118 mW for the top's cells).

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Group
     - gates
     - behind gate
     - saving
     - share
   * - trainer
     - 100
     - 0.862
     - 0.828
     - 7.45%
   * - core registers, training set-up
     - 25
     - 0.379
     - 0.345
     - 3.11%
   * - tone generator
     - 17
     - 0.089
     - 0.083
     - 0.74%
   * - capture control
     - 11
     - 0.097
     - 0.082
     - 0.74%
   * - kernel loader, core and APB (six groups)
     - 45
     - 0.161
     - 0.118
     - 1.05%
   * - top, total
     - 198
     -
     - 1.455
     - 13.09%
   * - partition, total (six groups)
     - 50
     - 0.170
     - 0.105
     - 1.36%

On the whole design the predicted saving is 1.455 mW at the top and 4 x 0.105 mW in the
partitions, 1.88 mW of the 66.97 mW. If the registers that load in under 1% of their cycles
were gated by their enables as well, their clock pins and leaf share would add up to 1.076 mW
at the top and 0.389 mW in each partition, less the gates and the cycles in which they load.

Power of other runs
-------------------

Sign-off's power check takes its bench run from ``power.workload``, which both configurations
now set from the variable ``power_run``. It is ``test=workload`` unless ``-D`` gives another.
``signoff validate`` accepts both files, and the top's runs still added the 15 mW of
``power.macro_mw`` from the locked limits, so the ``[power]`` tables merge. ``--only power``
alone gives the figure, because the check exports the layout, extracts the parasitics and
simulates the run itself::

    signoff run signoff/ndc_band.toml --only power -D power_run=test=train_known -j 4 --out <folder>

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run (mW)
     - workload
     - train_known
     - capture
   * - ndc_band
     - 7.751
     - 5.214
     - 9.413
   * - ndc_top
     - 66.971
     - 64.366
     - 67.906
   * - ndc_top, own cells (less macro power)
     - 11.118
     - 8.500
     - 12.040
   * - whole design, derived
     - 66.971
     - 54.22
     - 74.55
   * - run length
     - 8.44 us
     - 850.7 us
     - 22.48 us
   * - time of the power check, partition and top
     - 534 s and 366 s
     - 760 s and 389 s
     - 235 s and 276 s

The figure is the mean over the whole run. train_known fits band 1 twice (128 and 16 samples)
and lasts about 760,000 clk_s cycles, with little traffic in the bands. Its partition figure is
almost all clock. Run on its output, the breakdown gives 1.498 mW of clock network and
3.493 mW of clock pins in the 5.214 mW.

The top's power check loads each partition with the 7.751 mW of the partition's own workload
run in every case (``note: each ndc_band counts with the 7.751 mW of its own run``), so only
its own cells and the SRAMs' Liberty power follow the run. The derived row adds the top's own
cells, its SRAMs (24.861 mW in both runs) and four partitions at their figure for the same
run. It is no sign-off figure. The capture run draws more than the workload at both levels
(9.413 against 7.751 mW in the partition, 12.040 against 11.118 mW in the top's cells), so a
gated release must compare its capture figures too. Each was one ``--only power`` run on 4
cores that passed (SIGNOFF PARTIAL), and each took at most 4 s longer than its check. The
workload times are those of the power check within the whole sign-off run R21.

Gates chosen for release 1.1
----------------------------

The held registers alone leave too much out. The trainer's ring and the capture writer's
packing registers toggle all through the workload, yet nothing reads them outside a fit or a
capture, and the coefficient and loader registers load only at a kernel write or swap. The
gates of the plan (Ironstone-NDC specification, Clock gating) therefore stop whole groups:
the trainer (T1) and the loader's swap data (T2) at the top, and in each partition the
kernel data registers (B1), the shadow set (B2), the active set (B3) and the packing
registers (B4). For each, the breakdown (commit c74f261 of the script) takes as saved the
registers' whole dynamic power, their share of the leaf clock buffers and, for the trainer,
the trainer's logic, less one gate::

    power-breakdown: planned gates save 0.820 mW (10.57% of own)     (ndc_band)
    power-breakdown: planned gates save 7.009 mW (63.04% of own)     (ndc_top)

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 16 14 12 12 12

   * - Gate
     - clock
     - registers
     - their power
     - leaf clock
     - logic
     - saving
     - of own
   * - B1
     - clk_s
     - 90
     - 0.117
     - 0.046
     -
     - 0.162
     - 2.09%
   * - B2
     - clk_h
     - 90
     - 0.059
     - 0.029
     -
     - 0.087
     - 1.12%
   * - B3
     - clk_s
     - 90
     - 0.138
     - 0.046
     -
     - 0.182
     - 2.35%
   * - B4
     - clk_s
     - 192
     - 0.292
     - 0.097
     -
     - 0.388
     - 5.01%
   * - T1
     - clk_q
     - 7,923
     - 5.134
     - 0.921
     - 0.612
     - 6.667
     - 59.97%
   * - T2
     - clk_h
     - 360
     - 0.235
     - 0.107
     -
     - 0.341
     - 3.07%

Both levels' gateable shares are over 5% of their own workload power (10.6% and 63.0%), so
both are gated. The fit and capture set-up registers of the register file (0.345 mW and
0.024 mW held), the capture control (0.082 mW) and the core's kernel write registers are
not gated in release 1.1. They sit behind the register file's write decode and the capture
control's handshakes, whose enables would each need their own case in the plan.

Open and unchecked
------------------

- The trainer draws 6.84 mW of the top's 11.12 mW in a run without training. The factor store
  moves its ring one slot every clk_q cycle, and its 4,928 ring and 612 diagonal registers
  toggle in 94% of their cycles, so they do not count as held. They draw 4.21 mW, and 3.02 mW
  in train_known. No reset clears the ring, so its content and toggle rate in a run without
  training rest on the simulator's random start, and so does T1's predicted saving.
- The capture writer's 192 data registers (``first_half`` and ``cap_wdata``) load every
  other clk_s cycle whether or not a capture runs, so only its 23 control registers hold.
  B4 stops them outside a capture.
- The activity leaves glitches out, and the SRAM figures rest on their Liberty view and the
  specification's assumption. The gate cost is not from the gate's own Liberty, and the tree
  above the leaf buffers is not rebuilt, so the savings are estimates to be confirmed by a
  sign-off run on the gated layout.
