Hold gap trace
==============

Run R30 traces the gap between the flow's hold at FF and sign-off's to its causes, on the final
layouts of run R28 (commit e59ecb7, layouts equal to run R25's), and tries the fixes from the
clock tree stage on. Since run R15 the flow's repair passes have kept margins that cover the gap
without knowing where it comes from: 2 ps in the functional pass, 15 ps in the partition's
shift pass and 20 ps in the top's, and 2 ps on the global routes. In run R28 they put 7,381 hold buffers
into the top and 1,182 into the partition.

What was run
------------

``make hold-gap HOLD_GAP_BUILD=<R28's build folder> THREADS=2`` (commit b15b599) read R28's ``6_final`` layouts, parasitics and partition views, and sign-off's
parasitics, Liberty copies, layout copy and ``sta.tsv`` of each mode at FF. Each view is one
session of the router on the same cells. The first view of each mode is the repair pass as it
runs: the functional pass with SS and FF loaded together, the shift pass with FF alone, both on
placement estimates, with the flow's constraints, ``setup_timing`` and
``time_through_clock_gates``, and the slow partition view with each corner's view read over
it. Each later view changes one setting toward sign-off's session (the check's README lists
them), and the last runs in sign-off's own timer on sign-off's copy of the layout. That last
view equals sign-off's ``sta.tsv`` to 0.0 ps at every endpoint of every set, so the chain ends
exactly at sign-off.

The endpoint set of a level and mode holds every endpoint with less than 30 ps of FF hold slack
in the repair view or at sign-off. The tables give the change in slack at each step over that
set, in ps. A positive change means that sign-off sees more slack than the view before it.

The fixes were tried in a clone of e59ecb7 with the fix applied, from the clock tree stage
on (``make LEVEL=<level> THREADS=4 gds views final-report`` with R28's checkpoints before the
tree held by ``-o``), the partition first and then the top on the new partition views, each
followed by ``signoff run signoff/<level>.toml -j 4 --only timing`` and, at the top, by the
flat target check at SS (``flat_targets.tcl``). The route view of the fixed flow (gate inputs
alone) was timed at commit 896733b, in the same way.

Step by step
------------

Partition, functional mode, 2,752 endpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - Median
     - p99
     - Max
     - Min
     - Worst after
   * - repair view (SS and FF, placement estimates)
     -
     -
     -
     -
     - 0.5
   * - estimates on the extraction rules
     - 0.0
     - 2.5
     - 3.9
     - -4.7
     - 2.9
   * - the flow's extraction (``6_final.spef``)
     - 0.0
     - 1.6
     - 4.9
     - -8.7
     - 3.2
   * - sign-off's extraction
     - -0.3
     - 0.5
     - 1.2
     - -3.7
     - 3.3
   * - FF alone
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 3.3
   * - partition views, derates, gate arcs, gate test enable
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 3.3
   * - sign-off's session order
     - 0.0
     - 0.1
     - 3.5
     - -0.1
     - 3.2
   * - gate inputs timed one by one
     - 0.0
     - 2.2
     - 5.3
     - 0.0
     - 3.2
   * - sign-off's timer
     - 0.0
     - 11.6
     - 11.6
     - -0.6
     - 2.7
   * - whole gap
     - -0.4
     - 13.8
     - 14.4
     - -13.4
     -

Partition, shift mode, 2,717 endpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - Median
     - p99
     - Max
     - Min
     - Worst after
   * - repair view (FF, placement estimates)
     -
     -
     -
     -
     - 9.8
   * - estimates on the extraction rules
     - 0.0
     - 2.1
     - 3.9
     - -4.7
     - 7.9
   * - the flow's extraction
     - 0.0
     - 1.6
     - 5.0
     - -8.6
     - 5.5
   * - sign-off's extraction
     - -0.3
     - 0.6
     - 1.4
     - -3.7
     - 6.0
   * - partition views, derates, gate arcs, gate test enable
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 6.0
   * - sign-off's session order
     - 0.0
     - 0.7
     - 4.2
     - -0.5
     - 5.5
   * - gate inputs timed one by one
     - 0.0
     - 4.1
     - 4.8
     - -11.3
     - 5.2
   * - sign-off's timer
     - 0.0
     - 12.0
     - 12.0
     - -0.1
     - 5.3
   * - whole gap
     - -0.4
     - 14.3
     - 14.8
     - -13.7
     -

