Second sign-off run of release 2.0
==================================

Run R45 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit db2d57f,
with the build in its own folder. It was stopped during the top's first sign-off, after 35
minutes, once the clock targets of its routed top were known to fail, so that run R46 could
start. Its ``runs/signoff.csv`` was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ndc_band
     - SIGNOFF PASS, 27 checks, setup +2.1 ps, hold +4.4 ps
   * - ndc_band_1250
     - SIGNOFF PASS, 27 checks, setup +1.9 ps, hold +4.4 ps
   * - both outlines
     - release 1.3's: 99.36 x 41.04 um and 237.60 x 220.86 um, the partition's netlist
       release 1.3's at 58.4%
   * - ndc_top, ndc_top_1250
     - not finished. The same top, built in a development checkout, passed sign-off's slack
       and electrical groups at 1,250 MHz with +31.0 ps of setup and +0.4 ps of hold (run
       R44's last build).
   * - clock estimate of the routed top (the target check's script on the flow's reports)
     - FAIL at SS and FF in both modes on clk_q: the trainer's registers came 11.1 ps later
       than the tree stage's estimate on average and 14.4 ps at the latest (limit 10 ps)

::

   targets: clock estimate ndc_top func SS  FAIL  20 groups, worst ndc_top func SS clk_q gate
            u_trainer.u_gate.u_cell: +11.1 mean, +9.3 earliest, +14.4 latest, limit 10 ps

Cause and fix
-------------

``make clock-gap`` on the same top split the gap by tree section. The estimate on the
extraction rules and the extraction of the routed checkpoint differ little at the root and the
leaves of clk_q (-1.8 and -0.1 ps) and by 9.6 ps in its trunk. The trunk's longest nets spanned
100 to 172 um (``clknet_1_1_0``, ``clknet_2_0_0`` and the clk_q root net), and their routed wire
delay came out 17 to 28% above the estimate, although their estimated capacitance was 20%
above the extracted one. Release 1.3's top had the same gap at 5.1 ps in that section. The
estimate leaves out the via stacks of nets that climb to M6 and M7 (set_layer_rc -via changes
it by nothing), and a longer net carries more of that error.

Two tries failed. Trunk nets split at 60 um made the clk_s tree deeper, so the partition pins
arrived 23.5 ps after their target and every partition register late. A higher resistance on
M4 to M7 in the estimate moved every clock by 40 to 150 ps, because the layer values replace
those of the extraction rules. Split at 100 um, every group came within 5.1 ps of the estimate
in a development build, and the partition pins arrived 8.9 to 13.6 ps after their target at
the tree stage.

The partition's clk_s had also overshot clk_h by 12.4 ps at the tree stage with three BUFx4
delay buffers, so its registers sat 19.4 ps after clk_h's when routed and the top's partition
pins had to come early. The tree stage now gives the last delay buffer the size and threshold
voltage nearest the target.
