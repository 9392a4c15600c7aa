===========================
Ironstone-NDC specification
===========================

Ironstone-NDC removes the cross-band distortion of a four-band frequency-interleaved
digitizer before the recombination filter. Each band delivers four signed 16-bit samples
per clk_s cycle at 1,125 MHz. The band forms the square and the cube of its own samples
and their product with the band above, builds a replica of the distortion with a
memory-polynomial kernel and subtracts it, four samples per cycle without stalls. At the
top, four capture SRAMs record the four bands together, a trainer fits kernels to
multitone captures and writes them into two kernel SRAMs, and a kernel swap makes a new
set active in all four bands on one clk_s edge. A host controls the block through an APB3
register file. The design is built in ASAP7 and timed at SS, 0.63 V and 100 C with OCV,
and for hold also at FF.

The ports, partition pins, registers and the outcome of every conflict are given in
Ironstone-NDC interface. The trainer's number formats are given in Trainer arithmetic.


Levels and units
================

The design has two levels. ``ndc_band`` is the partition. It is hardened once and placed
four times as ``u_band0`` to ``u_band3`` with no parameter override, so the four copies are
identical. ``ndc_top`` holds everything else. Band k takes its neighbor samples from band
k+1, so the nb_in pins of band k connect to the nb_out pins of band k+1. Band 3's nb_in is
tied to zero and band 0's nb_out is left open.

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 54

   * - Level
     - Unit
     - Clock
     - Function
   * - ndc_band
     - input stage
     - clk_s
     - registers din at the west pins, loads the nb_out register one cycle later, registers
       nb_in and delays the own samples to line up with the neighbor
   * - ndc_band
     - basis generator
     - clk_s
     - rounds each sample to 8 bits and forms square, cube and neighbor product, each
       rounded to 8 bits and saturated to -127..+127
   * - ndc_band
     - kernel
     - clk_s
     - 3 terms by TAPS taps of 10-bit coefficients for each of four lanes, adder tree,
       scaling, subtraction and saturation
   * - ndc_band
     - coefficient registers
     - clk_h, clk_s
     - shadow set loaded on clk_h, active set copied from it on clk_s at kern_apply
   * - ndc_band
     - capture writer
     - clk_h
     - packs eight samples (raw input or corrected output) into one 128-bit word per clk_h
       cycle, 256 words
   * - ndc_band
     - clock divider
     - clk_s
     - the band's own clk_h and its scan bypass mux, the clk_h phase for the pin registers
   * - ndc_top
     - clock and reset
     - clk_s
     - clk_s root mux, clk_h and clk_q dividers with bypass muxes, reset synchronizers,
       reset sequencer and equal-depth reset chains
   * - ndc_top
     - APB register file
     - pclk, clk_s
     - APB3 slave with ID on pclk, core registers on clk_s, four-phase request and
       acknowledge between them
   * - ndc_top
     - capture control
     - clk_h
     - starts the four capture writers on one clk_h edge, owns the capture SRAM ports,
       narrows read data for the trainer and the host
   * - ndc_top
     - trainer
     - clk_q
     - regularized least squares by square-root-free Givens rotations, tone generator,
       back-substitution and coefficient quantizer, all sized from TAPS
   * - ndc_top
     - kernel loader
     - clk_q, clk_h, clk_s
     - carries a swap from clk_q through clk_h (SRAM reads, shadow loads) to one clk_s
       apply pulse

SRAMs, clock muxes and synchronizers sit behind wrapper modules (``ndc_ram_capture``,
``ndc_ram_kernel``, ``ndc_clock_mux``, ``ndc_sync``). The design has no clock gates. The
parameters are held in package ``ndc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Value
     - Meaning
   * - TAPS
     - 2
     - kernel taps per term, 1 to 3 allowed, set once after the first synthesis to bring
       the partition nearest 24,000 cells
   * - COEF_W
     - 10
     - coefficient width
   * - BASIS_W
     - 8
     - basis value width
   * - SAMPLE_W
     - 16
     - sample width
   * - LANES
     - 4
     - samples per clk_s cycle
   * - KERNEL_SHIFT
     - 6
     - right shift of the kernel sum
   * - KSET_W
     - 3·TAPS·COEF_W
     - kernel set width, 60 bits at TAPS = 2, also the width of kern_data
   * - LATENCY
     - 11
     - clk_s cycles from din to dout


