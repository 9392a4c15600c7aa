Top clock balance
=================

Run R32 covers the development builds of release 1.2 that decided how the top's clocks are
balanced. Each was ``make LEVEL=<level> THREADS=8 gds views final-report`` on the working
tree, followed by ``make flat-timing check-targets``. The figures are the final report's
insertion at SS before derate and the flat target check's derated figures.

Tree stage after resynthesis
----------------------------

The first build with the stitcher of release 1.2 (commit 5deadc9) missed the clk_s insertion
limit:

::

   targets: insertion clk_s   FAIL  637.0 ps at u_band0/u_capture.cap_wdata[77]$_DFFE_PP_/CLK, limit 595 ps

Every top clock came out 50 to 100 ps later than in release 1.1. The scan stage is not the
cause: the tree stage on release 1.1's placed top gives release 1.1's tree (clk_q 901.0 ps
before tapping, 513.5 ps after). The partition's views had changed with its hold buffers, so
the top was synthesized again and placed differently, and the placer put the clk_q divider
40 um from the root mux, at (25.3, 47.1) um against (19.4, 11.5) um. Its output and inverter
then drove their long data wires as well as the clock mux (9.7 and 9.5 fF, 59.9 and 59.5 ps,
against 1.4 and 1.6 fF), and clk_q reached its registers at 613.5 ps after tapping against
512.9 ps, which raised the balance target for every clock.

The top's tree hook now places the divider registers, their inverters and the bypass muxes
beside the root mux, gives their data loads a buffer of their own beside it, and the tree
stage repairs slew and load before it measures the clocks for balancing (commit 340ce53).
clk_q then came to 493.4 ps after tapping and the clocks were balanced at 530 ps again:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (R28)
     - 5deadc9
     - 340ce53
   * - clk_q after tapping, tree stage
     - 512.9 ps
     - 613.5 ps
     - 493.4 ps
   * - routed clk_s, pclk, clk_h, clk_q
     - 511.6, 524.4, 524.9, 531.1 ps
     - 572.5, 631.8, 590.3, 577.4 ps
     - 513.4, 522.8, 515.6, 513.2 ps
   * - flat clk_s insertion, derated
     - 573.8 ps
     - 637.0 ps (FAIL)
     - 560.2 ps
   * - worst crossing skew
     - 98.1 ps
     - 97.7 ps
     - 99.0 ps

Balance on the routed wires
---------------------------

With the hold gap fixes of run R30 (commit 0166142) both levels were built again, and the
tree stage's estimate, which runs later than the routed wires by a different amount for each
clock, left the top's own clk_s registers 44 ps ahead of clk_h:

::

   clk_s    insertion 502.1 ps mean    clk_h    insertion 546.4 ps mean
   targets: skew clk_s -> clk_h  FAIL  120.3 ps, limit 100 ps, worst u_clock_reset.rst_kernel_h -> u_kernel.host_read_ready
   targets: skew clk_h -> clk_s  FAIL  119.5 ps, limit 100 ps, worst u_kernel.host_ack -> u_core.ack

Six crossing pairs failed, up to 120.3 ps. The ECO stage already compared each gated subtree
with its clock's other registers on the routed wires. It now does the same for the clocks of
a level that sets ``balance_clock_roots`` (the top): a clock whose registers' mean late
arrival lies more than 15 ps under the latest clock's gets delay buffers ahead of the highest
parts of its tree that reach only its own registers, SRAMs and lockup latches, so partition
pins, dividers and clock muxes keep their arrival. A partition whose registers lie more than
25 ps under the top's clk_s registers gets delay buffers ahead of its clock pin.

Three versions were built before the figures held:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Version
     - Result
   * - every clock to the latest, BUFx4 steps, half a step over allowed
     - the walk stopped at the lockup latches and the clock gate, so clk_q's movable part held
       one register and the loop put 2,728 buffers ahead of it before it was stopped. With
       latches and gates passed, top clk_s came to 553.3 ps, clk_s insertion 595.7 ps (FAIL)
       and clk_h to band2's clk_s 104.8 ps (FAIL)
   * - partition pins too, aimed at the latest clock
     - one buffer ahead of u_band3/clk_s added 29 ps on the routed wires, clk_s insertion
       605.0 ps (FAIL), and the shift mode's output hold at apb_prdata -0.3 ps in the flat run,
       because the flat block's port budgets count from a mean that the partitions moved
   * - no step past the target, partitions aimed at the top's clk_s registers, 25 ps per pin
       buffer (commit e4fc042)
     - every target met

The flat check itself timed a gate's inputs as switching together, which run R30 found to
read hold up to 14 ps worse than sign-off. On the same layout it gave clk_q hold -5.2 ps in the
functional mode (u_capture.cap_rd_nb[11] to u_trainer.u_regressors.neighbor_next[11]) and
-5.9 ps in shift. It now sources the same timer setting as the flow's sessions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0166142
     - e4fc042
   * - routed clk_s, pclk, clk_h, clk_q
     - 502.1, 527.5, 546.4, 532.5 ps
     - 542.0, 550.0, 546.4, 532.5 ps
   * - partition clock pins
     - 306.8, 307.1, 288.1, 299.4 ps
     - 306.7, 307.0, 310.6, 299.3 ps
   * - flat clk_s insertion, derated
     - 579.2 ps
     - 584.3 ps
   * - worst crossing skew
     - 120.3 ps (FAIL)
     - 91.2 ps (clk_h to clk_s)
   * - flat timing, functional and shift
     - setup +18.2 ps, hold -5.2 ps (FAIL) and -5.9 ps (FAIL), joint inputs
     - setup +21.9 ps, hold +5.1 and +1.9 ps

The ECO's own estimate of a new net at a clock root is pessimistic: after one buffer on the
clk_q mux output it read 614.6 ps where the routed layout gave 546.5 ps, and a buffer ahead of
a partition pin adds about 25 ps routed where the estimate said 39 ps. The stage therefore
never adds a buffer past the target, and each buffer's step is taken from the measure before
it. The last buffer on the clk_q mux output of the first version was kept out of the final
rule by the 15 ps threshold, which clk_q, 11.3 ps under the latest clock, no longer passes.
