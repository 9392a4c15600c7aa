Hold buffers of release 1.1
===========================

Run R29 counts the hold buffers of release 1.1 (commit e59ecb7) and finds what each one
serves. It reads the routed layouts, logs and sign-off reports of run R28, the clean-checkout
``make signoff`` of e59ecb7 whose layouts equal those of run R25. The final netlists hold
7,381 instances named ``hold*`` at the top and 1,184 in the partition. Four repair steps add
them, in flow order:

- the functional pass of the cts stage (func SDC, SS and FF, hold margin 2 ps),
- the shift pass (shift SDC, FF alone, 15 ps in the partition and 20 ps at the top),
- the route stage's repair on the global routes (func SDC, margin 2 ps),
- the two ECO passes, which mend misses only (margin 0).

The report is ``make hold-buffers`` (``flow/checks/hold_buffers.tcl``, commit 9fa3042), whose
rules are in Project checks, Hold buffers. Nothing built is committed, and its tables are
copied below.

Rebuilding the functional pass
------------------------------

Release 1.1's cts stage writes the tree, the functional pass and the shift pass to one
checkpoint, ``5_2_cts``, so the buffers of the two passes cannot be told apart from run R28
alone. A clean clone of e59ecb7, with an empty build folder of its own, rebuilt both levels
to the scan stage and ran the tree stage and each pass again, one at a time, at the thread
count of run R28::

    make LEVEL=ndc_band THREADS=8 scan                       # 32 s
    make LEVEL=ndc_band THREADS=8 gds views final-report     # 71 s, for the top's views
    make LEVEL=ndc_top THREADS=8 scan                        # 53 s
    make -f Makefile -f <recipe> LEVEL=<level> THREADS=8 <target>   # 16 s partition, 37 s top

The last line runs the recipe that ``make hold-checkpoints`` now holds, given to the clone's
make as a second makefile so that the clone stays at e59ecb7. It runs ``cts.tcl`` from
``5_1_scan`` into ``5_2_tree``, then ``repair.tcl`` with the environment of the Makefile's
``repair_pass``, once for the functional pass into ``5_2_func`` and once for the shift pass
into ``5_2_shift``.

Every checkpoint came out equal to run R28's, byte for byte. Run R28's logs give the
checksum of each file that a stage writes, so the tree and functional checkpoints, which R28
overwrote, are compared with its logs. The first 12 hex digits of the SHA-256 are:

============================  ==============  ==============  ============================
File                          partition       top             R28 source
============================  ==============  ==============  ============================
``5_1_scan.def``              3370a55b33bf    92640e371eb6    ``5_1_scan.def``
``5_1_scan.v``                0c0c537f4a67    86b2f3eb85ad    ``5_1_scan.v``
``5_1_scan_chains.rpt``       f04561d8c934    cf06ddc52c46    the chain report
``5_2_tree.def``, ``.v``      3494e90721fe,   5dd280d4ca70,   ``logs/5_2_cts.log``
                              5c6879617a4c    c87754c5f0ed
``5_2_func.def``, ``.v``      5355abe4c7da,   78fed9053321,   ``logs/5_2_repair_func.log``
                              789e83dd1d94    d3023be0f80f
``5_2_shift.def``, ``.v``     0d838478b837,   53cd000c81e8,   ``5_2_cts.def``, ``.v``
                              cac8486ed2b0    810872131687
============================  ==============  ==============  ============================

The partition's routed DEF, netlist, parasitics and views came out equal too. Its GDS
differs only in the dates of the library and structure records. The split by pass below
therefore describes run R28's layouts.

Reporting
---------

With the clone's checkpoints and R28's build folder, each level took one command::

    make LEVEL=<level> HOLD_BUILD=<R28 build> HOLD_TREE=<clone build>/<level>/5_2_tree \
        HOLD_FUNC=<clone build>/<level>/5_2_func HOLD_DIR=build/hold_buffers/r28/<level> hold-buffers

It took 9 s for the partition and 18 to 23 s for the top, four timing sessions and the report
included, beside a build at four threads.

