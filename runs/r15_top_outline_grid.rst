Top outline, grid and shift hold
================================

Run R15 is the first layout of the top on the outline that the corrected utilization measure
gives, with the narrower power straps, built at commit f6e800c (``make LEVEL=ndc_top gds
final-report``) on the partition of that time, and judged by ``signoff run
signoff/ndc_top.toml --only timing`` and ``--only drc``, each with its own output folder.
Its figures led to five changes that later runs carry.

Outline
-------

The top had been sized over a placeable area that left out the port margins and the strip
west of the west arm, which hold cells (DR26). Measured over the core less the partitions and
the plain channels, the hub came out 14.6 um lower and the die 238.14 x 221.94 um, 52,853 um²
over its bounding box against 56,453 um² in run R11.

::

    outline: die 238.14 x 221.94 um, notch corner (131.76, 127.44), partition 99.792 x 41.580 um
    outline: utilization 52.0% of the core less partitions and channels, die 42799.9 um2
    check: utilization    pass  52.0% at the netlist (26045 cells, 12063.7 um2 over 23204.0 um2), target 52% within 1.0 points

The placed top met setup by 203.9 ps with ideal clocks, and the routed top by 82.6 ps at SS.
Every target of ``make check-targets`` passed on it: clk_q to clk_h skew 82.0 ps and
clk_h to clk_s 90.5 ps against 100 ps, clk_s insertion 554.3 ps against 595 ps, and 113,397
cells.

Grid
----

The grid's 1.2 um M9 straps made the via stacks under them land 1.2 um wide on M6 and M7,
against 640 nm in the rules, and the grid generator's default arrays set V6 cuts 34 nm
apart, against 45 nm. The straps are now 0.6 um wide at half the pitch, and every stack keeps
a 0.114 um cut pitch (0.078 um from the partitions' M5 straps). The DRC check ran on 111 of the
die's 552 windows:

::

    fail rule/M5.W.3: 1912 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
    fail rule/M2.A.1: 502 of 'Min. area of M2 : 504nm2' at (29.58, 181.65) in ndc_top ...
    note: 196317 markers lie in 16 rules that stock blocks break too, and are not judged

V6.S.1-2-3, M6.W.2 and M7.W.2 were gone. Every M2 and M3 marker lay inside a partition,
whose cell in the GDS was still the broken copy that run R14 mended. The M5.W.3 markers were
480 nm landings of the SRAM stacks, five cuts at the new pitch, which is an even multiple of
the M5 width. Those arrays now stop at four cuts, as the rails' arrays do (366 nm).

Timing and shift hold
---------------------

::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 70.367 ps (at most 60), u_clock_reset.quarter$_DFFE_PP_/CLK; 2 of 9191 pins over
    figures: setup_slack_ns=0.098742 hold_slack_ns=0.006758

The two divider registers hung on the root mux's output beside the tree's root buffer. They
now have a BUFx6f of their own.

The shift repair had run at a 25 ps margin and stopped at its buffer limit after 8,475 hold
buffers, because 10,244 endpoints lay under the margin, nearly all scan hops at about 25 ps.
The repair session's FF hold, with both corners loaded, was compared with sign-off's at every
endpoint. Over the 8,042 endpoints within 30 ps of a miss at sign-off the gap was 0.5 ps at
the median, 1.6 ps at the 90th percentile, 9.8 ps at the 99th and 19.0 ps at most. The shift
margin is now 20 ps. A later build showed that with both corners loaded an input budget's
reference clock takes the slow latency, so shift hold at the band inputs came out up to 28 ps
better than at FF alone, and the shift pass now loads the fast corner alone.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run R11
     - Run R15
   * - die, bounding box
     - 56,453 um²
     - 52,853 um²
   * - starting utilization, core less partitions and channels
     - 45%
     - 52.0%
   * - shift hold buffers
     - 8,457
     - 8,475 (margin 25 ps); 2,966 at 20 ps in the next build
   * - sign-off setup and hold slack
     - +55.0 ps, +11.1 ps
     - +98.7 ps, +6.8 ps
   * - V6.S.1-2-3, M6.W.2, M7.W.2 markers
     - 31,045, 89, 562
     - 0, 0, 0 (111 windows)

Clock tree estimate
-------------------

The tree stage's estimates ran 40 to 50 ps late against the routed trees at SS: clk_s 543.0
against 494.7 ps, clk_h 531.1 against 488.9 ps, clk_q 536.2 against 483.3 ps, and the
partition pins 344.5 against 306.8 ps. Half of the clock wire was routed on M2 and M3 (6,876
of 12,870 um), and its extracted capacitance averaged 0.145 fF/um, where the estimate prices
each clock layer at 0.147 to 0.189 fF/um. Estimating from gcell centres (583.9 ps) or from the
global routes (571.6 ps) came out further off. The estimate was not changed. The partition
pins and the top's registers shift by nearly the same share, so the tree's balance moved by
about 10 ps, and the skew targets passed with 10 ps or more to spare.

Not run: gatesim, power, IR drop, LVS and the other checks of a whole run.
