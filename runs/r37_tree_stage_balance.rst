Clock balance in the tree stage
===============================

Run R37 covers the development builds of release 1.3, which move the clock balance from the
ECO stage back into the tree stage. Each build was ``make LEVEL=ndc_band THREADS=8 gds views
final-report`` and ``make LEVEL=ndc_top THREADS=8 gds final-report`` on the working tree, with
the flat target check and ``signoff run signoff/<level>.toml -j 4 --only timing`` where the
record says so. Figures are at SS before derate unless a line says otherwise.

First build
-----------

The first build (commit d32fd74) had the fixes that run R36 predicted: the tree stage
estimates on the extraction rules, each divider output's data loads stay behind a held
buffer, the clock network is fixed in place after the tree stage, and the ECO stage no longer
touches clock nets. On that estimate the tree builder gave the partition's clk_h tree one
level more than in release 1.2, and clk_h arrived late enough that clk_s took four delay
buffers:

::

   cts: tapped clk_s    2466 registers, insertion 160.2 ps (158.3 to 164.2), skew 6.0 ps
   cts: tapped clk_h     101 registers, insertion 255.8 ps (254.9 to 256.2), skew 1.4 ps
   cts: 4 delay buffers ahead of clk_s, insertion 255.8 ps

Every routed group landed within 6 ps of the tree stage's figure at both levels, and no cell
was added on a clock net. Three faults remained.

#. **The top's fixed target.** With the partition's insertion at 261.0 ps, a target of 530 ps
   put the partitions' registers at about 531 ps and their latest near 540 ps, which leaves no
   room under the 595 ps limit after derate (DR42). The latest clock's own arrival after
   tapping was 492.6 ps (clk_q), so the top now aims at that arrival with no fixed figure
   above it (``insertion_target 0.0`` in the top's tree hook).
#. **The clock cell check.** Its first version walked one clock input of each cell, and it
   reported ``clkbuf_leaf_1_clk_s added, clkbuf_leaf_0_clk_s removed`` at the top, where
   the two leaves of the port's tree feed two inputs of the root mux and the later one changed
   after routing. A scan_clk port buffer, which the functional constraints hold at 0, was not
   fixed and moved by 1.03 um. The walk now takes every input that carries a clock, and the
   tree stage also fixes the buffers behind each port that the shift constraints clock.
#. **The partition's neighbor inputs.** Sign-off missed hold at FF by 0.4 ps:

   ::

      FAIL  slack        29 of 30 items passed
              fail hold/func/FF: -0.000358 ns (at least 0), nb_in[14] to u_input.neighbor[14]$_DFF_P_/D;
              2 of 5144 endpoints miss, by 0.000594 ns in all

   The ECO stage's repair stopped at +1.3 ps in its own view, under its 4 ps margin, because
   the same pins had only 6 to 13 ps of setup at SS. The partition's port budgets count from a
   reference register, and the timer gives no credit for the tree that the reference and the
   capturing register share, so 10% of the common insertion is lost at each of setup (SS) and
   hold (FF). Four delay buffers ahead of clk_s had added about 40 ps of common insertion,
   which took some 4 ps from each side of the window. The divider registers, inverters and
   muxes now get SLVT cells (commit 143caf9). The partition's clk_h then arrived at 232.8 ps
   after tapping, clk_s took three delay buffers, and the insertion fell to 238.4 ps.

Development build at 143caf9
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - tree stage against routed, worst group (mean, earliest, latest)
     - +3.6, +3.7, +3.5 ps (clk_s behind u_data_gate)
     - +5.9, +4.5, +6.6 ps (clk_q behind u_trainer.u_gate); +7.4, +6.0, +8.1 ps in shift
   * - routed insertion (clk_s, clk_h, clk_q)
     - 238.4, 232.6 ps
     - 502.6, 511.0, 497.6 ps; partition pins 259.3 to 262.4 ps
   * - cells on clock nets changed after the tree stage
     - 0
     - 0
   * - trunk wire below M4
     - 3.3% (func), 2.8% (shift)
     - 1.2% (func), 1.5% (shift)
   * - sign-off slack (``--only timing``)
     - setup +1.2 ps, hold +1.3 ps
     - every slack item passed
   * - sign-off workload power (``--only power``)
     - 6.751 mW (6.844 in R34)
     - not run

The flat target check on the same layouts gave a clk_s insertion of 542.7 ps after derate at
u_clock_reset.h_phase (584.2 in R34) and a worst skew of 83.3 ps, from clk_q to clk_h (91.2 in
R34). Every ECO pass added data cells only.

The partition's SLVT share rose from 17.3% to 24.1%: the functional repair pass swapped 3,000
cells' threshold voltage and the route stage 668 more, against 2,690 SLVT cells in R34. The
limit is 28% and the workload power fell, so it was left as it is.

Hold margins
------------

``make hold-gap HOLD_GAP_SIGNOFF=build/signoff_dev`` traced the gap between each pass's hold
at FF and sign-off's on these layouts, as run R30 did, over the endpoints under 30 ps in
either. The partition's figures, flow less sign-off in ps:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 15 15

   * - Pass
     - p99
     - max
     - R30 p99 / max
     - margin
   * - functional repair
     - 4.1
     - 8.0
     - 3.8 / 9.5
     - 4
   * - shift repair
     - 4.1
     - 8.1
     - 3.8 / 9.5
     - 4
   * - route stage
     - 6.3
     - 10.2
     - 6.2 / 11.4
     - 6
   * - ECO stage (func, shift)
     - 1.8, 2.4
     - 2.8, 3.4
     - 1.8 / 3.7
     - 4

The top's figures on the same layouts were 2.7 / 10.8 (functional), 2.8 / 18.0 (shift) and
2.4 / 13.7 ps (route), and 1.6 / 3.1 and 1.6 / 3.7 ps in the ECO stage. The top's margins
became 3 3 3 4 (commit 847ef8b), where release 1.2 had kept 4 4 5 8. Run R38 then missed
shift hold by 1.0 ps on bypass inputs that lay 13.6 ps from their divided inputs, and after
that fix (commit dc1cca3) the build gave these gaps, which ``flow/README.rst`` states with the
margins:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Pass
     - Partition, p99 / max
     - Top, p99 / max
   * - functional repair
     - 4.1 / 8.0
     - 3.1 / 20.5
   * - shift repair
     - 4.1 / 8.1
     - 2.7 / 17.9
   * - route stage
     - 6.3 / 10.2
     - 2.6 / 23.1
   * - ECO stage, functional and shift
     - 1.8 and 2.4 / 2.8 and 3.4
     - 1.7 and 1.7 / 3.4 and 3.4

On that build sign-off's timing and crossing checks passed at both levels (``--only
timing,crossings`` at the top), with top hold at +2.8 ps in shift mode at FF and partition
setup and hold at +1.2 and +1.3 ps.

Not run
-------

These builds ran no whole sign-off. DRC, LVS, IR drop, the simulations, flat timing and the
crossing report ran in the release runs (R38 and R39). The top's power was not measured
here.