The same report ran on the working tree's own build folder. Both levels were built to GDS at
``THREADS=4``, ``make hold-checkpoints`` ran at four threads on each, and ``signoff run ...
--only power`` wrote a power table for each level into a folder of its own, which
``HOLD_POWER`` named. The layouts came out equal to run R28's at eight threads (``5_1_scan.def``,
``5_2_cts.v`` and ``6_final.def`` of both levels), the passes run one at a time equalled
``5_2_cts`` again, and every table of the report equalled the one from run R28's folder. The
thread count made no difference here. ``make hold-buffers-bad`` then failed as it must on
both levels::

    hold-buffers: FAIL 1 instances have no power in build/flat/doctored/hold/power/instances.tsv, such as hold15283
    hold-buffers: FAIL checkpoint func build/flat/doctored/hold/5_2_func.def is missing
    hold-buffers-bad: the report failed on the doctored power table and the missing checkpoint, as it must

Hold buffers by pass
--------------------

*Added* is the number of new ``hold*`` names at the pass's checkpoint, *log* the sum of the
pass's hold buffer counts in its log, and *removed* the buffers that a later pass took out.
Area is in um², power is the workload power of sign-off's power check in uW.

=========  ==========  =====  ============  =======  =====  =====  =====  =====  =====  ======  ======
Level      Pass        Added  Log           Removed  Final  SI     D      Mixed  Other  Area    Power
=========  ==========  =====  ============  =======  =====  =====  =====  =====  =====  ======  ======
partition  functional  471    30 + 441      14       457    166    291    0      0      37.09   44.81
partition  shift       449    449           0        449    374    75     0      0      32.41   35.68
partition  route       278    78+3+1+180    0        278    46     158    74     0      20.76   10.67
partition  ECO         0      none          0        0      0      0      0      0      0       0
partition  all         1,198                14       1,184  586    524    74     0      90.26   91.15
top        functional  1,724  18 + 1,706    0        1,724  977    174    37     536    148.05  4.17
top        shift       3,372  3,372         0        3,372  2,081  545    143    603    253.78  232.41
top        route       2,285  43 + 2,242    0        2,285  1,369  414    129    373    175.62  4.40
top        ECO         0      none          0        0      0      0      0      0      0       0
top        all         7,381                0        7,381  4,427  1,133  309    1,512  577.44  240.98
=========  ==========  =====  ============  =======  =====  =====  =====  =====  =====  ======  ======

The counts agree with the logs, with one exception. The partition's route stage made 278 new
names where its calls count 262, and removed 14 buffers of the functional pass (9 of its
first call, 5 of its second). Its new names fall in two runs, ``hold2869`` to ``hold2950``
(82, the first three calls) and ``hold2969`` to ``hold3164`` (196, the last call's 180 and 16
more), so the 16 belong to the last call. Neither stage after routing adds or removes one.

*Other* at the top is 1,436 buffers on macro and partition pins alone, 58 on ports and 18 on
a macro pin together with logic or a scan input. The shift pass put 449 of them on the partitions' ``din`` pins, and
the functional and route passes 738 on the SRAMs' write data.

===========================  =========================  =========================
Drives                       partition: count, um², uW  top: count, um², uW
===========================  =========================  =========================
SI                           586, 44.70, 35.08          4,427, 343.69, 10.90
D (data pin or logic)        524, 39.91, 56.05          1,133, 90.29, 2.58
mixed (SI and D)             74, 5.66, 0.02             309, 24.01, 0.43
other                        0                          1,512, 119.44, 227.07
===========================  =========================  =========================

Scan hops
---------

A hop runs from a flop's QN to the next flop's SI (the ``5_1_scan_chains.rpt`` order), from
a scan input to the first flop, or from the last flop to a scan output. The functional clock
of each register comes from the func SDC, and the leaf is the net at its clock pin on the
final layout. Slack is the worst hold slack at the hop's SI in ps, as worst / median. *Before*
is ``5_2_tree``, the rebuilt tree stage checkpoint before any repair, timed as the passes time
it (placement wires, shift at FF, func at SS and FF together). *Final* is the routed layout
with its parasitics at FF.

