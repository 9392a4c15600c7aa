First sign-off run of release 1.2
=================================

Run R33 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
e4fc042, the first with the chains, margins and clock balance of release 1.2 at both levels.
It took 37 min 38 s. The partition passed and the top failed one item of its slack check by
0.2 ps. The project's own crossing report failed on six clock pairs. Both were fixed, and run
R34 repeats the whole run.

Results
-------

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  slack        35 of 36 items passed, 199 s
   SIGNOFF FAIL ndc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

The failing item is the shift mode's hold at FF on two partition inputs of band 2:

::

   Startpoint: band2_din[50] (input port clocked by scan_clk)
   Endpoint: u_band2 (rising edge-triggered flip-flop clocked by scan_clk)
                                          -0.0002   slack (VIOLATED)

The ECO stage had put one delay buffer ahead of u_band2's clock pin to bring its registers in
line (run R32), which takes hold from every input of that partition, and its shift pass had
mended hold to +5.9 ps in its own view, under its 6 ps margin. That is a gap of 6.1 ps between
the stage's view and sign-off's at that input, against 5.8 ps at most in run R30. The top's ECO
margin is now 8 ps (commit cead539). Sign-off's slack check on the top rebuilt with it, with
its own ``--out``, gave hold +0.7 ps over all items, and +1.8 ps on those inputs.

The crossing report compared each pair's relation with the list from its worst path. With the
lockup latches, the worst setup path of clk_s to clk_h, clk_s to each band clk_h and clk_h to
clk_q is a scan input behind a latch, launched on the latch's opening edge:

::

   crossing:   clk_s       -> clk_h        setup   801 +   2 ends    112.9 (fall 1333.332 -> rise 1777.776)  ...  FAIL
   crossing:       setup requirement 444.444 ps, the list has 888.888 ps

The design review found this case (DR33), but the report was not changed with it. It now takes
the edges from the worst functional path of each pair and still counts the scan inputs apart
(commit 88558af). On the same layouts all 42 pairs then pass, and ``make crossing-report-bad``
still fails on its doctored false path.

Every other check passed: flat timing in both modes at SS and FF, the target check (clk_s
insertion 584.3 ps against 595, worst crossing skew 91.2 ps against 100, IR 0.573% on VDD and
0.662% on VSS against 3%), the scan shift through all ten chains, the scan capture at every
gate of both levels and the four-state reset runs. ``make ci`` passed from a clean checkout of
e4fc042 with an empty HOME in 9 min 50 s, beside this run.
