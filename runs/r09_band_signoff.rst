Band sign-off
=============

Run R9 is the first whole sign-off run of the partition: the layout built at commit b095b2e
(``make LEVEL=ndc_band gds views final-report``) and judged by ``signoff run
signoff/ndc_band.toml --record`` from a checkout beside the locked limits, so that the lock
was compared. The run's HEAD moved to 2ac36e8 while it ran, which changed no file that the
partition's build or its checks read.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 378 s
    PASS  bench        12 of 12 items passed, 387 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  slack        30 of 30 items passed, 481 s
    PASS  ir           2 of 2 items passed, 640 s
    PASS  routing      6 of 6 items passed, 684 s
    PASS  rtl          6 of 6 items passed, 719 s
    PASS  gatesim      18 of 18 items passed, 1761 s
    PASS  drc          3 of 3 items passed, 1890 s
    PASS  mutants      2 of 2 items passed, 1958 s
    figures: ... synth_cells=14348 core_area_um2=3865.7 cell_area_um2=2371.3 power_mw=7.7467
             setup_slack_ns=0.001793 hold_slack_ns=0.001203 ...
    SIGNOFF PASS ndc_band: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The sign-off setup slack, +1.8 ps at SS, equals the flow's own final report of run R5, and
its hold slack is +1.2 ps against the flow's +0.8 ps at FF. The partition's static IR drop is 0.119% (0.83 mV) against its 1.0%
share of the budget, fed over its M5 pin shapes, and its power is 7.75 mW on the workload, of
which 1.48 mW is clock power. The mean clock arrival is 198 ps for clk_s and 210 ps for clk_h
at SS, and the clock slew at the typical corner is 24.9 ps against 60 ps. The equivalence to the RTL
rests in part on random cycles: 603 of 7,971 compare points of the basis cubes were not proved
(the check's note), as the sign-off command allows.

A run of the same layout one hour earlier, with the first testbench, failed bench, coverage,
gatesim and mutants on the reset_apb run, and passed every layout, timing and deck check.

A second whole run at commit 8969164, whose GDS merge replaces the duplicate standard-cell
copies that the partition's GDS carried, gave SIGNOFF PASS again with the same figures. Its
``--record`` wrote ``runs/signoff.csv``.