=============  =====  =========  =====  ====  =====  =====  ============  =============  ============
Class          Hops   Buffered   Hold   Func  Shift  Route  Before shift  Before func    Final func
=============  =====  =========  =====  ====  =====  =====  ============  =============  ============
partition
-----------------------------------------------------------------------------------------------------
same leaf      1,774  218        218    0     199    19     9.3 / 25.4    9.3 / 25.4     13.5 / 26.0
other leaf     705    219        220    48    166    6      -4.9 / 19.4   -4.9 / 19.4    12.7 / 22.7
other clock    86     81         218    115   9      94     -9.1 / 1.1    -22.2 / -7.0   11.0 / 32.4
port           4      2          4      3     0      1      -11.5 / 23.2  -12.8 / 22.0   13.1 / 20.2
top
-----------------------------------------------------------------------------------------------------
same leaf      6,132  387        640    56    74     510    8.8 / 22.9    8.8 / 22.9     19.1 / 22.5
other leaf     2,710  2,280      2,479  73    2,111  295    -4.8 / 18.2   -4.8 / 18.2    12.7 / 29.2
other clock    345    340        1,611  891   27     693    -36.4 / -9.2  -60.0 / -19.7  1.4 / 39.4
port           4      2          10     0     10     0      -66.1 / 25.0  not timed      not timed
partition pin  16     2          4      0     4      0      -3.1 / 82.7   not timed      not timed
=============  =====  =========  =====  ====  =====  =====  ============  =============  ============

The top's partition pin row holds the hops between its ports ``scan_in[7:0]``, ``scan_out[7:0]``
and the partitions' scan pins. The func SDC holds the scan inputs at 0 and takes no hold to the
scan outputs, so those hops are not timed in func. No ECO pass put a buffer on a hop. The final
shift slack at FF is within 0.01 ps of the final func slack on every hop within one clock.
Between clocks it is 9.3 / 38.0 in the partition and 4.6 / 44.4 at the top.

The hops between clocks carry the most buffers for their number:

==================  ==========  ===========
Launch to capture   partition   top
==================  ==========  ===========
clk_h to clk_s      43, 179     47, 350
clk_s to clk_h      43, 39      45, 127
clk_q to clk_s                  50, 427
clk_s to clk_q                  52, 92
clk_h to clk_q                  74, 229
clk_q to clk_h                  76, 385
pclk to clk_s                   1, 1
==================  ==========  ===========

Totals
------

==================================  =====================  =====================
Item                                partition              top
==================================  =====================  =====================
standard cells, count               16,343                 44,716
standard cells, area um²            2,365.78               6,678.28
standard cells, power uW            6,924.67               3,206.77
hold buffers                        1,184 (7.2%)           7,381 (16.5%)
hold buffers, area um²              90.26 (3.8%)           577.44 (8.6%)
hold buffers, power uW              91.15 (1.3%)           240.98 (7.5%)
on scan paths (SI or mixed)         660                    4,736
on functional paths (D)             524                    1,133
on other pins                       0                      1,512
taps                                507                    5,587
fill and decaps                     50,901                 231,447
==================================  =====================  =====================

The cell counts and areas equal sign-off's ``placed_cells`` and ``cell_area_um2``. Power is
the sum of sign-off's instance table, which matches its total of 6.9247 mW in the partition.
At the top it leaves out the partitions and the SRAMs, as the top's own cells (3.21 mW) do.

Two findings stand out. First, 449 buffers of the top's shift pass, on the partitions'
``din`` pins, draw 226.5 uW of the 241 uW that the top's hold buffers draw, because they follow
the band data in the workload. The shift SDC gives ``band*_din*`` a minimum input delay of 0,
where the func SDC gives 400 ps, and on the tree checkpoint their hold at the partition pins
was -37.2 ps at worst in shift against +394.1 ps in func. Second, the functional pass and the
route stage, which time the func SDC only, put 2,518 buffers at the top (286 in the partition)
on scan hops. The timer checks hold at SI in func as well, with scan_en held at 0.

Predictions
-----------

The three planned fixes overlap, so their figures do not add up. At the top, 2,127 of the
buffers that (a) would remove are shift buffers that (b) would remove too, and 975 are route
padding of (c). Together they reach 5,666 distinct buffers at the top and 811 in the
partition. Each prediction assumes that the rest of the flow stays as it is.

**(a) Chains by clock and leaf, a lockup latch at every change of clock.** Ordered by clock,
and within each clock by leaf, the partition's two chains change clock twice and leaf 119
times, and the top's change clock 5 times and leaf 409 times (clk_q alone has 150 and 170
leaves on its two chains). The hops between clocks go to lockup latches, which give the
capturing flop half a cycle of hold, so their 218 and 1,611 buffers go. The other hops keep
today's buffers per hop of their class: 0.123 and 0.104 per same-leaf hop, 0.31 and 0.91 per
change of leaf.