Top, functional mode, 13,611 endpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - Median
     - p99
     - Max
     - Min
     - Worst after
   * - repair view (SS and FF, placement estimates)
     -
     -
     -
     -
     - 8.5
   * - estimates on the extraction rules
     - -0.3
     - 2.2
     - 10.0
     - -19.5
     - 6.1
   * - the flow's extraction
     - 0.1
     - 2.1
     - 17.4
     - -12.7
     - 1.4
   * - sign-off's extraction
     - -0.3
     - 0.2
     - 2.8
     - -5.3
     - 0.7
   * - FF alone
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.7
   * - own partition view at each corner
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.7
   * - derates, gate arcs, gate test enable, session order
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.7
   * - gate inputs timed one by one
     - 0.0
     - 3.0
     - 14.1
     - 0.0
     - 3.6
   * - sign-off's timer
     - 0.0
     - 0.0
     - 0.1
     - -0.6
     - 3.1
   * - whole gap
     - -0.6
     - 6.1
     - 21.7
     - -24.3
     -

Top, shift mode, 13,806 endpoints:

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Step
     - Median
     - p99
     - Max
     - Min
     - Worst after
   * - repair view (FF, placement estimates)
     -
     -
     -
     -
     - 5.1
   * - estimates on the extraction rules
     - -0.3
     - 8.3
     - 17.3
     - -20.7
     - 8.7
   * - the flow's extraction
     - 0.1
     - 2.2
     - 17.2
     - -12.5
     - 4.6
   * - sign-off's extraction
     - -0.3
     - 0.3
     - 2.5
     - -5.2
     - 3.6
   * - partition views, derates, gate arcs, gate test enable
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 3.6
   * - sign-off's session order
     - 0.0
     - 0.0
     - 2.8
     - -0.9
     - 3.6
   * - gate inputs timed one by one
     - 0.0
     - 4.7
     - 13.4
     - 0.0
     - 6.4
   * - sign-off's timer
     - 0.0
     - 36.0
     - 49.6
     - -0.5
     - 6.4
   * - whole gap
     - -0.6
     - 33.2
     - 65.9
     - -24.3
     -

Causes
------

The placement estimate is the largest cause in both directions. At the top it puts the clock
trees of clk_h and clk_q earlier against clk_s than the routed trees are, so crossings from
clk_s into the divided clocks read up to 27 ps more hold in the repair view than on the
extracted layout, and crossings the other way up to 18 ps less::

    u_trainer.u_boundary.diagonal_mantissa[17]$_DFFE_PP_/SI   clk_s -> clk_q   repair view 40.0 ps, extracted 13.3 ps
    u_ram_capture1.u_macro/wd_in[28]                          clk_s -> clk_h   repair view 50.6 ps, extracted 28.2 ps

In the partition the estimate overrates long data wires, such as scan_in[0]'s, which reads
25.7 ps in the repair view and 12.9 ps extracted. Estimates that follow the extraction rules
(``tools/timer_estimates.tcl``) halve the tail at the top: in the functional repair view, the
slack that the flow sees and sign-off does not falls from 24.3 to 11.2 ps at most and from 4.1
to 2.3 ps at the 99th percentile.

The router's timer times the inputs of a gate that carry one signal as switching together,
which sign-off's timer does not. Early edges then come sooner on data paths (up to 5.3 ps in the
partition), and the OA222 cells of the clock muxes at the top give late edges up to 4.9 ps
slower, which moves both the capture clock and the pessimism credit of every divided clock. The
flow reads up to 14.1 ps less hold than sign-off for it. The setting in
``tools/timer_inputs.tcl`` removes it.