Band pipeline
=============

Samples are signed two's complement. Lane l of a cycle is ``din[16l+15:16l]`` and lane 0
is the oldest, so sample n of a band is lane n mod 4 of input cycle n div 4. One din_valid
bit covers the four lanes of its cycle.

Input stage
-----------

The input stage has three register stages.

1. S1 is placed at the west pins. It loads ``in_q = (din_valid && !reset) ? din : 0`` and
   ``in_v = din_valid && !reset``. From here on an invalid sample is a zero sample, for the
   band's own taps, for the neighbor product of the band below and for capture (DR25).
2. S2 loads the nb_out register, placed at the east pins, and the first own-sample delay,
   both from in_q.
3. S3 loads the nb_in register, placed at the west pins, and the second own-sample delay.

After S3 the own sample x[n] and the neighbor sample y[n] (the band above, same input
cycle) are aligned. y[n] is zero in band 3.

Arithmetic
----------

The band computes the following for every sample n. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity. c[i] is coefficient i of the active set.

::

   sat(v, m)   = min(max(v, -m), m)
   sat16(v)    = min(max(v, -32768), 32767)
   rnd8(v)     = sat((v + 128) >>> 8, 127)
   rprod(a, b) = sat((a * b + 64) >>> 7, 127)

   xb[n] = rnd8(x[n])
   yb[n] = rnd8(y[n])
   B0[n] = rprod(xb[n], xb[n])          square
   B1[n] = rprod(B0[n], xb[n])          cube
   B2[n] = rprod(xb[n], yb[n])          neighbor product

   sum[n]     = sum over t = 0..2, k = 0..TAPS-1 of c[t*TAPS + k] * Bt[n-k]
   replica[n] = corr_enable ? (sum[n] + 32) >>> 6 : 0
   out[n]     = valid[n] ? sat16(x[n] - replica[n]) : 0

Tap k uses the basis values of sample n-k, across cycle boundaries, so tap 1 of lane 0
uses lane 3 of the previous cycle. Samples from before the end of a reset are zero.

The 8-bit roundings saturate because 0x7FFF would otherwise round to -128, and the replica
would take the wrong sign on clipped samples. 0x7FFF gives xb = +127 and 0x8000 gives
-127. The magnitude of sum[n] is at most 3·TAPS·512·127 (390,144 at TAPS = 2, 20 bits), so
only the final subtraction saturates. dout_valid is din_valid delayed by 11 cycles, and
dout is 0 whenever dout_valid is 0. With correction disabled the latency is unchanged.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Stage
     - Unit
     - Register contents
   * - 1
     - input
     - S1 at the west pins, din and din_valid with invalid and reset cycles zeroed
   * - 2
     - input
     - S2, nb_out register at the east pins and first own-sample delay
   * - 3
     - input
     - S3, nb_in register at the west pins and second own-sample delay
   * - 4
     - basis
     - 8-bit rounding of own and neighbor samples
   * - 5
     - basis
     - square and neighbor product
   * - 6
     - basis
     - cube, with square and neighbor product aligned to it
   * - 7
     - kernel
     - products, first stage, which reads the active set
   * - 8
     - kernel
     - sum over taps
   * - 9
     - kernel
     - sum over terms, rounding, scaling and corr_enable
   * - 10
     - output
     - subtraction
   * - 11
     - output
     - saturation, dout and dout_valid