==============================  ==================  ==================
Hops after reordering           partition           top
==============================  ==================  ==================
same leaf                       2,444, 300 buffers  8,773, 916 buffers
change of leaf                  119, 37 buffers     409, 374 buffers
lockup latch                    2, none             5, none
port and partition pin          4, 4 buffers        20, 14 buffers
hop buffers, now and after      660 and 341         4,744 and 1,304
==============================  ==================  ==================

Fix (a) would remove about 320 buffers in the partition (27% of 1,184) and 3,440 at the top
(47% of 7,381), for seven latches. The same-leaf rate at the top is mostly the route stage's
padding (510 of 640), which (c) removes as well. The flow bars latch cells from synthesis and
repair, so the stitch would have to place the latches itself.

**(b) Shift margins from the measured gap.** Before the shift pass, in the session that the
pass itself runs (``5_2_func`` at FF with placement wires), no chained SI endpoint of the
partition missed hold, and 383 met it by less than the 15 ps margin. The 449 buffers of the
pass sit below endpoints that met hold by 5.0 to 15 ps, so the 15 ps margin alone accounts
for all of them. At the top, 2,242 chained SI endpoints met hold by less than 20 ps, and only
2 missed. The buffers of the pass, binned by the worst endpoint below each:

=================  =========================  =========================
Shift hold before  partition: SI endpoints,   top: SI endpoints,
                   SI buffers, other buffers  SI buffers, other buffers
=================  =========================  =========================
under 0            0, 0, 0                    2, 10, 703
0 to 5 ps          0, 0, 0                    1, 1, 50
5 ps to margin     383, 374, 75               2,241, 2,203, 233
margin and over    2,184, 0, 0                6,945, 10, 114
no timed endpoint  0, 0, 0                    0, 0, 48
=================  =========================  =========================

The 20 ps margin alone accounts for 2,487 of the top's 3,372 (those over endpoints that met
hold by 0 to 20 ps). With a 5 ps margin, the partition's 449 all go. At the top the 2,436 over
endpoints from 5 to 20 ps go, about 25 of the 51 from 0 to 5 ps, and about 151 of the 713
under 0, whose 186 endpoints then need 15 ps less delay each (scaled from their present
buffers at a median of 13.8 ps a buffer). That is about 2,610 fewer at the top. The 703 under
0 include 447 of the ``din`` buffers above, which a 5 ps margin would shorten but not remove.

**(c) The route stage's repair with a margin just under 0.** The top's last route call found
no endpoint under 2 ps (worst +4.9 ps) and padded the 1,440 endpoints that its log names as
met narrowly with 2,242 buffers, and the router's message says that a margin just under 0
leaves this out (Tool log excerpts, Place and route). In the final layout 1,197 endpoints lie below
those buffers. Its first call, 43 buffers on misses, would stay. Timed on the
final layout with each call's buffer delays taken off the path, the endpoints below them fare
as follows:

=================================  =======================  =======================
Route call                         endpoints (SI, other)    would miss at FF
=================================  =======================  =======================
partition, first three, 82         10, 48                   1 (11.9 ps short)
partition, last, 196               59, 65                   0, 2 within 5 ps
top, first, 43                     16, 27                   0
top, last, 2,242                   787, 410                 20 SI (0.0 to 12.7 ps)
=================================  =======================  =======================

Each of the 20 lacks less than the median delay of one hold buffer (13.8 ps at FF), so the ECO
stage's hold pass would add about 20.
Fix (c) would remove about 2,220 buffers at the top. In the partition the last call's 196 would
go if that call is padding too. Its log shows it inserting 180 buffers for one endpoint at
+1.7 ps, but no padding message, so this is less certain. Note that the ECO stage sets no hold
margin because the router's hold at FF came out up to 8 ps under sign-off's, so some of the 20
estimated misses may not show in sign-off at all.

Not checked
-----------

- The predictions are estimates from run R28's layouts. None of the fixes was built.
- The delay of a removed buffer is taken off its endpoint's slack alone. Its load and the
  wires of its net after a new route are not.
- The partition's 16 hold buffers beyond its route log's counts were not traced to a message.
- The report reads the constraints of the working tree, which equal those of e59ecb7.