The two timers take a port's ``-reference_pin`` differently. The router times hold against
the reference pin's late arrival with credit for the common clock path, and setup against its
early arrival. Sign-off's timer takes the early arrival for hold and the late one for setup,
without credit. At every port with a budget, the flow then reads the reference's late-early
spread less the credit below sign-off: 11.6 ps at the partition's pins and up to 49.6 ps at
the top's output ports in shift mode, where scan_clk reaches the reference through the whole
top tree. This is pessimism only. No setting of the router was found that changes it, so no fix is
proposed here, and it costs hold buffers on the ports.

The router's extraction and sign-off's differ by -5.3 to +2.8 ps. Sign-off gives each cut layer
a resistance (17.2 ohm on V1 to V3) that the technology LEF leaves out. In a trial session the
same values set on the layout changed no slack of the router's extraction, which takes via
resistance from its rules file, and taking resistance from the LEF instead (``-lef_res``) left
the partition's sign-off slack less the router's at -4.7 to +1.3 ps, against -3.7 to +1.2 ps
without it. The ECO stage keeps this gap.

Loading SS and FF together changes nothing here, and neither does any of the other candidates:
the router times each corner's divided clock with that corner's own delays, the FF partition
view read over the slow one takes its place, the flow's plain derates and sign-off's condition
free clock gate arcs time the same, holding the gates' test enable at 0 gives the same
slacks, and reading the ECO's SPEF once serves both corners. Reading the constraints after the
parasitics, as sign-off does, moves the reference pin that a port budget picks, by up to
4.2 ps at the partition's dout pins.

Gap of each pass
----------------

The flow's FF hold less sign-off's, over the endpoints within 30 ps of a miss in the pass's
view or at sign-off. A positive figure is slack that the flow sees and sign-off does not, which
a margin must cover. The route view times global routes made on the final layout, and the ECO
view the flow's own extraction, read once for both corners in the functional pass.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Pass, level
     - View
     - Median
     - p99
     - Max
     - Min
   * - functional repair, partition
     - now / fixed
     - 0.4 / 0.4
     - 4.4 / 3.8
     - 13.4 / 9.5
     - -14.4 / -13.0
   * - shift repair, partition
     - now / fixed
     - 0.4 / 0.4
     - 4.8 / 3.8
     - 13.7 / 9.5
     - -14.8 / -13.1
   * - route repair, partition
     - now / fixed
     - 0.3 / 0.3
     - 5.6 / 6.2
     - 11.1 / 11.4
     - -13.1 / -13.1
   * - ECO, partition (both modes)
     - now / fixed
     - 0.3 / 0.3
     - 1.7 / 1.8
     - 3.7 / 3.7
     - -11.9 / -11.9
   * - functional repair, top
     - now / fixed
     - 0.6 / 0.2
     - 4.1 / 3.1
     - 24.3 / 14.0
     - -21.7 / -11.4
   * - shift repair, top
     - now / fixed
     - 0.6 / 0.2
     - 4.2 / 2.6
     - 24.3 / 13.3
     - -65.9 / -46.7
   * - route repair, top
     - now / fixed
     - 0.5 / 0.5
     - 4.2 / 4.5
     - 24.8 / 27.6
     - -22.4 / -16.0
   * - functional ECO, top
     - now / fixed
     - 0.3 / 0.4
     - 1.5 / 1.6
     - 3.9 / 5.8
     - -13.4 / -2.2
   * - shift ECO, top
     - now / fixed
     - 0.3 / 0.3
     - 1.5 / 1.6
     - 3.9 / 5.3
     - -52.5 / -46.5

"Fixed" has the router's gate inputs timed one by one and, in the two repair passes, the
estimates on the extraction rules. The route and ECO views gain nothing on the tail: their
lead grows a little once the router stops underrating hold, because endpoints that the old
pessimism hid now count. With the estimates on the rules as well, the route view's lead would
be 4.3 and 2.6 ps at the 99th percentile (8.6 and 11.9 ps at most), but the route stage keeps
the plain estimate (see the trial).

Fixes
-----