A sample on din at clk_s edge k is on dout right after edge k+10, and the receiver samples
it at edge k+11. The latency is 11 cycles against the limit of 12. The top adds no register
to a band path, so the latency is the same in all four bands by construction. The logic of
stages 4 to 11 can be moved between stages for timing, but the active set must stay at
stage 7 because the swap rule below counts from it.

Registering din at the west pins and loading nb_out a cycle later keeps the inputs of
bands 1 and 0, which cross the hub, from also crossing the partition in the same cycle
(DR23).

Neighbor hop
------------

Each hop runs in one clk_s cycle from the nb_out register of band k+1 to the nb_in register
of band k. The hop from band 2 to band 1 turns the notch corner. Its budget is given in
Budgets (Neighbor hop budget).


Kernel sets and the swap
========================

A kernel set is 3·TAPS coefficients of 10 bits. Coefficient i = t·TAPS + k, where t is the
term (0 square, 1 cube, 2 neighbor product) and k the tap, occupies bits ``[10i+9:10i]`` of
the kernel word, of kern_data and of the shadow and active sets. The loader uses bits
``[KSET_W-1:0]`` of the 64-bit kernel word and the trainer writes the bits above them as
zero. The coefficient table for TAPS = 2 is in Ironstone-NDC interface (Kernel words).

Kernel SRAM b holds bands 2b and 2b+1, so a swap reads each kernel SRAM twice.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Band
     - Kernel SRAM
     - Word address
   * - 0
     - 0
     - {set[6:0], 0}
   * - 1
     - 0
     - {set[6:0], 1}
   * - 2
     - 1
     - {set[6:0], 0}
   * - 3
     - 1
     - {set[6:0], 1}

This gives 128 sets per band at TAPS = 1 or 2. At TAPS = 3 a set needs 90 bits and two
words, only 64 sets fit, and the README must say so if that value is chosen.

Swap sequence
-------------

