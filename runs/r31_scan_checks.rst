Scan checks on the first stitched layouts
=========================================

Run R31 is the first build of both levels with the chains of release 1.2 (commit 8f52786,
``make LEVEL=<level> THREADS=4 gds views final-report``), on which the scan checks of the
release were brought up: the chain rules of the floorplan check, the scan shift simulation
through the lockup latches and the scan capture at every clock gate. Each was also run on
release 1.1's layouts (run R28, commit e59ecb7), and each was seen failing on its doctored
inputs. The margins and the clock balance of the release came later (runs R30 and R32), so
the layouts of this run are not those of the release. Run R33 repeats every check on those.

Chains
------

The scan stage of commit 8f52786 gave two chains at each level, with the runs that the
specification's Scan section plans:

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Level
     - Chain
     - Runs, in flops
     - Length, latches
   * - partition
     - scan_in[0]
     - clk_s 1,206, clk_h 50, clk_s 27
     - 1,283, 2
   * - partition
     - scan_in[1]
     - clk_s 1,219, clk_h 51, clk_s 14
     - 1,284, 2
   * - top
     - scan_in[8]
     - pclk 47, clk_s 239, clk_h 336, clk_q 3,962, clk_s 10
     - 4,594, 4
   * - top
     - scan_in[9]
     - pclk 47, clk_s 241, clk_h 337, clk_q 3,962, clk_s 8
     - 4,595, 4

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Release 1.1 (run R28)
     - Run R31
   * - floorplan check, 7 chain verdicts
     - chain-crossings FAIL (86 changes of clock without a latch in the partition),
       chain-order FAIL, the others pass
     - all 13 checks pass at both levels
   * - check-floorplan-bad
     - not run
     - every chain verdict, utilization, pin-sides and keep-outs FAIL on the doctored layouts
   * - scan shift, all ten chains
     - PASS, lengths and polarity as in the table above
     - PASS, with the latches
   * - scan-shift-bad
     - latch cases cannot be judged (no latches)
     - all five doctored runs FAIL
   * - scan capture, partition gates
     - 16 of 16 cases pass
     - 16 of 16 cases pass
   * - scan capture, top gates
     - 9 of 9 cases pass
     - 9 of 9 cases pass
   * - scan-capture-bad
     - not run
     - all 9 partition and all 6 top open cases FAIL

A zero-delay simulation shifts correctly with a latch missing or on the wrong clock or phase,
so those faults are caught by the wiring check of the scan shift run and by the floorplan
check, not by the simulation. The top's T2 cases force the kernel SRAMs' read data for the
capture, so the SRAM read path is not exercised there.