``tools/timer_inputs.tcl`` (named in ``TIMER_SETTINGS`` of ``tools/tools.mk``) is sourced after the checkpoint is open in ``repair.tcl``, ``route.tcl``,
``eco.tcl`` and ``report_final.tcl``. ``tools/timer_estimates.tcl`` (named in
``TIMER_ESTIMATES``) is sourced in ``repair.tcl`` alone, ahead of its estimate. The stages up
to the tree keep the router's own timing and the route stage the plain estimate, for the
reasons that the trials below gave.

``HOLD_MARGINS`` now holds four margins: the functional and shift repair passes, the route
stage and the ECO stage. The route stage's hold repair takes the tool layer's ``HOLD_REPAIR_ARGS``, which end
the padding of the endpoints that met its margin (1,440 endpoints and 2,242 buffers at the top
in R28, for coupling, which sign-off does not time), and the ECO stage mends hold under its own
margin rather than under 0. The margins are derived below.

Five trials ran in turn, each on R28's checkpoints before the tree:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Settings
     - Outcome
   * - A
     - both settings in every session, partition only
     - the tree stage balanced the partition 27 ps later (clk_s at 280.9 ps routed against
       253.4), because clk_h came out later than clk_s on the rules and raised the insertion
       target
   * - B
     - gate inputs in every session, estimates in ``repair.tcl`` and ``route.tcl``
     - both levels passed sign-off's slack checks, but the top failed its slew check at one
       neighbor hop, whose wire came out 80% longer (27.9 fF against 15.4 fF)
   * - C
     - as B, with the route stage on the plain estimate
     - sign-off's timing passed at the top, but the flat target check failed four crossings
       (clk_s and clk_h at 105.9 and 103.9 ps, clk_s and clk_q at 110.4 and 110.6 ps,
       against 100)
   * - D
     - as C, with the gate inputs setting only in the repair, route and ECO stages
     - the partition passed sign-off's timing, and the top failed the flat target check at six
       crossings
   * - E
     - D's top on R28's partition
     - the top passed sign-off's slack and electrical checks and the flat target check

In trial B the top failed::

    fail slew/func/SS: 1 pins over; worst u_band2/nb_in[49] 0.329 ns (at most 0.32)

The hop has no buffer and its driver is inside the partition, so no stage of the top mends it.
In trial C the tree stage's measure of the top's clk_s moved by 5 ps with the inputs timed one
by one, and it put 2 delay buffers ahead of clk_s's root instead of 3. The clk_s registers came
out 18 ps earlier (493.9 ps against 511.6 ps at SS), while clk_h stayed at 525 ps.

Trial D ran the partition first and then the top on the new partition views, with the margins
below (4, 4, 6 and 4 ps in the partition, 4, 4, 5 and 6 ps at the top). Trial C ran the top with
4 ps in every pass and 6 ps in its ECO stage, on trial B's partition.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R28
     - Trial C
     - Trial D
   * - hold buffers inserted, partition (func, shift, route, ECO)
     - 471, 449, 262, 0
     - 457, 0, 1, 1 (trial B)
     - 451, 0, 9, 3
   * - hold cells in the partition's netlist
     - 1,184
     - 459 (trial B)
     - 460
   * - partition sign-off setup at SS, hold at FF (func, shift)
     - +1.9, +2.7, +5.3 ps
     - +0.8, +3.5, +3.5 ps (trial B)
     - +0.4, +3.3, +3.6 ps
   * - hold buffers inserted, top (func, shift, route, ECO)
     - 1,724, 3,372, 2,285, 0
     - 1,317, 891, 17, 73
     - 1,252, 1,108, 345, 64
   * - hold cells and cells in the top's netlist
     - 7,381 of 50,303
     - 2,298 of 45,739
     - 2,769 of 46,143
   * - top sign-off setup at SS, hold at FF (func, shift)
     - +23.4, +3.1, +5.3 ps
     - +106.9, +3.4, +7.4 ps
     - +60.1, +4.1, +3.5 ps
   * - worst crossing skew, flat target check
     - 98.1 ps (clk_q to clk_s)
     - 110.6 ps (clk_q to clk_s)
     - 123.9 ps (clk_s to clk_q)

