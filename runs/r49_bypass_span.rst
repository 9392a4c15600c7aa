The shift-mode clock estimate at the trainer's gate
===================================================

Run R49 traces the one target that run R48 missed, the tree stage's clock estimate against the
routed tree, and mends it on a development build. R48 found scan_clk at the trainer's gated
registers (``u_trainer.u_gate``) 9.0 ps later on average than the tree stage's estimate, and
10.4 ps at the latest, in shift mode at SS, against release 1.3's 10 ps. Every functional group
was within 7.4 ps.

Trace
-----

``make LEVEL=ndc_top clock-path CLOCK_PATH_PIN=u_trainer.u_gate.u_cell/CLK
CLOCK_PATH_MODE=shift`` (added in this run, see the checks guide) times R48's top at SS in
shift mode twice: on the tree stage's checkpoint with its estimate (``5_1_cts.odb``, the
extraction rules of the tree stage), and on the routed layout with its extracted parasitics
(``6_final.odb``, ``6_final.spef``). Each session walks the clock path back from the gate's
clock pin and takes the arrival at each pin midway between early and late, as the target
check reads it, and the report sets the two side by side. It stopped with an error, as it
must, on a pin name that does not exist, and on the first draft's comparison of input pins,
since the root mux carries scan_clk on two inputs and the two sessions took different ones.
It now compares the cells on the path.

.. list-table:: scan_clk to the trainer's gate, R48, shift mode at SS (ps)
   :header-rows: 1
   :widths: 40 12 12 10 26

   * - Pin
     - Estimate
     - Routed
     - Gap
     - Cell and place (um)
   * - root mux output
     - 90.4
     - 89.2
     - -1.2
     - OA222x2, 44.6, 8.9
   * - tree level 0 output
     - 114.3
     - 112.9
     - -1.4
     - BUFx12f, 43.6, 8.4
   * - tree level 2 output
     - 143.9
     - 143.2
     - -0.7
     - BUFx12f, 83.9, 28.4
   * - bypass delay buffer output
     - 171.8
     - 173.0
     - +1.2
     - BUFx2, 44.9, 10.0
   * - clk_q mux output
     - 214.2
     - 216.8
     - +2.6
     - OA222x2, 44.9, 9.7
   * - trainer gate's clock pin
     - 271.7
     - 278.5
     - +6.8
     - ICG, behind two tree buffers

In the functional mode the same gate's clock pin lies 3.9 ps past the estimate, and the path
from the clk_q mux on is common to both modes. The difference is the bypass input. The tree
stage had joined both bypass inputs (clk_h's and clk_q's) to the net of the level 2 tree
buffer, the latest tree net whose arrival did not pass the divided input's. That buffer stands
84 um from the muxes, and its net spans 131 um of half-perimeter with the bypass pins. The
estimate put that detour 2.4 ps under the routed wire (-1.2 ps at the root mux to +1.2 ps at
the bypass buffer), where the functional path, which stays beside the root mux, gained 0.3 ps.

Change
------

Commit ffc5789: the tree stage joins a bypass input only to a net whose pins, the bypass pin
counted, lie within 20 um of half-perimeter, and sizes the last BUFx2 of the chain to the
divided input's arrival, as it already did for the delay ahead of each tree root. Predicted
effect: the 2.4 ps of the detour off the shift-mode gap at both gated groups, so about +6.6 ps
mean and +8.0 ps latest at the trainer's gate; no change in the functional mode or in the
partition, whose bypass net spans 15.9 um.

Result
------

The development build took R48's build folder and reran ``make LEVEL=<level> THREADS=8 gds
views final-report`` at both levels with the change. The tree stage rebuilt both levels. The
partition's bypass joined the same net as before, and its tree-stage checkpoint, routed
layout, parasitics and both timing views came out byte-identical to R48's. At the top both
bypass inputs joined the divider registers' own clock net beside the muxes (3.9 um) behind
three BUFx2 cells, 178.6 and 179.4 ps against the divided inputs' 177.9 and 178.9 ps.

.. list-table:: Largest gap at the top between the routed trees and the estimate (ps)
   :header-rows: 1

   * - Mode and corner
     - R48
     - R49
   * - func, SS
     - 7.4 (clk_q, trainer gate)
     - 7.9 (clk_q, trainer gate)
   * - func, FF
     - 5.7 (clk_q, trainer gate)
     - 5.6 (clk_q, trainer gate)
   * - shift, SS
     - 10.4 (scan_clk, trainer gate)
     - 6.5 (scan_clk, trainer gate)
   * - shift, FF
     - 7.9 (scan_clk, trainer gate)
     - 4.7 (scan_clk, trainer gate)

In shift mode at SS the trainer gate's group came to +6.1 ps mean, +4.2 earliest and +6.5
latest, and its clock pin to +3.6 ps, because the root mux's output now reads 3.7 ps early
routed against 1.2 ps in R48. The functional group at the same gate moved from +7.4 to +7.9
ps latest, with the rest of the top's layout rebuilt.

On the same build, sign-off's slack and electrical groups (``--only slack,electrical``) passed
at the top at both grades: setup +100.2 ps and hold +5.3 ps at 1,125 MHz, setup +40.9 ps and
hold +5.3 ps at 1,250 MHz (R48: +85.7, +3.8, +35.6 and +3.8). Flat timing passed in both modes
at both grades, with functional setup at SS +97.2 ps (1,125 MHz) and +11.0 ps (1,250 MHz),
functional hold at FF +4.6 ps and shift hold at FF +7.5 ps, and the crossing report passed.
``make check-targets`` passed at both grades. Its IR drop lines read R48's sign-off reports,
since this build ran no full sign-off, so IR drop was not judged here.

Run R50, the release run from a clean checkout, judges both levels at both grades in full.
