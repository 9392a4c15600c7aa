Hand-off views of release 1.3
=============================

Run R40 is ``make handoff THREADS=4`` in the checkout and build of run R39, with
``runs/signoff.csv`` restored to the commit's. The checkout had moved on to commit 735a1f3,
whose changes after 83b4548 touch only the target check's doctored case and documents, so the
layouts are run R39's and both manifests read "hand-off from commit 735a1f3" with no
uncommitted change. It wrote the views of both levels to ``build/handoff/<level>/`` as run R35
did. Nothing built is committed.

Each plain SDC was read back alone and gave the source constraints' timing on every clock,
for example::

    handoff: PASS clk_s    setup WNS     0.80 against     0.80 ps, TNS      0.00 against      0.00 ps, 5208 against 5208 endpoints
    handoff: PASS scan_clk hold  WNS    11.72 against    11.72 ps, TNS      0.00 against      0.00 ps, 5413 against 5413 endpoints
    handoff: PASS clk_q    setup WNS    80.85 against    80.85 ps, TNS      0.00 against      0.00 ps, 15851 against 15851 endpoints

The partition's timing models stay within 3 ps of its routed layout at every corner::

    check-views: PASS ndc_band at SS, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at TT, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at FF, 3760 values compared, 0 outside 3.0 ps

The clock insertion that chip integration balances against is in Ironstone-NDC integration,
Clocks, from the final reports of run R39 at SS and FF. The top's own timing models still
cover the functional mode only and are not compared with the routed top.