A swap starts in the clk_q domain, from a CMD swap start (set from SWAP_SET) or at the end
of a fit when CTRL.auto_swap is set (the fit's own set from FIT_CFG). The loader reads the
four words on clk_h and loads each band's shadow set through its own kern_data bus and
kern_load. When the four shadows hold the new set, it sends one kern_apply pulse on clk_s
through register chains of equal depth to the four bands. STATUS.active set and swap busy
change when the pulse is sent. A shadow load alone never changes the outputs.

Note that a swap loads the same set number in all four bands. Before an auto swap, the set
must already hold the kernels you want for the three bands that the fit did not write.

When a new set takes effect
---------------------------

Let e be the clk_s edge on which a band's pin register takes kern_apply high. The band's
active set copies the shadow on edge e+1, and stage 7 registers loaded on edge e+2 or later
use the new set. The last output sample formed with the old set is on dout after edge
e+5, and the first formed with the new set is on dout after edge e+6 (its input was on din
at edge e-4). All products of one output sample are formed in the same stage, so no sample
mixes two sets.

kern_apply reaches the four bands on the same edge and the latency is the same in every
band. Seen at the ports, there is one clk_s edge at which all four bands switch. Every dout
sample before it matches the old set and every sample from it on matches the new one.


Capture and trainer
===================

A capture start goes from the register file into the clk_s family and reaches the four
capture writers on the same clk_h edge through equal-depth registers. Each writer then
stores 512 consecutive clk_s cycles (2,048 samples) of its band in the 256 words of its
capture SRAM, one word per clk_h cycle. The source, chosen by CTRL.cap_source at the
start, is the S1 value (raw, for training) or the dout value (corrected, for checking a
kernel). Every cycle is stored, invalid ones as zeros, so the four captures stay aligned.
Word packing and start alignment are given in Ironstone-NDC interface (Capture).

The trainer fits the kernel of one band (FIT_CFG.band) to the first FIT_LEN samples of the
last capture. FIT_LEN runs from 16 to 2,048, so a short fit can run in simulation. Each
sample gives one row of 9 + 3·TAPS columns:

- up to eight tone regressors, the cosine and sine of each tone m enabled in FIT_CFG at
  phase TONEm·n, taken from a quarter-wave table, which absorb the multitone stimulus,
- the 3·TAPS basis regressors, computed from the captured samples of the band and of the
  band above exactly as the band computes them (zero neighbor for band 3),
- the captured sample of the band as the target.

Rows are rotated into an upper triangular factor by square-root-free Givens rotations in a
linear systolic array of one boundary cell and two internal cells, after the array of An
Embedded Hardware Architecture for GPC-on-Chip Applied to Automotive Active Suspension
Systems (Section IV). Unlike the cell equations there, every stored row is kept at a unit
diagonal. The boundary cell then divides once per row, and back-substitution needs no
division (DR8). The arithmetic is block floating point with 16-bit mantissas at every
multiplier. Stored factor and target elements keep at least 12 extra fraction bits, so a
2,048-sample fit keeps learning (DR21). The regularization weight (FIT_LAMBDA) enters as
the initial diagonal weight and has a nonzero floor, because band 3's neighbor columns and
the columns of disabled tones are all zero (DR16). The 3·TAPS basis coefficients are
quantized to 10 bits with saturation and written as one kernel word at FIT_CFG.set for the
band. The formats, the floor and the error condition are given in Trainer arithmetic.


Clocks, resets and test
=======================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 26 16 14 32

   * - Clock
     - Source
     - Period
     - Setup uncertainty
     - Domain
   * - clk_s
     - port, west edge, through the root mux
     - 888.888 ps
     - 26.667 ps
     - band datapaths, partition pin registers, core registers, kern_apply, reset sequencer
   * - clk_h
     - clk_s divided by 2, at the top and in each partition
     - 1,777.776 ps
     - 53.334 ps
     - capture writers, shadow sets, the six SRAMs, capture control, loader SRAM side
   * - clk_q
     - clk_s divided by 4, at the top
     - 3,555.552 ps
     - 106.667 ps
     - trainer, swap control
   * - pclk
     - port, south edge, asynchronous
     - 10 ns
     - 300 ps
     - APB side of the register file
   * - scan_clk
     - port, south edge
     - 10 ns
     - 300 ps
     - every register in shift mode

Hold uncertainty is 8 ps for every clock. The root mux gives ``clk_s_int = test_mode ?
scan_clk : clk_s``. The top's dividers are the registers h (by 2) and q (by 4) on
clk_s_int. q toggles on the edges where h was 0, so clk_q rises together with clk_h. Each
band divides its own clk_h from its clk_s pin in the same way. After div_rst falls, every
divider rises on the first clk_s edge, so the five copies of clk_h (the top's and the four
bands') and clk_q are in phase. The
bypass muxes give ``clk_h = test_mode ? clk_s_int : h`` and ``clk_q = test_mode ? clk_s_int :
q``, and the generated clocks are defined at the mux outputs, not at the divider
registers. ``pclk_int = test_mode ? scan_clk : pclk``.

clk_s, clk_h and clk_q are timed together at their real edge relation, with no clock group
and no false path among them. pclk crosses to the core only through the request and
acknowledge handshake, the core-reset flag and irq, each through ``ndc_sync``.

Every partition pin is timed on clk_s (DR9). The capture writer and the shadow set run on
the band's clk_h and meet the pins through clk_s registers that load on the clk_h phase,
which the band's divider gives. A timing model has arcs only for clocks that enter at its
pins, so this keeps cap_* and kern_* timed at the top.

Reset sequence
--------------

rst_n is synchronized into clk_s by two flops and drives the reset sequencer. Its two
outputs are rst_s, the synchronous logic reset (active high), and div_rst, which holds the
top's dividers and the four band dividers. A register on a stopped clock cannot take a
synchronous reset, so the order below is required (DR1). Cycle counts are clk_s cycles as
seen at the receiving registers.

1. rst_s asserts first, while the dividers still run.
2. div_rst asserts at least 8 cycles after rst_s, so clk_h and clk_q registers see at least
   two clk_q edges with rst_s high.
3. On release, div_rst falls first and all dividers leave reset on the same edge.
4. rst_s falls at least 8 cycles after div_rst, on a clk_q edge.
5. rst_s is high for at least 16 cycles in total.
6. The sequence completes however short the rst_n pulse is, and a new rst_n low restarts
   it.

Both outputs reach the top's dividers and logic and the div_rst and rst_s pins of each
partition through register chains of equal depth. The partitions register both pins once,
so their chains are one stage shorter. Data pipeline registers have no reset. They flush
with zeros, because S1 forces zeros while rst_s is high and rst_s lasts longer than the
pipeline. Control registers (valids, writer state, coefficient sets, divider phase) are
reset. Every register uses a synchronous reset, because the library's scan flops have no
asynchronous one.

Reset of one domain
-------------------

A core reset (rst_n) returns every clk_s, clk_h and clk_q register to its reset value. It
clears the core registers, ends any capture, swap or fit, zeroes both coefficient sets in
every band and drops din until rst_s falls. The SRAMs keep their contents. The APB side
stays live, answers ID and ends every core access with pslverr until the core is back.

An APB reset (presetn) resets only the pclk side of the register file. The core, the bands,
the SRAMs and any capture, swap or fit carry on. Access outcomes during and after each
reset are given in Ironstone-NDC interface (Resets).

Scan
----

The modes are func and shift. In shift mode test_mode selects scan_clk at the clk_s root
mux, at the bypass mux of every divider and at the pclk mux, so every register
shifts on scan_clk. Inside a partition the clk_s pin then carries scan_clk, and the
partition's shift constraints name that clock scan_clk. There are ten chains, two in each
partition and two at the top. The RTL declares the scan ports and ties the outputs low
until the chains are stitched. One partition timing model per corner serves both top
modes, so it is written with test_mode and scan_en left free (DR18).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 8 50

   * - Macro
     - Size
     - Count
     - Clock
     - Use
   * - fakeram_256x128
     - 16.72 x 84 um
     - 4
     - clk_h
     - capture, one per band, written by that band's writer, read by the trainer and the
       host
   * - fakeram_256x64
     - 16.72 x 42 um
     - 2
     - clk_h
     - kernel sets, written by the trainer and the host, read by the loader and the host

The kit ships only a typical view of these macros, so figures that rest on them are
estimates, and sign-off derates them by 10%. Their pins are on the west edge on M4 (east
when mirrored), and their inputs need 50 ps of hold at every corner. rd_out is valid only
in the cycle after a read, and the kit's model drives X otherwise, so every reader
registers it in that cycle. A write replaces the word, and rd_out then shows the old word.
Each SRAM port has one owner at a time, which the busy rules in Ironstone-NDC interface
(Conflicts) guarantee.


Floorplan
=========

The die is an L, notched at the northeast corner for the recombination filter, which takes
the corrected streams on the notch's two inner edges. The hub is the southwest rectangle
and holds the six SRAMs and the top's logic. The west arm above it holds u_band3 (north)
over u_band2, and the south arm east of it holds u_band1 (north) over u_band0. Each pair
has a 10 um plain channel. All partitions are placed R0, so data flows west to east
through each. The figures below are core coordinates from the estimates.

::

     y=224 +-----------------+
           | u_band3         |    notch: recombination filter
           |  channel        |    (bands 3 and 2 out on the vertical edge)
           | u_band2         |
     y=124 +-----------------+------------------------+
           |                 | u_band1                |  (bands 1 and 0 out on
           | hub: SRAM row,  |  channel               |   the horizontal edge)
           | trainer, APB,   | u_band0                |
           | reset, clocks   | top strip              |
       y=0 +-----------------+------------------------+
          x=0              x=132                    x=258
     west: clk_s, rst_n, band inputs         south: APB, test

Sizes
-----

The main sizes follow from the cell estimates, the SRAM row and the margins. A mean cell
area of a = 0.13 um² is assumed until synthesis gives the real one.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Symbol
     - Meaning
     - Estimate
   * - N_p
     - cells per partition
     - 24,000
   * - N_t
     - top cells
     - 17,000
   * - A_sram
     - 4 x 16.72 x 84 + 2 x 16.72 x 42
     - 7,022 um²
   * - m
     - port margin
     - 6 um
   * - c
     - plain channel between partitions
     - 10 um
   * - g
     - SRAM pin channel
     - 14 um or more

The hub holds the SRAMs in one row of five columns along its north edge, the two kernel
SRAMs stacked in the middle one. Neighboring columns are mirrored (N and FN) so that two
pin edges face one channel. The capture pairs of bands 3 and 2 (west end, under band 2)
and of bands 1 and 0 (east end, beside band 1) each share one channel, and the kernel
column beside the trainer has its own. Each channel is at least 14 um wide so that its
rows get tap cells (DR5). With the west port margin this gives

    W_hub = 5 x 16.72 + 3 x g + m = 83.6 + 42 + 6 = 131.6, rounded to 132 um.

The west arm is as wide as the hub and holds a partition between the west margin and the
notch margin, which sets the partition's width. Its height follows from the cell area at
58% utilization.

    W_p = W_hub - 2m = 120 um

    H_p = N_p x a / (0.58 x W_p) = 3,120 / 69.6 = 44.8, rounded to 45 um.

The partition is rounded to whole rows and sites. At 120 x 45 um it starts at 58%. Its
west edge carries 129 pins and its southwest group 208 (Ironstone-NDC interface, Partition
pins). At a 0.192 um pitch (every fourth M4 or M5 track) they take about 25 um of the west
edge and 40 um of the south edge.

The top's placeable area must hold the SRAMs and the top cells at 52%.

    A_top = (A_sram + N_t x a) / 0.52 = (7,022 + 2,210) / 0.52 = 17,755 um²

The plain channels and the port margins are added to that area, because they hold no cells
apart from port buffers. A hub as tall as the two stacked partitions, their channel and the
notch margin (2 x 45 + 10 + 6 = 106 um) places only (132 - 6) x 106 = 13,356 um². The south
arm, and with it the hub, is therefore made taller by a strip s along its south edge under
band 0. The strip adds 126·s um² to the hub and 120·s um² under band 0 (the east margin
excluded).

    s = (17,755 - 13,356) / (126 + 120) = 17.9, rounded to 18 um.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Size
     - Origin (x, y)
   * - hub
     - 132 x 124 um
     - (0, 0)
   * - west arm
     - 132 x 100 um
     - (0, 124)
   * - south arm
     - 126 x 124 um
     - (132, 0)
   * - notch
     - 126 x 100 um
     - (132, 124)
   * - u_band3
     - 120 x 45 um
     - (6, 179)
   * - u_band2
     - 120 x 45 um
     - (6, 124)
   * - u_band1
     - 120 x 45 um
     - (132, 73)
   * - u_band0
     - 120 x 45 um
     - (132, 18)

The core outline is 258 x 224 um less the notch, 45,192 um². The placeable top area is
17,784 um², so the top starts at 51.9%. Utilization is the project's own measure. For a
partition it is cell area over its core. For the top it is top cell area plus SRAM area
over the placeable area, which is the core less the partition footprints, the plain
channels and the port margins. Over the whole core less the partitions (23,592 um²) the
same cells give 39%.

These figures rest on the estimates. They are derived again with the same formulas from
the first synthesis's cell counts and mean cell areas, and the run records in runs/ give
those counts and the outline that follows from them.

Placement and routing
---------------------

Band 3 and band 2 take their inputs straight from the west-edge ports. The inputs of bands
1 and 0 enter the hub's west edge at the heights of their partitions and cross the hub. The
hop from band 2 to band 1 passes the notch corner through about 16 um of top area, where
hold buffers can go. The other two hops run through their plain channels, which hold no
cells. Band 0's outputs rise past band 1 to the notch edge inside the east margin. The
6 um margins along the west edge, the two notch edges and the south arm's east edge hold
the port buffers (DR17). The trainer, register file, reset sequencer, clock root and
dividers sit in the hub's south part and the strip, near the APB and test ports.

No clock root point is equally far from the four partitions' clock pins, so the top's tree
balances them with delay (DR19). Partitions route on M1 to M5 and have their power pins
for the top on M5. The top routes signals on M1 to M7, over the partitions on M6 and M7,
and puts power on M8 and M9.


Budgets
=======

IR drop
-------

The static drops of the two levels add, so the limit of 3% per rail is split between them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share
     - At 0.63 V
   * - top
     - 2.0%
     - 12.6 mV
   * - partition
     - 1.0%
     - 6.3 mV
   * - total, limit
     - 3.0%
     - 18.9 mV

The top's analysis takes its supply at the bump positions on M9. It is loaded with its own
cells, the SRAMs (3 mW per capture SRAM, 1.5 mW per kernel SRAM) and each partition's
workload power, placed at the partition's strap connections (DR22). The partition's own
analysis is fed only at those connections. Power figures come from the activity of the
workload run.

Clock insertion and skew
------------------------

Every sink of clk_s, clk_h and clk_q, at the top and in the partitions, aims at one
arrival of about 530 ps before derate (DR4). Each divider, the top's two and each
partition's, is tapped from the clk_s tree early enough that its own tree ends at that
arrival, and the top's tree builder is given the partition views' insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 28 16 14 24 18

   * - Item
     - Top
     - Partition
     - Derated
     - Limit
   * - clk_s insertion
     - 320 ps to the pins, 530 ps to top sinks
     - 210 ps
     - 530 x 1.05 + 25 = 582 ps
     - 595 ps
   * - clk_h, clk_q insertion
     - 530 ps
     - 530 ps (clk_h)
     - 582 ps
     - 714 ps
   * - skew within a clock and at crossing flops
     - 30 ps
     - 20 ps
     - 50 ps plus 50 ps OCV
     - 100 ps

The derated figure applies the 5% late derate and adds 25 ps for the clock port's driver.
The 50 ps kept for OCV covers the 5% early and late derates on the non-common part of the
trees. An earlier split of 350 and 220 ps came to 598.5 ps before the driver (DR3).

Neighbor hop budget
-------------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item (888.888 ps)
     - Budget
   * - nb_out register to pin, band k+1
     - 150 ps
   * - top wire
     - 250 ps
   * - pin to nb_in register with setup, band k
     - 150 ps
   * - setup uncertainty
     - 26.7 ps
   * - skew between the two partitions
     - 100 ps
   * - OCV on the non-common clock paths
     - 50 ps
   * - spare
     - 162 ps

Hold at FF on the short corner hop is met with delay cells in the top area at the notch
corner (DR2).

Ports
-----

Port delays count from the mean clock arrival at the port registers. Every clk_s data pin
of a partition is registered at the pin and gets 150 ps inside the partition, so the
partition's constraints put 712 ps (888.888 - 26.667 - 150) of input or output delay on
each. The top keeps the rest of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 16 16

   * - Path
     - Outside the block
     - Top
     - Partition
     - Spare
   * - bandN_din to S1
     - 400 ps input delay
     - 300 ps
     - 150 ps
     - 12 ps
   * - output register to bandN_dout
     - 310 ps output delay
     - 350 ps
     - 150 ps
     - 52 ps
   * - cap_*, kern_*, control pins
     -
     - rest of the cycle
     - 150 ps
     -
   * - APB inputs to registers
     - 5 ns input delay
     - 4.7 ns
     -
     -
   * - registers to APB outputs and irq
     - 5 ns output delay
     - 4.7 ns
     -
     -
   * - scan_in, scan_en, scan_out (shift)
     - 5 ns input or output delay
     - 4.7 ns
     -
     -

Every APB output comes from a register, because with 5 ns on each side of a 10 ns period a
path from an APB input to an APB output cannot close (DR14).

Cells and threshold voltages
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - Limit
   * - partition cells
     - 24,000
     - 48,000
   * - top cells
     - 17,000
     - 34,000
   * - SLVT share of cells, per level and overall
     -
     - 28%

The cell limits are ceilings at twice each estimate, because synthesis settings alone move
the count by about half (DR10). The estimate is held by the TAPS sizing rule and by the
first synthesis's counts. LVT cells are unrestricted.


Verification
============

The reference model in model/ is written in Python from this specification. It computes
the band outputs, the capture words and the trainer's kernel words bit for bit, and a
double-precision least-squares fit of the same rows. Its precision check fits 2,048
samples and must agree with the double-precision coefficients within one step of the
10-bit coefficient (DR21).

The testbench in tb/ is self-checking and is written from this specification by an
engineer other than the RTL's author. It drives the top, checks every dout sample, capture
word and kernel word against the model and also checks each partition where it stands. A
run is selected with ``+test=NAME``. Each run reports its progress, has a watchdog, and
prints ``BENCH PASS`` as its last line. There are at most 12 runs, together under 40 s in
Verilator.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks
   * - workload
     - sustained multitone traffic on all four bands with correction on and a kernel swap
     - every output, the swap edge in all four bands, the figures below, activity for power
   * - saturation
     - full-scale and saturating samples (0x7FFF, 0x8000) and cycles with din_valid low
     - outputs against the model, invalid samples acting as zero in the band and the band
       below
   * - capture
     - raw and corrected captures read back through CAP_DATA
     - word packing, alignment of the four bands, every cycle stored
   * - train_band3
     - a short fit of band 3 with fewer than four tones
     - the kernel word against the model, no error from the zero columns
   * - train_known
     - a fit on a capture with known distortion coefficients at the chosen TAPS
     - the kernel word against the model and against the floating-point solution within
       one coefficient step
   * - reset_core
     - rst_n in mid-traffic, mid-capture, mid-swap and mid-fit, an access in the first
       cycle after it ends
     - divider phase, pslverr rules, no kern_apply from a broken swap, din dropped in reset
   * - reset_apb
     - presetn in mid-access and mid-traffic, an access in the first cycle after it ends
     - traffic and core state unaffected, the access outcomes
   * - errors
     - every refused and erroneous request of the register map
     - pslverr and no effect
   * - shift
     - test_mode and scan_en high, a pattern shifted through every chain
     - clock bypass, and the chains once they are stitched

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Meaning
     - Target
   * - samples_per_cycle
     - corrected samples per clk_s cycle, least of the four bands, workload run
     - 4
   * - latency_cycles
     - port to port, largest band
     - 12 or less (design 11)
   * - latency_spread_cycles
     - largest minus smallest band latency
     - 0

Each figure is printed as ``FIGURE name value``. Sign-off reads samples_per_cycle from the
workload run and the largest latency_cycles and latency_spread_cycles over all runs that
print them.

The project's own scripts cover the rest. A short four-state simulation checks that no
control output is unknown after reset. The flat timing run times the design across the
hierarchy, including the three neighbor hops, the div_rst and rst_s chains and the
kern_apply chains, so that the dividers leave reset in phase and the swap reaches the
four bands on one edge. The scan shift simulation runs through every chain on the
stitched netlist. The floorplan check holds the placed design to the utilization,
keep-outs, pin sides, macro orientation, chains and routing layers given here.
