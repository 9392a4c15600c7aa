First sign-off run of release 2.0
=================================

Run R43 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 83b6f52,
with the build in its own folder. It rebuilt both levels at 1,250 MHz from RTL to GDS, ran
the four configurations and the project's checks at both grades, and took 68 min 37 s. It
failed, and its ``runs/signoff.csv`` was not kept.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - ndc_band, ndc_band_1250
     - SIGNOFF PASS, 27 checks each
   * - ndc_top, ndc_top_1250
     - SIGNOFF FAIL, 28 checks passed, electrical failed
   * - scan shift, scan capture, four-state reset
     - passed at both levels
   * - flat timing
     - passed at both grades: func setup +98.0 ps at 1,125 MHz and +11.7 ps at 1,250 MHz at SS
   * - target checks
     - failed at both grades on the top's clock estimate
   * - crossing report
     - not run, because the target checks failed first in the same make call

The failures:

::

   FAIL  electrical   11 of 13 items passed, 180 s
           fail slew/func/SS: 1 pins over; worst u_band2/nb_in[24] 0.3272 ns (at most 0.3198)
           fail slew/shift/SS: 1 pins over; worst u_band2/nb_in[24] 0.3272 ns (at most 0.3198)
   targets: clock estimate ndc_top func SS  FAIL  20 groups, worst ndc_top func SS clk_h gate
            u_kernel.u_read_gate.u_cell: +11.4 mean, +7.1 earliest, +15.7 latest, limit 10 ps

and one that no check caught: the die grew from 237.60 x 220.86 um to 238.14 x 222.48 um,
still under the 53,300 um² goal, against release 1.3's outline that release 2.0 must keep.

Causes and fixes
----------------

- Slew: each nb_out pin drives about 100 um of the top's wire along a plain channel, which can
  hold no cell. The partition's constraints load its outputs with the specification's 5 fF,
  so the flow left an INVx1 on nb_out[24], and the routed hop net came to 27.2 fF (16.0 fF
  for the same bit in release 1.3, whose worst hop slew was 280.8 ps). From the route stage
  on, the flow's sessions now load the nb_out pins with 30 fF and ask 150 ps of slew
  (``PORT_LOADS``), which gave BUFx5 and BUFx6f drivers. Applied from placement on, the same
  load had moved the partition's placement and its trees, whose clk_s rose by 28 ps.
- Outline: the partition's outline is sized from the cell area of its synthesized netlist at
  58%, and the top's from the partition. Synthesis at 1,250 MHz gave 2,257.4 um² of cells
  against 2,218.1 um², so the partition grew to 100.224 x 41.58 um. At release 1.3's outline
  that netlist would start at 59.5%, outside the floorplan check's 58% within one point.
  Synthesis now takes the 1,125 MHz constraints (``SYNTH_GRADE``), which gives release 1.3's
  netlist and outline again, and the layout stages close it at 1,250 MHz.
- Clock estimate: the read gate's subtree at the top was routed 15.7 ps later than the tree
  stage's estimate at SS. Release 1.3 had that group within 3.7 ps. Run R44 rebuilds the top
  from release 1.3's netlist and judges it again.
- The signoff target ran the grade's checks in one make call, which stops at the first
  failure. Each check now runs in a call of its own.

The SLVT pin pass had also put hold delay on din_valid's trunk, ahead of its 64 branches, which
left the partition's setup there at +0.8 ps (R43) and -2.6 ps in the flow's report of a later
build. It now opens only inputs whose buffer chain reaches one logic cell.
