Top sign-off
============

Run R11 is the first whole sign-off run of the top (``signoff run signoff/ndc_top.toml
--record``), on the layout of run R10 (commit 8969164), from a checkout beside the locked
limits, after the partition's own whole run on the same GDS had passed (run R9).

::

    PASS  lock, design, size, bench, structure, equiv, placement, grid, parasitics,
          electrical, corners, coverage, routing, macros, exceptions, constrained,
          clocks, sdc, rtl
    PASS  slack        36 of 36 items passed, 563 s
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: ndc_band
    FAIL  lvs          1 of 3 items passed, 242 s
            fail gds/cells: 1 cells differ between the GDS and the database: ndc_band is not drawn as in its library
    FAIL  crossings    7 of 8 items passed, 460 s
            fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
    ERROR power        the workload test=workload fails on the final netlist: ERROR [cycle 6813] core never left reset
    ERROR ir           (the same)
    FAIL  gatesim      0 of 18 items passed, 1486 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: ... core never left reset

Timing, the clock tree, the electrical rules, routing and the equivalence of the final
netlist to the RTL pass at the top. Crossings, LVS, gatesim, power and IR drop failed, for three
causes, and DRC for those and a fourth.

The crossings entry that named the resets in shift mode matched nothing, because shift mode
is not searched for crossings and the functional entry takes both resets once the functional
constraints give them a start point. Commit bce77eb removed the entry, and a run of
``--only crossings,constrained,exceptions,sdc`` on the same layout then passed crossings with
7 of 7 items.

Every netlist run of the bench failed at once: the routed netlist puts a port buffer cell on
every input, and the simulator evaluated a cell that read only interface signals, written
from a class, once at time zero, so rst_n never reached the reset synchronizer. The project's
four-state reset simulation of the same netlist passed (run R10). Commit 0eff33f drives the
design's inputs from module processes in the testbench, and the workload, reset_core,
reset_apb, saturation, shift, capture and errors runs then passed on this routed netlist in
the same simulator. Power, IR drop and gatesim have not been run again since.

The top's GDS does not hold the partition as the partition's own GDS draws it. Its ndc_band
cell has 16,402 child instances where the partition's GDS has 236,509 (fill included), and
the shapes differ on every layer. The GDS merge reads the partition's GDS as a macro layout
into the layout that the top's DEF already created, and the result is neither the abstract
nor the partition. Replacing the cell's contents by a copy of the partition's tree gave the
same result in a trial, so the cause is not found yet. LVS did not trace the connections
because of it, and DRC of the top rests on the same GDS.

The run ended::

    FAIL  drc          2 of 11 items passed, 2800 s
            fail rule/M2.A.1: 839 of 'Min. area of M2 : 504nm2' ...
            fail rule/M2.S.6: 769 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/M6.W.2: 89 of 'Max. vertical width of M6 : 640nm' ...
            fail rule/M7.W.2: 562 of 'Max. horizontal width of M7 : 640nm' ...
            fail rule/V6.S.1-2-3: 31045 of 'Min. spacing between V6 : 45nm' ...
    OPEN  mutants      1 of 2 items passed, 2842 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: synth_cells=26039 die_area_um2=56453 core_area_um2=55432 cell_area_um2=6912.6
             setup_slack_ns=0.07728 hold_slack_ns=0.004637 ...
    SIGNOFF FAIL ndc_top (not signed off): 22 passed; failed: gatesim, crossings, power, ir, drc, lvs; open: mutants

DRC fails on the top's own metal as well as on the partition cell. The V6 markers are the
power grid's vias between M6 and M7 straps, which stand closer than the deck's 45 nm and need
a cut pitch of their own in the grid script. The M6 and M7 width markers are straps wider
than 640 nm, and the M2 and M3 area and corner markers gather at the partitions' edges,
where the partition cell's shapes differ from its layout. The deck ran on 116 of the die's
576 windows, so the counts are a sample. ``--record`` wrote the top's figures to
``runs/signoff.csv``.
