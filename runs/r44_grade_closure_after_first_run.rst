Closure after the first release run
===================================

Run R44 mends the misses of run R43 on development builds, each from a clean checkout with
its own build folder, through ``make LEVEL=<level> THREADS=8 gds views final-report`` and
sign-off's slack and electrical groups. Setup is at SS, hold at FF, in sign-off's view unless a
line says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Build
     - Change
     - Result
   * - 1
     - nb_out loaded with 30 fF and 150 ps of slew in every flow session
     - The hop drivers became BUFx4 to BUFx6f and the top's slew check passed. The partition's
       placement and trees moved: the tree stage needed four delay buffers on clk_s, whose
       last overshot, and the partition's clk_s insertion rose from 226.5 to 255.0 ps. The
       top's clocks came about 20 ps later and its din crossing fell to -13.7 ps in the flow's
       report.
   * - 2
     - the same load from the route stage on only
     - Partition insertion 227.0 ps again. Slew passed at the top (+109.6 ps of setup at
       1,125 MHz). The partition's setup came to +0.07 ps at din_valid at 1,250 MHz.
   * - 3
     - synthesis at 1,125 MHz, din_valid kept out of the SLVT pin pass
     - The partition's netlist and outline were release 1.3's again (2,218.1 um², 99.36 x
       41.04 um, 58.4%). The top's outline still moved, to 237.60 x 220.32 um, because its
       netlist, synthesized against the new partition views, differs from release 1.3's by a
       few cells.
   * - 4
     - each outline sized for release 1.3's cell area (``OUTLINE_CELL_AREA``), the ECO's
       setup pass at SS alone
     - The outlines were release 1.3's. The partition missed setup by 6.5 ps at din_valid
       (-7.2 ps in the flow's report). Before the ECO the path had +19.0 ps; the ECO's shift
       pass, which times hold at FF alone, had put a 29.8 ps BUFx2 on its branch.
   * - 5
     - the ECO's shift pass first, then functional setup at SS, then functional hold
     - The setup pass sized the branch back (-7.2 to +1.6 ps in the flow's report), and the
       partition passed sign-off's slack and electrical groups at 1,250 MHz with +1.9 ps of
       setup and +4.4 ps of hold.

The flow's final report and sign-off agreed within 1 ps at din_valid in builds 4 and 5. In
build 4 the ECO's own session at SS still read +3.9 ps, because it timed the routed layout
before its own changes, and the shift pass came after it.

Open after this run: the partition's setup at din_valid is +1.9 ps and its hold +4.4 ps at
1,250 MHz, both thin. The top was not judged on these builds by sign-off. Run R45,
the release run, judges both levels at both grades from a clean checkout.
