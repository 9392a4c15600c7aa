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

   * - R9
     - b095b2e
     - ndc_band
     - sign-off, SIGNOFF PASS
     - +1.8
     - 0
     - +1.2
     - 0
     - 0
     - 2,371
   * - R10
     - 8969164
     - ndc_top
     - GDS, flat timing
     - +55.0 (flat -112.3)
     - 0 (flat -435.6)
     - +11.1
     - 0
     - 0 (router)
     - 5,856 and hold buffers
   * - R11
     - 8969164
     - ndc_top
     - sign-off, not passed
     - slack passes
     - 0
     - slack passes
     - 0
     - LVS fails
     - see R10
   * - R12
     - b31d8d1
     - ndc_band
     - crossing unit test, RTL fix
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R13
     - de66c39
     - flat
     - flat timing, both modes
     - +5.5
     - 0
     - +2.0
     - not run
     - not run
     - not run
   * - R14
     - daea3c8
     - ndc_top
     - GDS merge, LVS
     - not run
     - not run
     - not run
     - not run
     - LVS passes
     - not run
   * - R15
     - f6e800c
     - ndc_top
     - GDS, sign-off timing and DRC
     - +82.6 (+98.7 sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 3 rules beyond stock
     - 5,839 and 7,022 of SRAM
   * - R16
     - d056bc0
     - both
     - GDS, top DRC and LVS
     - +2.8 band, +76.4 top
     - 0
     - +1.5 band, +5.7 top shift
     - 0
     - 0 beyond stock
     - 2,243 band, 5,830 top
   * - R17
     - c5617ab
     - both
     - sign-off, SIGNOFF PASS at both levels
     - +4.4 band, +81.4 top
     - 0
     - +2.0 band, +13.8 top
     - 0
     - 0 beyond stock
     - 2,387 band, 6,587 top
   * - R18
     - d056bc0
     - ndc_top
     - sign-off gatesim, power, IR drop
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R19
     - c5617ab
     - both
     - hand-off views
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R20
     - c5617ab
     - flat
     - crossing report, reset and swap timing
     - +79.8 (clk_h to clk_s)
     - 0
     - +7.0 (clk_s to clk_h)
     - not run
     - not run
     - not run
   * - R21
     - 3fa0ad2
     - both
     - sign-off, SIGNOFF PASS at both levels, record compared
     - +4.4 band, +81.4 top
     - 0
     - +2.0 band, +13.8 top
     - 0
     - 0 beyond stock
     - 2,387 band, 6,587 top
   * - R22
     - cfcf468
     - both
     - test-mode entry and exit simulation, RTL and netlists
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R23
     - 3fa0ad2
     - both
     - sign-off power of three bench runs, workload power breakdown
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R24
     - 784c3a4
     - both
     - lock-step simulation of release 1.1 against release 1.0
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R25
     - 1c983b7
     - both
     - release 1.1 sign-off, SIGNOFF PASS at both levels, recorded
     - +1.9 band, +23.4 top
     - 0
     - +2.7 band, +3.1 top
     - 0
     - 0 beyond stock
     - 2,366 band, 6,678 top
   * - R26
     - 1c983b7
     - both
     - sign-off power of three bench runs on the gated layouts, breakdown
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R27
     - 1c983b7
     - both
     - hand-off views of release 1.1
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R28
     - e59ecb7
     - both
     - release 1.1 run with the record check, SIGNOFF PASS at both levels
     - +1.9 band, +23.4 top
     - 0
     - +2.7 band, +3.1 top
     - 0
     - 0 beyond stock
     - 2,366 band, 6,678 top
   * - R29
     - e59ecb7
     - both
     - hold buffers of release 1.1 counted by pass, sink and scan hop, on R28's layouts
     - +1.9 band, +23.4 top
     - 0
     - +2.7 band, +3.1 top
     - 0
     - 0 beyond stock
     - 2,366 band, 6,678 top
   * - R30
     - e59ecb7, b15b599
     - both
     - hold gap between the flow and sign-off traced on R28's layouts; fix trials to GDS
     - +0.4 band, +60.1 top (trial)
     - 0
     - +3.3 band, +3.5 top (trial)
     - 0
     - not run
     - not recorded
   * - R31
     - 8f52786
     - both
     - first stitched layouts of release 1.2 to GDS; scan checks brought up
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - R32
     - 5deadc9 to e4fc042
     - ndc_top
     - GDS, flat targets; top clocks balanced after resynthesis and on the routed wires
     - +21.9 flat
     - 0
     - -5.9 to +1.9 flat
     - 0
     - not run
     - 6,362
   * - R33
     - e4fc042
     - both
     - first release 1.2 sign-off run: partition SIGNOFF PASS, top FAIL on shift hold
     - +2.4 band, +35.9 top
     - 0
     - +4.1 band, -0.2 top
     - 0
     - 0 beyond stock
     - 2,314 band, 6,362 top
   * - R34
     - 88558af
     - both
     - release 1.2 sign-off run, recorded, SIGNOFF PASS at both levels
     - +2.4 band, +35.9 top
     - 0
     - +4.1 band, +0.7 top
     - 0
     - 0 beyond stock
     - 2,314 band, 6,365 top
   * - R35
     - 88558af
     - both
     - hand-off views of release 1.2
     - +4.7 band (hand-off session)
     - 0
     - not run
     - 0
     - not run
     - 2,314 band, 6,365 top
   * - R36
     - 62d8d5a
     - both
     - clock tree estimate against R34's routed trees
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,314 band, 6,365 top (R34)
   * - R37
     - d32fd74 to dc1cca3
     - both
     - tree stage balance, development builds to GDS
     - +1.2 band, +61.0 top (sign-off timing at 143caf9)
     - 0
     - +1.3 band, +3.5 top at 143caf9, +2.8 top at dc1cca3
     - 0
     - not run
     - 2,299 band, 6,324 top
   * - R38
     - 847ef8b
     - both
     - first release 1.3 sign-off, top failed crossings and shift hold
     - +1.2 band, +63.9 top
     - 0
     - +1.3 band, -1.0 top (shift)
     - 0
     - 0
     - 2,299 band, 6,351 top
   * - R39
     - 83b4548
     - both
     - release 1.3 sign-off, SIGNOFF PASS both levels
     - +1.2 band, +55.9 top
     - 0
     - +1.3 band, +2.8 top
     - 0
     - 0
     - 2,299 band, 6,324 top
   * - R40
     - 735a1f3
     - both
     - hand-off views of release 1.3
     - +0.8 band (hand-off session)
     - 0
     - not run
     - 0
     - not run
     - 2,299 band, 6,324 top
   * - R41
     - 197fe13
     - both
     - release 1.3 at 1,250 MHz: its layouts, and its RTL closed at 1,250 MHz to GDS
     - -69.6 band, -30.4 top (1.3 layouts); -1.1 band, -2.1 top (closed)
     - -10,180 band, -1,022 top (1.3 layouts); -1.8, -2.1 (closed)
     - +1.3, +2.8 (1.3 layouts); -0.4 band, -1.8 top shift (closed)
     - 0
     - 0
     - 2,359 band (closed)
   * - R42
     - b47cb78
     - both
     - development builds at 1,250 MHz, SLVT input chains and new hold margins, GDS
     - +0.8 band, +24.8 top (sign-off's view)
     - 0
     - +3.5 band, +3.4 top
     - 0
     - 0
     - see run R43
   * - R43
     - 83b6f52
     - both
     - first release 2.0 sign-off, four configurations, FAIL (top slew, clock estimate)
     - +0.8 band, +24.8 top (1,250 MHz); +1.0 band, +87.4 top (1,125 MHz)
     - 0
     - +3.5 band, +3.4 top
     - 0
     - 0
     - 2,321 band, 6,194 top
   * - R44
     - db2d57f
     - ndc_band
     - development builds after R43, GDS
     - +1.9 band (sign-off's view, 1,250 MHz)
     - 0
     - +4.4 band
     - 0
     - 0
     - see run R45
   * - R45
     - db2d57f
     - both
     - second release 2.0 sign-off, stopped at the top (clock estimate +14.4 ps at the top)
     - +2.1 band (1,125 MHz), +1.9 band (1,250 MHz)
     - 0
     - +4.4 band
     - 0
     - 0
     - 2,314 band
   * - R46
     - 4e6ba86
     - both
     - third release 2.0 sign-off, four configurations; 1,250 MHz top FAIL (slack), partition
       SLVT 30.7%
     - +3.5 band, +74.9 top (1,125 MHz); +3.3 band, -11.3 top (1,250 MHz)
     - 0 (1,125 MHz); -11.3 top (1,250 MHz)
     - +4.0 band, +5.9 top
     - 0
     - 0
     - 2,311 band, 6,286 top
   * - R48
     - ffff10c
     - both
     - fourth release 2.0 sign-off: SIGNOFF PASS for all four configurations, clock estimate
       +10.4 ps in shift mode (limit 10)
     - +0.7 band, +85.7 top (1,125 MHz); +0.5 band, +35.6 top (1,250 MHz)
     - 0
     - +4.1 band, +3.8 top
     - 0
     - 0
     - 2,312 band, 6,130 top
   * - R47
     - 4e6ba86
     - both
     - hand-off views, plain constraints of both modes for each grade
     - not run
     - not run
     - not run
     - 0
     - not run
     - 2,311 band, 6,286 top
   * - R49
     - ffc5789
     - top
     - development build: bypass inputs joined within 20 um of their muxes; clock estimate
       within 7.9 ps in both modes
     - +100.2 top (1,125 MHz), +40.9 top (1,250 MHz), sign-off's slack group
     - 0
     - +5.3 top
     - 0
     - not run
     - 2,312 band (unchanged)
   * - R50
     - 9872259
     - both
     - release 2.0 sign-off: SIGNOFF PASS for all four configurations, every project check and
       target passed at both grades, clock estimate within 7.9 ps
     - +0.7 band, +100.2 top (1,125 MHz); +0.5 band, +40.9 top (1,250 MHz)
     - 0
     - +4.1 band, +5.3 top
     - 0
     - 0
     - 2,312 band, 6,177 top
   * - R51
     - 9872259
     - both
     - hand-off views of run R50's layouts, plain constraints of both modes for each grade
     - not run
     - not run
     - not run
     - 0
     - not run
     - 2,312 band, 6,177 top
   * - R52
     - 9872259
     - top
     - count of the long hops on R50's layouts: 61 groups over 50 um, din hops of bands 1 and 0
       143 to 150 ps through 3 to 7 SLVT buffers, kern_apply spread 88.1 ps
     - +40.9 top (1,250 MHz, din of band 1)
     - not run
     - +7.9 (cap_wdata of band 2)
     - not run
     - not run
     - 6,177 top (R50)
   * - R53
     - e52405e
     - top
     - development builds of the planned long hops: din hops 84 to 90 ps with one held buffer,
       five trials on the estimate gap, kern_apply spread 35.3 ps, SLVT 3.99%
     - +46.6 top (1,250 MHz, flow's routed timing)
     - 0
     - +8.2 top (flow's routed timing at FF)
     - 0
     - not run
     - not run
   * - R54
     - 0a5e107
     - top
     - workload power of R50 by part; the 1,125 MHz top took the 1,250 MHz partition figure,
       mended in its configuration; block 55.444 mW at 1,125 MHz on R50's power table
     - not run
     - not run
     - not run
     - not run
     - not run
     - 6,177 top (R50)
   * - R55
     - d961d97
     - both
     - release 2.1 sign-off: SIGNOFF PASS for all four configurations, every project check at
       both grades but the hop estimate (din buses of bands 1 and 0, +30.3 and +17.8 ps against
       10 ps); three earlier tries recorded
     - +0.7 band, +153.5 top (1,125 MHz); +0.5 band, +67.3 top (1,250 MHz)
     - 0
     - +4.1 band, +2.3 top
     - 0
     - 0
     - 2,312 band, 6,128 top
   * - R56
     - d961d97
     - both
     - hand-off views of run R55's layouts, plain constraints of both modes for each grade
     - not run
     - not run
     - not run
     - 0
     - not run
     - 2,312 band, 6,128 top
   * - R57
     - b8ad746
     - top RTL
     - trainer release rows on the model, the unit bench and the testbench: corrected output
       at λ = 1.0 from 146 to 999% down to 28 to 63% of the input's distortion and noise,
       train_known within one step at 96 offsets, mutants 29 of 30 and 19 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - R58
     - 13d7da5
     - both
     - release 2.2 sign-off: SIGNOFF PASS for all four configurations, every project check at
       both grades but the hop estimate (din buses of bands 1 and 0, +21.1 and +17.6 ps against
       10 ps)
     - +0.7 band, +97.8 top (1,125 MHz); +0.5 band, +45.8 top (1,250 MHz)
     - 0
     - +4.1 band, +3.1 top
     - 0
     - 0
     - 2,312 band, 6,305 top
   * - R59
     - 13d7da5
     - both
     - hand-off views of run R58's layouts, plain constraints of both modes for each grade
     - not run
     - not run
     - not run
     - 0
     - not run
     - 2,312 band, 6,305 top
   * - R60
     - 76f8ff3
     - model
     - trainer precision and cancellation over 200 captures for each TAPS at λ = 1.0 and 2^-2:
       at λ = 1.0 largest errors 1.48, 1.28 and 1.15 steps, 2 to 6% of captures over one step,
       every fit removed distortion
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

Records:

- R1: ``r01_band_first_synthesis.rst``, the choice of TAPS
- R2: ``r02_band_placement.rst``
- R3: ``r03_top_placement.rst``
- R4: ``r04_band_first_route.rst``
- R5: ``r05_band_route.rst``
- R6, the trainer's precision check: ``r06_trainer_precision.rst``
- R7, the testbench and mutation runs: ``r07_bench_mutants.rst``
- R8, the partition's scan shift and reset simulations: ``r08_netlist_simulations.rst``
- R9: ``r09_band_signoff.rst``
- R10, the top's route, flat timing and target checks: ``r10_top_route_flat.rst``
- R11: ``r11_top_signoff.rst``
- R12, the capture reset race and its fix: ``r12_capture_reset_race.rst``
- R13, the flat timing run's band 3 miss and the shift gating checks: ``r13_flat_timing.rst``
- R14, the top's GDS merge and LVS: ``r14_top_gds_merge.rst``
- R15, the top on its 52% outline and the narrower straps: ``r15_top_outline_grid.rst``
- R16, the layouts rebuilt after the capture fix, with the ECO stage: ``r16_rebuilt_layouts.rst``
- R17, the release sign-off run: ``r17_release_signoff.rst``
- R18, the top's power and IR drop with the partitions' load: ``r18_top_power_ir.rst``
- R19, the hand-off views: ``r19_handoff.rst``
- R20, the crossings, dividers and kernel swaps: ``r20_results.rst``
- R21, the release run at the release commit, with the record check: ``r21_release_confirmation.rst``
- R22, the test-mode entry and exit sequence: ``r22_test_mode_sequence.rst``
- R23, the workload power by unit and kind, the held registers, the planned gates and the
  power of other runs: ``r23_power_breakdown.rst``
- R24, release 1.1 against release 1.0 in lock step: ``r24_lockstep.rst``
- R25, the release 1.1 sign-off run and the ECO's trim of early gated subtrees:
  ``r25_release_1_1_signoff.rst``
- R26, the power of the gated layouts by run, kind and gated group: ``r26_power_after_gating.rst``
- R27, the hand-off views of release 1.1: ``r27_handoff_1_1.rst``
- R28, the release 1.1 run at the release commit, with the record check:
  ``r28_release_1_1_confirmation.rst``
- R29, release 1.1's hold buffers by pass, sink and scan hop, with the predictions for the
  fixes: ``r29_hold_buffer_count.rst``
- R30, the hold gap between the flow's repair passes and sign-off, traced to its causes:
  ``r30_hold_gap_trace.rst``
- R31, the scan checks on the first stitched layouts: ``r31_scan_checks.rst``
- R32, the top's clock balance after resynthesis and on the routed wires:
  ``r32_clock_balance.rst``
- R33, the first sign-off run of release 1.2: ``r33_release_1_2_first_run.rst``
- R34, the release 1.2 sign-off run, with the hold buffers before and after:
  ``r34_release_1_2_signoff.rst``
- R35, the hand-off views of release 1.2: ``r35_handoff_1_2.rst``
- R36, the tree stage's clock estimate against release 1.2's routed trees:
  ``r36_clock_estimate_count.rst``
- R37, the clock balance moved into the tree stage, development builds of release 1.3:
  ``r37_tree_stage_balance.rst``
- R38, the first sign-off run of release 1.3: ``r38_release_1_3_first_run.rst``
- R39, the release 1.3 sign-off run, with the clocks, timing and hold buffers before and after:
  ``r39_release_1_3_signoff.rst``
- R40, the hand-off views of release 1.3: ``r40_handoff_1_3.rst``
- R41, the count of release 1.3 at 1,250 MHz, by class, level and clock pair:
  ``r41_grade_count.rst``, with its tables in ``r41/``
- R42, the closure at 1,250 MHz on development builds: ``r42_grade_closure.rst``
- R43, the first sign-off run of release 2.0: ``r43_release_2_0_first_run.rst``
- R44, the closure after the first release run, on development builds:
  ``r44_grade_closure_after_first_run.rst``
- R45, the second sign-off run of release 2.0: ``r45_release_2_0_second_run.rst``
- R46, the third sign-off run of release 2.0, with the before-and-after table against release
  1.3 at both grades: ``r46_release_2_0_third_run.rst``
- R47, the hand-off views of run R46's layouts: recorded in ``r46_release_2_0_third_run.rst``
- R48, the fourth sign-off run of release 2.0, with the before-and-after table against release
  1.3 at both grades: ``r48_release_2_0_fourth_run.rst``
- R49, the shift-mode clock estimate at the trainer's gate traced and mended on a development
  build: ``r49_bypass_span.rst``
- R50, the release 2.0 sign-off run, with the before-and-after table against release 1.3 at
  both grades: ``r50_release_2_0_signoff.rst``
- R51, the hand-off views of run R50's layouts: recorded in ``r50_release_2_0_signoff.rst``
- R52, the count of the top's long hops on release 2.0's layouts: ``r52_long_hop_count.rst``,
  with its tables in ``r52/``
- R53, the planned long hops on development builds, with the trials on the estimate gap:
  ``r53_planned_hops.rst``
- R54, the block's workload power by part and the partition figure of the 1,125 MHz top:
  ``r54_power_by_part.rst``, with its generator and tables in ``r54/``
- R55, the release 2.1 sign-off run, with its tries and the before-and-after table against
  release 2.0 at both grades: ``r55_release_2_1_signoff.rst``, with its tables in ``r55/``
- R56, the hand-off views of run R55's layouts: recorded in ``r55_release_2_1_signoff.rst``
- R57, the trainer's release rows on the model, the unit bench and the testbench:
  ``r57_trainer_release_rows.rst``
- R58, the release 2.2 sign-off run, with the before-and-after table against release 2.1 at
  both grades: ``r58_release_2_2_signoff.rst``, with its tables in ``r58/``
- R59, the hand-off views of run R58's layouts: recorded in ``r58_release_2_2_signoff.rst``
- R60, the trainer's precision and cancellation over 200 captures:
  ``r60_trainer_precision_tail.rst``, with its script in ``r60/``

Correction: the message of commit c51b636 names the routed top whose hold gap set the shift
hold margin as run R13. That top is run R15's (``r15_top_outline_grid.rst``), and R13 is the
flat timing run.
