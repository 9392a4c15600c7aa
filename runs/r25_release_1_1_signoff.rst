Release 1.1 sign-off
====================

Run R25 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
1c983b7, beside the locked limits, with an empty build folder. It built both levels of the
gated design from RTL to GDS, ran the sign-off command on the partition and then on the top,
and ran the project's scan shift, scan capture, four-state reset, flat timing, target and
crossing checks. It took 37 minutes on 15 cores and ended with exit 0. Its ``--record``
wrote ``runs/signoff.csv``.

A first run of the gated design
-------------------------------

The same command at commit 66676f7, before the ECO stage trimmed gated subtrees, also gave
SIGNOFF PASS at both levels, but the target check failed two crossings::

    targets: skew clk_h -> clk_q            FAIL  105.3 ps, limit 100 ps, 868 paths, worst u_capture.cap_rd_ack$_DFFE_PP_/CLK -> u_trainer.u_regressors.cap_rd_req$_DFFE_PP_/CLK
    targets: skew clk_q -> clk_h            FAIL  105.9 ps, limit 100 ps, 3032 paths, worst u_trainer.u_regressors.cap_rd_req$_DFFE_PP_/CLK -> u_capture.read_ce[1]$_DFF_P_/CLK

The trainer's 7,923 registers sit behind its gate, with 324 tree buffers below it. The tree stage had placed
them at 530.3 ps against 539.6 ps for clk_h, but on the routed wires at SS their mean late
arrival was 556.2 ps against 571.5 ps for the clk_q register behind no gate and 579.7 ps for
clk_h's. The tree stage's wire estimate runs later than the routed wires (an open item since
run R15), and the more so for a deep subtree. The ECO stage now compares, in its functional
pass and on the routed wires, the registers behind each gate with their clock's registers
behind no gate, and puts delay buffers ahead of a gate that is more than half a buffer early::

    eco: registers behind u_kernel.u_read_gate.u_cell at 571.3 ps, those of clk_h behind no gate at 579.7 ps
    eco: registers behind u_trainer.u_gate.u_cell at 556.2 ps, those of clk_q behind no gate at 571.5 ps
    eco: 1 delay buffers ahead of u_trainer.u_gate.u_cell, its registers at 582.7 ps against 571.5 ps

One buffer was enough, and every crossing came within 98.1 ps. A finer step was tried: with
a smaller buffer and a 14 ps step the loader's gate was trimmed too, and four crossings with
clk_h failed at up to 104.8 ps, so the 20 ps step stands. The flat target check also passes a
gate through its clock input when it traces a clock path, which did not change a figure.

Sign-off
--------

::

    SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    figures: synth_cells=14181 die_area_um2=4077.7 core_area_um2=3795.9 cell_area_um2=2365.8 power_mw=6.9247
             setup_slack_ns=0.001905 hold_slack_ns=0.002683 timed_endpoints=10818 exceptions=6
    SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=26136 die_area_um2=52476 core_area_um2=51491 cell_area_um2=6678.3 power_mw=55.753
             setup_slack_ns=0.023417 hold_slack_ns=0.003148 timed_endpoints=40296 exceptions=21

