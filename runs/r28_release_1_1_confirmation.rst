Release 1.1 confirmation
========================

Run R28 is ``make signoff THREADS=8`` from a clean checkout of commit e59ecb7, beside the
locked limits, with an empty build folder and without ``--record``, so that sign-off's record
check held it to run R25's recorded figures. e59ecb7 differs from R25's commit 1c983b7 in the
top's bump feed points, copied from R25's grid stage after the outline of release 1.1 moved
the bump sites, and in documents, records and the power breakdown script, none of which the
build reads. It took 37 minutes on 15 cores, ended with exit 0 and ran beside ``make ci``.

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ndc_band: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ndc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of run R25 came out the same, and the project's scan shift, scan capture, reset,
flat timing, target and crossing checks passed again. Only the static drop moved, with the
feed points:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Static drop
     - R25 (R16's feed points)
     - R28
     - Limit
   * - top, VDD and VSS
     - 0.450% and 0.476%
     - 0.446% and 0.476%
     - 2%
   * - partition, VDD and VSS
     - 0.151% and 0.132%
     - 0.151% and 0.132%
     - 1%
   * - sum, VDD and VSS
     - 0.601% and 0.608%
     - 0.596% and 0.608%
     - 3%
