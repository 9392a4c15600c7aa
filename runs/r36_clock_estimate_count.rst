Clock tree estimate against the routed trees
============================================

Run R36 compares the tree stage's clock insertion with the routed trees of release 1.2, on
the layouts of run R34 (commit 88558af). The tree stage balances every clock on its own wire
estimate, and the ECO stage then balanced the top's clocks again on the routed wires with
delay buffers. This record says how far the estimate was off, where and why, and what the ECO
stage added.

What was run
------------

``make clock-gap LEVEL=<level> GAP_BUILD=<R34's build folder> GAP_MODE=<func|shift>
GAP_TREE_ESTIMATE=estimate THREADS=4`` at commit 62d8d5a, for both levels and both modes.
Each run opens five checkpoints at SS in the router, with the flow's constraints and derates:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Column
     - Checkpoint
     - Parasitics
   * - tree estimate
     - ``5_1_cts``
     - the tree stage's own placement estimate (clock wires at M5's values, trunks at their
       clock layers' values)
   * - route est
     - ``5_3_route``
     - the same estimate on the routed checkpoint's cells
   * - rules
     - ``5_3_route``
     - the placement estimate on the extraction rules, which the repair passes after the scan
       stitch use (``TIMER_ESTIMATES``)
   * - extr
     - ``5_3_route``
     - extraction of the routed wires by the rules
   * - final
     - ``6_final``
     - the final layout's own parasitics, after the ECO stage

