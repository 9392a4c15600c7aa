Hand-off views
==============

Run R19 is ``make handoff THREADS=8`` in the checkout and build of the release run R17
(commit c5617ab), after ``make signoff`` had built both levels. It wrote the views of both
levels to ``build/handoff/<level>/``: GDS (the top's with the partitions merged and compared
with the partition's own GDS), LEF, Liberty at SS, TT and FF, the netlist, SPEF per corner,
plain SDC of both modes, the pin map, the scan chain order and a manifest with checksums.
Nothing built is committed.

Each plain SDC was read back alone and gave the source constraints' timing on every clock.

::

    handoff: PASS clk_s    setup WNS     2.79 against     2.79 ps, TNS      0.00 against      0.00 ps, 5203 against 5203 endpoints
    handoff: ndc_band.func.sdc reads no other file and gives the source's timing
    handoff: ndc_band.shift.sdc reads no other file and gives the source's timing
    handoff: ndc_top.func.sdc reads no other file and gives the source's timing
    handoff: ndc_top.shift.sdc reads no other file and gives the source's timing

The partition's timing models, one corner a session, from constraints without a driving
cell on the clock port and with test_mode and scan_en free, were compared with the routed
partition at each corner. Setup and hold of every input and the clock-to-output delay of
every output, at two slews and loads, stay within 3 ps.

::

    check-views: PASS ndc_band at SS, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at TT, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at FF, 3760 values compared, 0 outside 3.0 ps

The top's own timing models cover the functional mode only, because test_mode is held at 0
there, and they are not compared with the routed top. The SPEF of the three corners is one
extraction, since the kit has one set of extraction rules.
