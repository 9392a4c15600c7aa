Band first synthesis and the choice of TAPS
============================================

Run R1 synthesized the partition at the specification's clock at each allowed kernel depth,
from commit a923a13 with only TAPS changed in the RTL package (``make LEVEL=ndc_band synth``,
4 threads, SS libraries of LVT and RVT).

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - registers
     - cell area (um2)
     - slack at synthesis (ps)
   * - 1
     - 8,172
     - 1,876
     - 1,182
     - -59.9
   * - 2
     - 11,258
     - 2,222
     - 1,618
     - -69.8
   * - 3
     - 14,251
     - 2,568
     - 2,051
     - -88.1

Every depth is well below the estimate of 24,000 cells, and TAPS = 3 comes nearest, so the
RTL package sets TAPS = 3. A kernel set is then 90 bits and takes two kernel SRAM words, so
64 sets fit in the two macros instead of 128. The slack figures are synthesis's own estimate
with ideal clocks and fan-out wires, before any repair, and are not a timing result.

The estimate of 24,000 cells per partition is not reached by any allowed depth. No logic was
added to close the gap, because every cell must serve the function. The partition outline
follows from the measured area at 58% utilization instead (run R2).
