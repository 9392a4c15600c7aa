Release confirmation
====================

Run R21 is ``make signoff THREADS=8`` from a clean checkout of commit 3fa0ad2, the commit
whose README first gave release 1.0, with an empty build folder and without ``--record``, so
that sign-off's record check compared the run's main figures with those that run R17
recorded in ``runs/signoff.csv``. Between commits c5617ab and 3fa0ad2 only documents, run
records, the recorded figures and the Makefile's stamp and CI rules changed. The run took 38
minutes and ended with exit 0.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ndc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ndc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    scan-shift: PASS
    reset-xcheck: PASS
    flat: PASS
    targets: every check passed
    crossing: PASS, 42 clock pairs, report build/flat/crossing_flat/summary_FF.rpt

Every figure equals that of run R17: setup +4.4 ps and hold +2.0 ps in the partition, setup
+81.4 ps and hold +13.8 ps at the top, 7.75 mW and 66.97 mW, and the same flat, target and
crossing figures. The build repeats exactly, so the README's figures, taken from run R17,
hold for this commit.