The partition has fewer cells at synthesis (14,181 against 14,329), so its outline, sized
from the cells at 58%, shrank to 99.36 x 41.04 um, and the top's to 237.60 x 220.86 um with
the notch at (131.76, 127.44). DRC passed with 0 markers beyond the rules that stock blocks
break, and LVS, gatesim (24 of 24 at each level), equivalence, mutation and IR drop passed.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 24 24 18

   * - Check
     - R25 (release 1.1)
     - R17 (release 1.0)
     - Limit
   * - sign-off setup, partition and top
     - +1.9 ps, +23.4 ps
     - +4.4 ps, +81.4 ps
     - 0
   * - sign-off hold, partition and top
     - +2.7 ps, +3.1 ps
     - +2.0 ps, +13.8 ps
     - 0
   * - flat timing, func SS setup
     - +8.2 ps (clk_h to clk_s)
     - +10.3 ps
     - 0
   * - flat timing, func FF hold
     - +1.4 ps (clk_s to clk_q)
     - +7.0 ps
     - 0
   * - flat timing, shift SS setup and FF hold
     - +3,834.6 ps and +4.6 ps
     - +3,864.5 ps and +8.1 ps
     - 0
   * - clk_s insertion, worst sink
     - 573.8 ps (a partition's data_q, behind its gate)
     - 552.0 ps
     - 595 ps
   * - divided clocks' insertion, worst sink
     - 590.3 ps (clk_q, the trainer), 582.2 ps (clk_h)
     - 577.0 ps
     - 714 ps
   * - skew, worst pair of clocks
     - 98.1 ps (clk_q to clk_s)
     - 86.8 ps
     - 100 ps
   * - SLVT share, overall
     - 15.4% of 110,088 cells
     - 16.6% of 109,548
     - 28%
   * - plain channels
     - 10.032 um
     - 10.068 um
     - 12 um
   * - static IR drop, VDD and VSS
     - 0.601% and 0.608%
     - 0.590% and 1.123%
     - 3%
   * - crossing report, SS and FF
     - 42 clock pairs, PASS
     - 42, PASS
     -
   * - scan shift, four-state reset
     - ten chains, both levels, PASS
     - PASS
     -
   * - scan capture through the partition's gates
     - 7 cases, PASS
     - not run
     -
   * - latency
     - 11 register stages in every band
     - 11
     - 12, equal

The gated registers are counted in every insertion and skew figure: the target check takes
every register of each clock from the timer, which passes the clock through each gate. In the
flat timing, as in run R20's table for release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Arrival spread at SS (ps)
   * - kern_apply to the four bands
     - +487.4 (+525.1)
     - +50.1 (+60.3)
     - 98.8 (46.0)
   * - div_rst to the five divider registers
     - +211.3 (+271.7)
     - +173.6 (+181.1)
     - 55.5 (47.4)

Release 1.0's figures (run R17) are in brackets. Each swap and each divider release still
meets setup and hold, so it takes effect on one clk_s edge in all four bands. The kern_apply
spread doubled, and its cause was not traced.

The flow's own timer differs from sign-off in two places that sign-off passes. The
partition's dout outputs read up to -6.3 ps of setup at SS in the flow's final report, where
sign-off reads at least +15.0 ps, and at the top rst_trainer into a trainer register's scan
input reads -1.5 ps of hold at SS in the flow and the flat run, which judge hold at FF, and
sign-off reads +5.4 ps on the same path. Neither gap was traced.

Clock gates
-----------

``make clock-gates`` on the layouts of this run::

    gate                          sinks   bufs       gate at um    sinks' centre    apart  gate CLK     sinks    spread
    u_capture.u_pack_gate.u_cell    192      9    34.8,     5.4    36.0,     5.3      1.2     155.8     238.3       2.6
    u_coef.u_coef_gate.u_cell        90      9    36.7,    13.5    47.8,    15.2     11.2     132.2     236.4       2.2
    u_coef.u_data_gate.u_cell        90     11    42.8,     3.2    43.2,     2.8      0.6     149.8     240.0       5.6
    u_coef.u_shadow_gate.u_cell      90      9    45.0,     4.6    46.7,     4.9      1.7     145.0     237.2       1.7
    u_kernel.u_read_gate.u_cell     360     43    57.9,    90.2    80.9,    97.7     24.2     363.4     521.0       6.5
    u_trainer.u_gate.u_cell        7923    324    98.1,    48.9   112.0,    36.1     18.8     341.8     531.1       9.8

Each gate was placed by the data flow within 25 um of its registers' centre, at the root of
its own subtree, 80 to 190 ps above its registers (arrivals before derate at SS). The
trainer's gate clock pin is 25.7 ps later than on the same layout without the ECO's buffer
(316.1 ps).

Not checked here
----------------

The power of the gated layouts is in run R26 and the hand-off views in run R27. The scan
capture runs on the partition only, and on two of its four gates.
