Hand-off views of release 1.1
=============================

Run R27 is ``make handoff THREADS=8`` in the checkout and build of the release 1.1 run R25
(commit 1c983b7), after ``make signoff`` had built both levels. It wrote the views of both
levels to ``build/handoff/<level>/`` as run R19 did for release 1.0: GDS, LEF, Liberty at SS,
TT and FF, the netlist, SPEF per corner, plain SDC of both modes, the pin map, the scan chain
order and a manifest with checksums. It took 37 s, because the views of the run were already
built. Nothing built is committed.

Each plain SDC was read back alone and gave the source constraints' timing on every clock,
for example::

    handoff: PASS clk_s    setup WNS    -6.33 against    -6.33 ps, TNS    -17.75 against    -17.75 ps, 5206 against 5206 endpoints
    handoff: ndc_band.func.sdc reads no other file and gives the source's timing
    handoff: PASS clk_q    setup WNS    78.38 against    78.38 ps, TNS      0.00 against      0.00 ps, 15849 against 15849 endpoints

The partition's timing models, from the routed layout with its gates, stay within 3 ps of the
layout at every corner::

    check-views: PASS ndc_band at SS, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at TT, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at FF, 3760 values compared, 0 outside 3.0 ps

Noticed and not resolved: the hand-off session times the partition's functional mode at SS
at -6.33 ps of setup with either SDC, where sign-off's timing of the same layout gives
+1.9 ps and the ECO stage's +0.1 ps. In release 1.0 the same session read +2.79 ps against
sign-off's +4.4 ps. The check compares the two SDCs in one session and passes, and the cause
of the wider gap was not traced. The top's own timing models still cover the functional mode
only and are not compared with the routed top.