Sign-off's slack, corner and electrical checks passed on both levels of trials B (partition),
C and D, and its other timing checks on the partition of trials B and D and the top of trial C
(``--only timing``, SIGNOFF PARTIAL). The hold cells fell by 61% in the partition and
by 62% to 69% at the top. The partition's setup came out 1.5 ps lower, on a layout that meets
setup by 2 ps. The ECO stage's buffers at the top follow the delay that it puts ahead of the
trainer's gate, which took 15 ps of hold from the crossings into the gated registers (trial
C)::

    eco: ndc_top.func.sdc at SS FF, routed setup 103.0 ps, hold 5.6 ps
    eco: 1 delay buffers ahead of u_trainer.u_gate.u_cell, its registers at 575.0 ps against 562.8 ps
    eco: delayed subtrees, setup 108.6 ps, hold -9.5 ps
    eco: mended setup 108.6 ps, hold 6.4 ps

The top of trial D fails the flat target check at six crossings, from 100.6 to 123.9 ps. Its
tree stage runs as in R28, but on the new partition views the tree builder gave clk_s a deeper
tree (470.4 ps at the tapped step in R28, 520.9 ps in trial D), so no delay buffer went ahead
of clk_s's root, against 3 in R28, and the routed clk_s registers came out 45 ps ahead of
clk_q's (493.2 against 538.2 ps at SS, 511.6 against 531.1 ps in R28)::

    targets: skew clk_s -> clk_q            FAIL  123.9 ps, limit 100 ps, 8708 paths
    targets: skew clk_q -> clk_s            FAIL  121.9 ps, limit 100 ps, 492 paths

Trial E ran D's top flow on R28's partition. Its tree came out as R28's (3 delay buffers ahead
of clk_s, clk_s at 510.5 ps at SS against 511.6), and every crossing passed the flat target
check, the worst at 96.0 ps (clk_s to clk_q). It put 2,351 hold cells into the top (1,400,
799, 73 and 79 buffers by pass), and sign-off read setup +91.7 ps at SS and hold +2.2 and
+6.4 ps at FF (func, shift), with the slack and electrical checks passed. The flow's final
report read -1.0 ps of clk_q hold at FF there, with the gate inputs switching together, and
+5.6 ps with them timed one by one, so the fix sources the setting in the final report too.

The failure of trial D therefore comes from the tree stage's answer to the new partition, not
from the top's own settings. The crossing skew target held by 1.9 ps in R25 and R28, and a
change of the partition's layout moves the top's tree by a delay buffer step or more. The patch therefore needs the top's tree
to hold its balance against the partition's views before it is merged, for instance by a last
balance of each clock root on the routed wires in the ECO stage, as that stage does for gated
subtrees.

Margins
-------

A repair pass before the ECO stage needs to cover the 99th percentile of its fixed gap, since
the ECO stage mends the few endpoints beyond it on the extracted layout. The ECO stage needs
its maximum, because nothing after it mends hold.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pass
     - Partition p99, max
     - Margin
     - Top p99, max
     - Margin
   * - functional repair
     - 3.8, 9.5
     - 4 (was 2)
     - 3.1, 14.0
     - 4 (was 2)
   * - shift repair
     - 3.8, 9.5
     - 4 (was 15)
     - 2.6, 13.3
     - 4 (was 20)
   * - route repair
     - 6.2, 11.4
     - 6 (was 2, padded)
     - 4.5, 27.6
     - 5 (was 2, padded)
   * - ECO
     - 1.8, 3.7
     - 4 (was 0)
     - 1.6, 5.8
     - 6 (was 0)

The partition's route margin of 6 ps leaves 0.2 ps of its 99th percentile to the ECO stage.
The shift margins of 15 and 20 ps covered the placement estimate's tail on the divided clocks,
which the estimates on the rules halve, and the port pessimism, which needs no margin.

Three other gaps
----------------