Insertion is the arrival at a clock pin midway between early and late, which is the arrival
before derate. A group is every register of a clock (dividers left out), the registers behind
one clock gate, or one partition or SRAM clock pin. The split by section follows each sink's
path up to its port: the leaf is the net into the sink, the trunk the tree's buffers and gates
above it, and the root everything from the first other cell up (root mux, divider, inverter,
the delay buffers ahead of a tree root, the port's own buffers). The routed lengths, layers
and vias come from ``5_3_route.def``, the estimate's length from a rectilinear spanning tree
over each net's pins.

Estimate against the routed trees
---------------------------------

Mean over each group, then least and most, in ps at SS before derate (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 10 10 18 8

   * - Group
     - Tree estimate
     - Route estimate, rules, extracted (means)
     - Final mean
     - Final most
     - Gap tree - final (mean, most)
     - ECO cells
   * - band clk_s, 2,466 registers
     - 235.1 (232.9 to 237.5)
     - 234.1, 224.3, 222.8
     - 222.8
     - 228.9
     - +12.3, +8.6
     - 0
   * - band clk_s behind u_coef.u_coef_gate
     - 234.9
     - 233.7, 223.5, 219.8
     - 219.8
     - 220.9
     - +15.1, +14.7
     - 0
   * - band clk_h, 101 registers
     - 241.6 (240.9 to 243.4)
     - 239.9, 233.1, 234.2
     - 234.1
     - 238.1
     - +7.5, +5.3
     - 0
   * - top clk_s, 498 registers
     - 525.0 (522.4 to 533.3)
     - 524.9, 501.2, 503.4
     - 543.3
     - 547.0
     - -18.3, -13.7
     - 2
   * - top pclk, 94 registers
     - 531.2
     - 531.5, 527.2, 529.0
     - 551.5
     - 552.0
     - -20.3, -20.3
     - 1
   * - top clk_h, 673 registers
     - 533.3 (532.2 to 535.8)
     - 571.3, 542.4, 548.1
     - 548.1
     - 551.2
     - -14.8, -15.4
     - 0
   * - top clk_q, 7,924 registers
     - 534.4 (530.3 to 537.7)
     - 554.9, 525.4, 533.9
     - 533.9
     - 542.0
     - +0.5, -4.3
     - 0
   * - partition pins u_band0, 1, 3
     - 323.4 to 331.0
     - 323.4 to 331.0, 300.5 to 306.5, 300.7 to 308.4
     - 300.7 to 308.4
     -
     - +21.7 to +22.7
     - 0
   * - partition pin u_band2
     - 302.6
     - 302.6, 288.2, 289.4
     - 311.9
     -
     - -9.3
     - 1

In shift mode the pattern is the same: the partition's scan_clk estimate is 8.1 to 15.1 ps
late, the top's 25 to 31 ps late at the partition pins, the SRAMs and the gated subtrees, and
the top's registers behind the ECO's root buffers come out up to 9.6 ps later than the tree
stage's most. The make target writes the full tables to ``build/clock_gap/<level>/<mode>_report.txt``.

Where the gap lies
------------------

Mean over the group's sinks on the routed checkpoint, estimate minus extraction, with the
estimate on the rules beside it (functional mode):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Group
     - Root
     - Trunk
     - Leaf
   * - band clk_s registers
     - +4.0 (rules +0.9)
     - +7.0 (+0.5)
     - +0.2 (+0.1)
   * - band clk_h registers
     - +3.7 (-0.5)
     - +1.7 (-0.8)
     - +0.4 (+0.1)
   * - top clk_s registers
     - +6.1 (-1.4)
     - +15.8 (-0.5)
     - -0.4 (-0.3)
   * - top clk_h registers
     - +5.9 (-3.7)
     - +17.6 (-1.8)
     - -0.2 (-0.2)
   * - top clk_q registers
     - +7.4 (-7.3)
     - +13.2 (-1.0)
     - +0.4 (-0.2)
   * - top partition pins
     - +6.1 (-1.4)
     - +6.7 to +9.1 (-0.3 to +0.2)
     - +0.3 to +9.9 (-0.6 to +1.1)

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 12 30 10 12 12

   * - Section
     - Nets
     - Routed, spanning tree (um)
     - Ratio
     - Layers of the routed wire
     - Vias per net
     - C estimate (fF/um)
     - C extracted (fF/um)
   * - band root
     - 6
     - 34.7, 34.4
     - 1.01
     - M4 78%, M3 10%, M5 7%, M2 5%
     - 6.5
     - 0.165
     - 0.126
   * - band trunk
     - 43
     - 1,219.6, 1,267.8
     - 0.96
     - M4 65%, M5 33%, M3 2%
     - 19.7
     - 0.156
     - 0.135
   * - band leaf
     - 108
     - 2,433.8, 2,475.4
     - 0.98
     - M3 43%, M2 33%, M4 20%, M5 4%
     - 61.7
     - 0.164
     - 0.165
   * - top root
     - 37
     - 230.5, 224.3
     - 1.03
     - M6 28%, M5 21%, M4 18%, M3 16%, M2 9%, M7 8%
     - 7.8
     - 0.161
     - 0.149
   * - top trunk
     - 94
     - 4,213.8, 4,320.0
     - 0.98
     - M7 41%, M6 39%, M5 12%, M4 7%
     - 27.6
     - 0.142
     - 0.119
   * - top leaf
     - 278
     - 8,483.4, 8,371.1
     - 1.01
     - M3 39%, M2 33%, M4 15%, M5 5%, M6 5%, M7 3%
     - 81.0
     - 0.165
     - 0.157

Three causes stand out.

#. **Capacitance of the trunk.** The trunks run on their clock layers (M4 and M5 in the
   partition, 80% on M6 and M7 at the top) under the tree's non-default rule, which doubles
   the spacing. Extracted, they carry 0.135 and 0.119 fF/um, and the estimate prices them at
   0.156 and 0.142 fF/um, the layers' values at normal spacing. That is 13 to 18 ps of the top's
   gap and 7 ps of the partition's. The routed length is within 4% of the spanning tree's,
   the slews follow the load (the estimate's trunk slews are 1.6 to 1.9 ps slower), and the vias
   (20 to 28 a net) are in both. On the extraction rules the trunk gap is -2.4 to +2.3 ps.
#. **Leaf nets on the signal layers.** The router keeps a clock net on the clock layers only
   when it reaches no register or macro clock pin, so 72 to 76% of the leaf wire is on M2 and
   M3. Their extracted capacitance (0.157 to 0.165 fF/um) is close to M5's 0.172, so the leaf
   gap is under 1 ps at every register group. It is 6 to 10 ps only at the partition pins, whose
   leaf nets are long top wires on M6 and M7 and are priced like M5. On the rules it is within
   1.1 ps.
#. **The divided clocks' root moved after the tree stage.** At the top, clk_h's estimate rose
   by 38.0 ps and clk_q's by 20.5 ps from the tree stage to the routed checkpoint, on the same
   estimate. The tree stage put a BUFx2 between the clk_h divider and its data loads, but the
   scan stage's repair removed it, because nothing held it, and the divider's output then drove
   an AND2 65 um away directly (1.8 fF became 14.1 fF, the divider's clock-to-output 47.5 ps
   became 63.6 ps and its inverter 15.6 ps became 38.5 ps). On the rules, the same long wire
   leaves clk_q's root 7.3 ps early. The partition's divider kept its wires, and its clocks
   moved by 0.9 to 1.7 ps from the tree stage to routing.

What the ECO stage added
------------------------

The partition's ECO stage added no cell on a clock net. The top's added four, all BUFx2:

::

   pin_delay18816    at ( 45.25, 123.39) um,   1 sinks, mean arrival 289.4 -> 311.9 ps   (u_band2/clk_s)
   root_delay18813   at ( 43.69, 123.66) um, 498 sinks, mean arrival 503.4 -> 543.3 ps   (clk_s)
   root_delay18814   at ( 44.01, 123.39) um, 498 sinks, mean arrival 503.4 -> 543.3 ps   (clk_s)
   root_delay18815   at ( 44.44,   2.70) um,  94 sinks, mean arrival 529.0 -> 551.5 ps   (pclk)

They brought top clk_s and pclk up to clk_h, which the long divider wire had made 45 ps later
than clk_s, and band 2's pin up to the others.

Predicted effect of each fix
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Fix
     - Predicted effect
   * - Estimate on the extraction rules in the tree stage
     - The tree stage's figure comes within 3.7 ps of the routed one for every partition group
       and within 3.7 ps for every top group but clk_q (-7.3 ps in the root, which the next
       fix removes). The rules' estimate is 10 to 30 ps lower than the old one, so the tree
       stage adds that much delay ahead of each root to reach its target, and the routed
       insertion stays where it was.
   * - Divider data loads behind a held buffer, divider cells held in place
     - The divided clocks' root stays as the tree stage left it, so clk_h and clk_q move by
       under 2 ps from the tree stage to routing, as the partition's do, in place of 38.0 and
       20.5 ps.
   * - No clock balancing in the ECO stage
     - With the two fixes above, no clock needs a buffer after routing. The ECO stage adds no
       cell on a clock net, in place of four, and band 2's inputs keep the hold that the buffer
       ahead of its clock pin took in run R33.
   * - Clock layers and rule unchanged
     - The router's handling of leaf nets is kept and estimated as it is. Holding leaf nets to
       the clock layers would move 70% of the leaf wire and change every leaf's timing for no
       gain in the estimate.

Not run
-------

Nothing was built. The shift-mode figures for the partition's clk_h registers come from the
same tree as clk_s, so they are not listed apart. Hold at FF was not traced here.
