Runs
====

One row per run that decided something. Slack figures are at SS with 5% derates for setup
and at FF for hold, from the flow's own reports unless the record says otherwise. Ideal
clocks and placement parasitics apply up to placement. Area is the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 6 9 9 13 10 11 10 9 8 15

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - R1
     - a923a13
     - ndc_band
     - synthesis, TAPS 1 to 3
     - -88.1 (estimate)
     - -11,063
     - not run
     - not run
     - not run
     - 2,051 at TAPS 3
   * - R2
     - a923a13
     - ndc_band
     - detailed placement
     - +4.9
     - 0
     - not run
     - not run
     - not run
     - 2,250
   * - R3
     - ae69aca
     - ndc_top
     - detailed placement
     - +225.7
     - 0
     - not run
     - not run
     - not run
     - 5,856 and 7,022 of SRAM
   * - R4
     - fbc0ba6
     - ndc_band
     - GDS
     - -28.3
     - -3,048.9
     - -6.4
     - 0
     - 0
     - 2,395
   * - R5
     - 94081e9
     - ndc_band
     - GDS
     - +1.8
     - 0
     - +0.8
     - 0
     - 0
     - 2,386

Records:

- R1: ``r01_band_first_synthesis.rst``, the choice of TAPS
- R2: ``r02_band_placement.rst``
- R3: ``r03_top_placement.rst``
- R4: ``r04_band_first_route.rst``
- R5: ``r05_band_route.rst``
- the trainer's precision check: ``r06_trainer_precision.rst``
- the testbench and mutation runs: ``r07_bench_mutants.rst``