The partition's dout setup at SS (dout[42]) reads -6.3 ps in the flow's final report and
+15.2 ps at sign-off. The flow's extraction against sign-off's gives +0.6 ps. Reading the
constraints after the parasitics picks another reference pin for the budget, whose arrival is
0.8 ps later and whose common path with the dout register earns 3.8 ps more credit (+4.6 ps).
The rest, +16.4 ps, is the reference pin rule above: the router takes the reference's early
arrival (217.1 ps) with 18.6 ps of credit, sign-off's timer its late arrival (252.1 ps) without::

    router    1105.96 ^ u_kernel.sample_replica[3]$_DFF_P_/CLK   18.61 clock reconvergence pessimism   slack -1.15
    sign-off  1140.98 ^ u_kernel.g_history.history[2][1][7]$_DFF_P_/CLK   0.00 clock reconvergence pessimism   slack 15.24

The top's rst_trainer into u_trainer.u_boundary.iteration[3]'s scan input reads -1.5 ps of
hold at SS in the flow and +5.4 ps at sign-off. Sign-off's extraction gives +2.2 ps, timing the
inputs of a gate one by one +5.7 ps, and the timers' other differences -1.1 ps. The second step
sits in the clk_q capture clock: the top's root mux and the clk_q mux (OA222) are 4.9 and 3.0 ps
faster on their late edges once their inputs are timed one by one, and the pessimism credit
falls by 3.2 ps.

The kern_apply spread across the four bands doubled from 46.0 ps (release 1.0, run R17) to
98.8 ps (release 1.1). The layouts of release 1.0 kept on the machine give R17's flat figures.
At SS, with the partitions by their views:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Band
     - Launch clock, 1.0 / 1.1
     - Top path after the register, 1.0 / 1.1
     - Pin arrival, 1.0 / 1.1
     - Register to pin, 1.0 / 1.1
   * - 0
     - 541.1 / 552.1
     - INV, BUFx2 / INV
     - 691.4 / 677.8
     - 16.2 / 6.0 um
   * - 1
     - 542.7 / 554.7
     - INV, BUFx2 / INV, BUFx2, BUFx2
     - 692.2 / 759.4
     - 27.4 / 56.8 um
   * - 2
     - 538.5 / 546.6
     - INV / INV
     - 648.7 / 680.3
     - 4.3 / 23.9 um
   * - 3
     - 539.0 / 546.9
     - INV, BUFx2 / INV, BUFx3
     - 686.5 / 694.1
     - 28.6 / 42.0 um

The launch clocks of the four kern_apply registers stay within 8 ps in both releases, so the
spread is in the top's wire. In release 1.1 band 1's register was placed 56.8 um from its pin,
and the wire got a rebuffer and a max-length buffer (BUFx2, 40 ps each), which gives 81.6 ps of
spread at the pins. The remaining 17 ps come inside the partition: band 1's pin is driven on
a falling edge through the weak buffer and bands 0 and 2 on a rising edge straight from an
inverter, and the pin buffer inside times the two differently. No flow script that places these
registers changed between the releases (``git log -p flow/`` from c5617ab to e59ecb7 holds the
clock gates' timing and RTL lists, the kern_load budget, the ECO stage's gated subtrees and the
power and clock gate reports). The RTL of
release 1.1 gated the kernel loader's swap data (commit 784c3a4), which changed the netlist that
placement starts from, and nothing holds a kern_apply register near its band's pin, so the
placer put band 1's twice as far from it. Placing each one beside its pin, as the partition's pin registers are,
would bring the spread down to the partition's own share.

Not checked
-----------

The gap was measured on the final layouts, so it leaves out what the layout does between a
pass and the end (routing detours, later buffers). The route view was built by a fresh global
route on the final layout, not by the route stage's own. The trials ran sign-off's timing checks
and the flat target check at SS only, not a whole ``make signoff``: DRC, LVS, IR drop, the flat
timing run, the crossing report, the scan and reset simulations and the record check were not
run on the fixed layouts. The partition's timing views are still written with the router's
default timing of gate inputs, which the top's flow and sign-off both read. The route stage's margin of 5 ps put
345 buffers into the top of trial D, against 17 at 4 ps in trial C, which a layout that
changed in between may explain as well, and the patch was not tried with a top tree that keeps
its balance. The port pessimism of the reference pin rule and the two extractions'
gap have no fix here.
