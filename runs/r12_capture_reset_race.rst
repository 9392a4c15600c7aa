Capture reset race
==================

Run R12 is the unit test that the crossing list in Ironstone-NDC specification (Clock
crossings) called for, and the RTL fix that followed, at commit d46c89c and the fix's commit.
The list showed one clk_s register read by clk_h logic that could change on a clk_h edge:
the band's ``cap_we`` and ``cap_ce`` pins, which the capture SRAM samples on the top's clk_h.
Both were cleared by the band's ``rst``, a clk_s register that can rise on either divider
phase. When ``rst`` rose on an odd edge during a capture, both pins fell on the next edge,
which is a clk_h edge. A zero-delay simulator updates the pins before the generated clock
edge, so it dropped that write, while the hardware writes one more word.

``make -C tests/unit/crossing capture-reset`` runs a band capture with a reset on each phase
and compares the SRAM contents that the simulator and a hardware-order model give.

::

    crossing: cycle 854: cap_ce changed on a clk_h edge (phase 2), where the capture memory samples it
    crossing: cycle 854: cap_we changed on a clk_h edge (phase 2), where the capture memory samples it
    reset_odd_edge: word 50, simulation 779295bd314ca5c00000000000000000
    reset_odd_edge: word 50, hardware   0000000000000000858d4e672239f3a5
    2 passed, 1 failed

The interface allows either value in a word that a reset cuts, so the fault was a mismatch
between simulation and hardware, not a wrong result. The pins now follow ``busy`` alone,
which changes only on clk_h edges and is cleared by ``rst_h``, so they change one clk_s cycle
later, mid-period. The bit-exact band model drops the clear by ``rst`` as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Before
     - After
   * - full_capture
     - pass
     - pass
   * - reset_even_edge
     - pass
     - pass
   * - reset_odd_edge
     - fail, word 50 differs
     - pass
   * - band unit bench against the model
     - pass
     - pass, 1,978 cycles

The fix changes the partition's netlist, so the partition was synthesized, laid out and
signed off again, and the top was rebuilt on its new views (runs R13 and later).
