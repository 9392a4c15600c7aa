Hand-off views of release 1.2
=============================

Run R35 is ``make handoff THREADS=8`` in the checkout and build of run R34 (commit 88558af),
with ``runs/signoff.csv`` restored to the commit's, so that both manifests read "hand-off from
commit 88558af" with no uncommitted change. It wrote the views of both levels to
``build/handoff/<level>/`` as run R27 did, with the scan chain report of release 1.2 (chain,
element, flop index, instance, kind, clock, leaf net and place for every flop and lockup
latch). Nothing built is committed.

Each plain SDC was read back alone and gave the source constraints' timing on every clock,
for example::

    handoff: PASS clk_s    setup WNS     4.74 against     4.74 ps, TNS      0.00 against      0.00 ps, 5208 against 5208 endpoints
    handoff: PASS scan_clk hold  WNS    14.56 against    14.56 ps, TNS      0.00 against      0.00 ps, 5413 against 5413 endpoints
    handoff: PASS clk_q    setup WNS    34.08 against    34.08 ps, TNS      0.00 against      0.00 ps, 15851 against 15851 endpoints

The partition's timing models stay within 3 ps of its routed layout at every corner::

    check-views: PASS ndc_band at SS, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at TT, 3760 values compared, 0 outside 3.0 ps
    check-views: PASS ndc_band at FF, 3760 values compared, 0 outside 3.0 ps

The hand-off session now times the partition's functional mode at SS at +4.74 ps of setup,
where release 1.1's read -6.33 ps against sign-off's +1.9 ps. Run R30 traced that gap to the
router's handling of port budgets that count from a reference pin. The top's own timing models
still cover the functional mode only and are not compared with the routed top.
