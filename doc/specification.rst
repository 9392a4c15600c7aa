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
``ndc_ram_kernel``, ``ndc_clock_mux``, ``ndc_sync``), and clock gates behind ``ndc_clock_gate``
(Clock gating). The
parameters are held in package ``ndc_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Parameter
     - Value
     - Meaning
   * - TAPS
     - 3
     - kernel taps per term. The partition synthesized to 8,172, 11,258 and 14,251 cells at
       TAPS = 1, 2 and 3, and 3 comes nearest the estimate of 24,000 (Band first synthesis
       and the choice of TAPS, run R1)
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
     - kernel set width, 90 bits, also the width of kern_data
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
-127. The magnitude of sum[n] is at most 3·TAPS·512·127 (585,216 at TAPS = 3, 21 bits with
the sign), so only the final subtraction saturates. dout_valid is din_valid delayed by 11 cycles, and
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

A kernel set is 3·TAPS coefficients of 10 bits, 90 bits at TAPS = 3. Coefficient
i = t·TAPS + k, where t is the term (0 square, 1 cube, 2 neighbor product) and k the tap,
occupies bits ``[10i+9:10i]`` of the set, of kern_data and of the shadow and active sets.

Kernel SRAM b holds bands 2b and 2b+1 in 64-bit words at address {w[6:0], band[0]}. A set
of 90 bits takes two words. Bits [63:0] of set s are stored in word w = s, and bits [89:64]
in bits [25:0] of word w = s + 64. The loader ignores bits [63:26] of the upper word, and
the trainer writes them as zero. Only 64 sets (0 to 63) exist at TAPS = 3, so SWAP_SET and
the set field of FIT_CFG hold 6 bits, while KERN_ADDR addresses the raw words. The word
layout is given in Ironstone-NDC interface (Kernel words). At TAPS = 1 or 2 a set fits one
word and 128 sets exist.

.. list-table::
   :header-rows: 1
   :widths: 16 20 32 32

   * - Band
     - Kernel SRAM
     - Address of bits [63:0]
     - Address of bits [89:64]
   * - 0
     - 0
     - {s, 0}
     - {s + 64, 0}
   * - 1
     - 0
     - {s, 1}
     - {s + 64, 1}
   * - 2
     - 1
     - {s, 0}
     - {s + 64, 0}
   * - 3
     - 1
     - {s, 1}
     - {s + 64, 1}

Swap sequence
-------------

A swap starts in the clk_q domain, from a CMD swap start (set SWAP_SET) or at the end of a
fit when CTRL.auto_swap is set (the fit's own set from FIT_CFG). The loader then reads both
kernel SRAMs in parallel on four consecutive clk_h cycles, four words from each: word s of
band bit 0 and of band bit 1, then word s + 64 of both. Each band's shadow set is loaded
through its own kern_data bus, and kern_load rises for all four bands on the same clk_h edge
once the last word is in. One clk_h cycle later the loader requests the apply, which
becomes one kern_apply pulse on clk_s. kern_apply leaves the top from one register per
band, all loaded on the same clk_s edge and wired straight to the band pins, so the pulse
reaches the pin registers of all four bands on one clk_s edge. A shadow load alone never
changes the outputs.

Note that a swap loads the same set number in all four bands. Before an auto swap, the set
must already hold the kernels you want for the three bands that the fit did not write.

When a new set takes effect
---------------------------

Let e be the clk_s edge on which the bands' pin registers take kern_apply high. STATUS
shows swap busy clear and the new active set from the same edge. The band's active set
copies the shadow on edge e+1, and stage 7 registers loaded on edge e+2 or later use the
new set. The last output sample formed with the old set is on dout after edge e+5, and the
first formed with the new set is on dout after edge e+6 (its input was on din at edge
e-4). All products of one output sample are formed in the same stage, so no sample mixes
two sets.

Because kern_apply reaches the four bands on edge e and the latency is the same in every
band, all four bands switch on the same output cycle. This is the rule the testbench
checks. In each band every dout sample up to one output cycle matches the old set and
every later sample matches the new one, and that cycle is the same in all four bands.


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
sample gives one row of 9 + 3·TAPS columns, 18 at TAPS = 3:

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
division (DR8).

Stored factor and target elements are 32-bit fixed point with 28 fraction bits. Each
multiplier operand is normalized on its own to a 16-bit mantissa with its own exponent, so
a floating-point block is a single element, and the diagonal weights are 28-bit mantissas
with exponents. A full-scale element keeps 12 fraction bits below its mantissa, and a small
one more, so a 2,048-sample fit keeps learning (DR21). The regularization weight
(FIT_LAMBDA) enters as the initial diagonal weight and has a nonzero floor, because band
3's neighbor columns and the columns of disabled tones are all zero (DR16). After the last
sample, eight release rows of negative weight take the tone columns back to the floor, so λ
penalizes the basis weights alone and cannot shift the tones into the cube terms. The 3·TAPS
basis coefficients are quantized to 10 bits with saturation and written as set FIT_CFG.set
of the band, in its two kernel words. The formats, the floor and the error condition are
given in Trainer arithmetic.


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

clk_s, clk_h and clk_q are timed together at their real edge relation, with no clock group,
false path or multicycle path among them. pclk crosses to the core only through the request
and acknowledge handshake, the core-reset flag and irq, each through ``ndc_sync``.

Every partition pin is timed on clk_s (DR9). The capture writer and the shadow set run on
the band's clk_h and meet the pins through clk_s registers that load on the clk_h phase,
which the band's divider gives. A timing model has arcs only for clocks that enter at its
pins, so this keeps cap_* and kern_* timed at the top.

Clock trees
-----------

Each level builds its trees in the tree stage, balances them there and leaves them alone
afterwards. The tree stage fixes every cell of the clock network in place. The scan stage
adds the lockup latches as sinks on leaf nets, and no later stage adds, removes, resizes or
moves a buffer, inverter, gate, mux or divider on a clock net (DR49). The final report at SS
compares the cells on the clock network of each mode with the tree stage's list by instance,
master and place (1 um), and every difference counts against a limit of zero.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Item
     - Partition
     - Top
   * - Trees
     - one tree for clk_s from its pin, one for clk_h from the bypass mux's output, the four
       clock gates at the roots of their subtrees
     - a short tree from the clk_s port to the root mux, then one tree for each of clk_s,
       clk_h, clk_q (each from its mux's output) and pclk (from the pclk mux), the four
       partition pins on the clk_s tree and the six SRAMs on the clk_h tree
   * - Cells
     - LVT buffers BUFx4, BUFx6f, BUFx8 and BUFx12f, BUFx12f at the root, at most 15 ps of
       skew a tree on the estimate
     - the same
   * - Trunk nets, which reach no clock pin
     - M4 and M5, default width, twice the default spacing, no shield
     - M4 to M7, over the partitions M6 and M7, default width, twice the default spacing,
       no shield
   * - Leaf nets, which reach register, SRAM or partition clock pins
     - the signal layers M2 to M5 at the default rule
     - the signal layers M2 to M7 at the default rule
   * - Balance target before derate
     - 210 ps, raised to the latest clock's own arrival (clk_h, through its divider)
     - the latest clock's own arrival

The router keeps a net on the clock layers only while it reaches no clock pin, so about three
quarters of the leaf wire lies on M2 and M3 (run R36). Leaf nets are short, and on those
layers they carry about the capacitance that the clock layers would, so they are left there.
A trunk that congestion pushes below the clock layers runs slower than the estimate, so the
target check measures the trunk wire below M4 on the final layout of each level and mode,
against a limit of 5% of all trunk wire (DR46).

The tree stage balances on a placement estimate that forecasts the extraction from the
extraction rules, as the later repair passes do. It prices every net on the layers and
spacing that the router will give it: the trunks with their double spacing on the clock
layers and the leaf nets on the signal layers. On release 1.2's routed trees this estimate
came within 3.7 ps of the extracted mean of every partition group and within 8.5 ps at the
top, where the estimate at the clock layers' normal values was 7 to 31 ps late (R36). The
tree stage writes each clock's insertion by group at SS and at FF in both modes: every
register of a clock, the registers behind each clock gate, each gate's own clock pin, each
divider register, each partition pin and each SRAM pin. The final report sets the routed,
extracted figures beside them. The mean, the earliest and the latest arrival of every group
must lie within 10 ps of the tree stage's at both corners (DR45). A miss means that the
estimate no longer matches the router, and it is mended in the tree stage's estimate and the
trees built again, never by a cell on a clock net after routing. The lockup latches join the
clock nets only in the scan stage and are in no group. Sign-off's hold at FF in shift mode
times them.

Each clock is balanced by delay ahead of its own tree. After the trees are built, the tree
stage measures every clock's mean arrival, raises the target to the latest of them, and puts
BUFx4 cells ahead of each tree root until the clock lies within half a buffer's delay
(about 10 ps) of the target. The delay goes between the root net and the tree's first
buffer alone. The divider registers hang on the root net ahead of it, so delay for clk_s
does not delay the divided clocks (DR51), and the bypass taps are chosen once every delay is
in place. The port clocks get their delay
ahead of their register tree, the divided clocks ahead of the tree behind their bypass mux.
At the top the target is the latest clock's own arrival, with no fixed figure above it,
because the clk_s insertion limit binds at the partitions' registers (DR42).

The divided clocks start at the dividers. Each divider register is clocked from the root of
the clk_s tree, and its output, inverter and bypass mux form the root of the divided tree.
These cells are SLVT, because every other clock is delayed up to the divided clocks' own
arrival and the partition's port budgets lose a tenth of every ps of insertion (run R37).
At the top these cells are placed beside the root mux. At both levels the divider outputs'
data loads go behind a buffer beside the divider, and the divider cells, that buffer and the
nets between them are held from the tree stage on, so that no later repair can lengthen the
divided clock's root. Run R36 found the top's clk_h 38 ps later after the scan stage's repair
had removed that buffer. The bypass input of each mux joins the clk_s tree at the latest net
that does not pass the divided input's arrival, and BUFx2 cells beside the mux delay it up to
that arrival, so in shift mode, where scan_clk reaches every register through the bypass
muxes, the divided trees see the arrival of the clk_s registers. Joined at the nearest tree
net alone, the top's bypass lay 13.6 ps from its divided input, its clk_h registers came over
20 ps late in shift mode, and sign-off missed shift hold by 1.0 ps (run R38). Only a net
whose pins, the bypass pin counted, lie within 20 um of half-perimeter may be joined, and the
last BUFx2 takes the size and threshold voltage that bring the bypass input nearest the
divided one. The top's bypass inputs had joined a trunk net 84 um from the muxes, and the
tree stage's estimate put that detour 2.4 ps under the routed wire, so in shift mode scan_clk
reached the trainer's gated registers 10.4 ps after the estimate (run R48). They now join the
divider registers' own clock net beside the muxes (run R49).

Gated subtrees are balanced by the tree builder, which builds each gate's subtree and
balances it through the gate on the same estimate. The gate's delay is taken from the subtree
below it. No stage adds delay ahead of a gate.

A partition's registers sit behind its clock pin by the partition's own insertion. The top's
tree stage reads the mean clk_s insertion of the routed partition from the partition's final
report at SS, and aims each partition pin at the target less that insertion. The tree builder
balances the pin by the partition view's insertion, and delay buffers beside the pin's driver
make up what is left, each stopping once half a buffer's delay remains. A new partition build
changes that report, and the top is built again from its tree stage. The insertion that chip
integration balances against is given in Ironstone-NDC integration, Clocks.

Clock crossings
---------------

The clk_s edges are numbered from edge 0, the first edge after div_rst falls, on which every
divider rises. clk_h then rises on the even edges and clk_q on the edges with n mod 4 = 0,
and the phase of edge n is n mod 4. h_phase, q_phase and the band's phase register follow
the dividers, so a register enabled by h_phase (or by the band's phase) loads on the odd
edges, in the middle of a clk_h period.

A clk_s register that clk_h or clk_q logic reads must change only on odd edges, or be held
by a qualifier on every edge on which its destination takes it. The divided clocks come
from clk_s registers, so a zero-delay simulation raises them after the clk_s registers of
the same edge have updated. A destination then takes the new value in simulation and the
old one in the hardware. No rule is needed in the other directions. A clk_h or clk_q
register that clk_s logic reads gives its old value in both, and clk_h and clk_q rise in the
same simulation step, so the crossings between them behave as in the hardware.

The timer checks setup from the latest launching edge before the capturing edge and hold
on the shared edge, so every hold requirement is 0. The setup uncertainty is that of the
capturing clock. The band clk_h clocks exist in the flat design, and each is in phase with
the top's clk_h.

.. list-table:: Edge relations
   :header-rows: 1
   :widths: 16 16 22 22 12 12

   * - From
     - To
     - Launch edge
     - Capture edge
     - Setup (ps)
     - Hold (ps)
   * - clk_s
     - clk_h, band clk_h
     - clk_s at 888.888 ps
     - clk_h at 1,777.776 ps
     - 888.888
     - 0
   * - clk_h, band clk_h
     - clk_s
     - clk_h at 0
     - clk_s at 888.888 ps
     - 888.888
     - 0
   * - clk_s
     - clk_q
     - clk_s at 2,666.664 ps
     - clk_q at 3,555.552 ps
     - 888.888
     - 0
   * - clk_q
     - clk_s
     - clk_q at 0
     - clk_s at 888.888 ps
     - 888.888
     - 0
   * - clk_h
     - clk_q
     - clk_h at 1,777.776 ps
     - clk_q at 3,555.552 ps
     - 1,777.776
     - 0
   * - clk_q
     - clk_h
     - clk_q at 0
     - clk_h at 1,777.776 ps
     - 1,777.776
     - 0

No path runs between the top's clk_h or clk_q and a band clk_h, or between two band clk_h
clocks, because every band pin is registered on clk_s.

The table below lists every crossing. Names inside a band are those of ``ndc_band``, and
``u_bandN/`` marks them in the top. The phase is that of the edge on which the source
changes. A source marked "any" is held by its qualifier instead. The scan chains pass from
one clock to another only through a lockup latch (Scan). The scan input behind a latch is
timed from the latch's opening edge, the launching clock's falling edge, so it has half a
clk_s period or more of hold relation, apart from the hop into a chain's clk_s tail, whose
latch opens on a clk_s rising edge. The scan inputs carry no data in the functional mode,
so they are not listed.

.. list-table:: Crossings among clk_s, clk_h and clk_q
   :header-rows: 1
   :widths: 9 10 22 22 21 8 8

   * - Level
     - From, to
     - Source
     - Destination
     - Qualifier
     - Phase
     - Setup, hold (ps)
   * - band
     - clk_s, clk_h
     - u_divider.rst_h
     - u_capture.armed, busy, source, count, u_coef.shadow
     - synchronous reset
     - 1, 3
     - 888.888, 0
   * - band
     - clk_s, clk_h
     - u_capture.start_q, source_q
     - u_capture.armed, source
     - writer idle, start_q for source_q
     - 1, 3
     - 888.888, 0
   * - band
     - clk_s, clk_h
     - u_coef.load_q, data_q
     - u_coef.shadow
     - load_q for data_q
     - 1, 3
     - 888.888, 0
   * - band
     - clk_h, clk_s
     - u_capture.source
     - u_capture.first_half (even edges), cap_wdata (odd edges)
     - phase
     - 0, 2
     - 888.888, 0
   * - band
     - clk_h, clk_s
     - u_capture.busy, count
     - u_capture.cap_we, cap_ce, cap_addr
     - none, every edge
     - 0, 2
     - 888.888, 0
   * - band
     - clk_h, clk_s
     - u_coef.shadow
     - u_coef.coef
     - apply_q
     - 0, 2
     - 888.888, 0
   * - boundary
     - clk_s, clk_h
     - u_bandN/u_capture.cap_wdata
     - u_ram_captureN wd_in
     - cap_ce and cap_we
     - 1, 3
     - 888.888, 0
   * - boundary
     - clk_s, clk_h
     - u_bandN/u_capture.cap_addr
     - u_ram_captureN addr_in, through the capture control's port mux
     - cap_ce
     - 1, 3
     - 888.888, 0
   * - boundary
     - clk_s, clk_h
     - u_bandN/u_capture.cap_we, cap_ce
     - u_ram_captureN ce_in, we_in and the port mux select
     - none
     - 1, 3, and any on a core reset (open, below)
     - 888.888, 0
   * - boundary
     - clk_h, clk_s
     - u_kernel.kern_data, kern_load
     - u_bandN/u_coef.data_q, load_q
     - phase
     - 0, 2
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_clock_reset.rst_capture_h, rst_kernel_h
     - clk_h registers of u_capture and u_kernel
     - synchronous reset
     - 1, 3
     - 888.888, 0
   * - top
     - clk_s, clk_q
     - u_clock_reset.rst_trainer, rst_kernel_h
     - u_trainer, u_kernel.swap_request
     - synchronous reset
     - 1, 3
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.cap_read_req
     - u_capture.read_ce, read_issued, read_address, read_band, read_slice, read_for_trainer,
       host_ack
     - none
     - 1, 3
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.cap_address, cap_read_slice
     - u_capture.read_address, read_band, read_slice, read_ce
     - cap_read_req
     - any
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.kern_req
     - u_kernel.ram_ce, ram_we, ram_addr, ram_wdata, host_read_issued, host_ack
     - none
     - 1, 3
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.kern_write, kern_band, kern_set, kern_data
     - u_kernel.ram_we, ram_ce, ram_addr, ram_wdata, host_rdata, host_read_issued, host_ack
     - kern_req
     - any
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.swap_set
     - u_kernel.ram_addr
     - a swap's reads, while swap busy
     - any
     - 888.888, 0
   * - top
     - clk_s, clk_h
     - u_core.fit_band, fit_set (through the trainer's kern_wr_set)
     - u_capture.read_band, read_ce, u_kernel.ram_ce, ram_we, ram_addr
     - trainer busy, while fit busy
     - any
     - 888.888, 0
   * - top
     - clk_s, clk_q
     - u_core.swap_start, fit_start
     - u_kernel.swap_request, u_trainer.u_control.state, loaded, error
     - none, one clk_q period
     - 1
     - 888.888, 0
   * - top
     - clk_s, clk_q
     - u_core.fit_length, fit_lambda, fit_tone_enable, fit_tone_increment
     - u_trainer back-substitution, control, regressors, factor store, tone generator
     - trainer busy, while fit busy
     - any
     - 888.888, 0
   * - top
     - clk_h, clk_s
     - u_capture.host_ack, host_rdata, u_kernel.host_ack, host_rdata
     - u_core.state, ack, ack_rdata, cap_read_req, kern_req, kern_data
     - h_phase for the acknowledges
     - 0, 2
     - 888.888, 0
   * - top
     - clk_h, clk_s
     - u_kernel.apply_request
     - u_kernel.apply_request_last, apply_pulse
     - none
     - 0, 2
     - 888.888, 0
   * - top
     - clk_q, clk_s
     - u_trainer.u_control.state, done, error
     - u_core.fit_running_seen, fit_done_last, fit_flag, fit_failed, and through the automatic
       swap swap_busy, swap_set, swap_pending, active_set, irq_status
     - none
     - 0
     - 888.888, 0
   * - top
     - clk_q, clk_h
     - u_kernel.swap_request
     - u_kernel.request_last and, through the swap start, the read and port registers
     - none
     - 0
     - 1,777.776, 0
   * - top
     - clk_q, clk_h
     - u_trainer.u_regressors.cap_rd_req, fetched (cap_rd_index)
     - u_capture.read_ce, read_issued, read_address, read_sample, read_band, read_slice,
       read_for_trainer, cap_rd_ack
     - none
     - 0
     - 1,777.776, 0
   * - top
     - clk_q, clk_h
     - u_trainer.u_control.kern_wr_req, u_trainer.u_back_substitution.beta (kern_wr_data)
     - u_kernel.ram_ce, ram_we, ram_addr, ram_wdata, trainer_writing, kern_wr_ack
     - none
     - 0
     - 1,777.776, 0
   * - top
     - clk_h, clk_q
     - u_capture.cap_rd_ack, cap_rd_own, cap_rd_nb, u_kernel.kern_wr_ack
     - u_trainer regressors (fetch_state, fetched, own_next, neighbor_next, cap_rd_req), control
       (state, kern_wr_req, done)
     - none
     - 0, 2
     - 1,777.776, 0

The core's registers and the clk_h and clk_q resets leave the same stage of the reset
chain. A source that the core reset clears on an even edge therefore meets a destination
that is reset on that edge too, so cap_read_req, kern_req, swap_start and fit_start need no
other qualifier in reset.

The band's cap_we and cap_ce broke the rule while the band's rst cleared them, since rst
rises on any edge. When rst rose on an odd edge during a capture, both fell on the next edge,
a clk_h edge of the capture SRAM, and the hardware wrote one more word than the simulation.
They now follow busy alone, which changes only on clk_h edges and is cleared by rst_h, so
they change one clk_s cycle later, on an odd edge (run R12).

cap_start, cap_source, corr_enable, kern_apply, div_rst and rst_s reach the band pins on
clk_s and are not crossings. cap_start changes on even edges and the band registers it on
odd ones.

Two checks cover the list. The crossing tests in ``tests/unit/crossing`` bind a monitor into
the top during every testbench run. It counts the phase on which each source above changes
and fails on a change that a destination edge takes while its qualifier holds. A separate
bench drives a core reset into a capture on each phase and compares the capture SRAM with a
copy loaded in hardware order, and its odd-phase case failed on cap_we until the fix. The
crossing report (``make crossing-report``) times every pair of clocks in the flat design at
SS and FF. It fails when a pair of the list has no functional path, when the timer's setup
or hold requirement differs from the table, and when a pair outside the list times a
functional path. When you add a crossing, add it to this table and to the monitor, and a new
pair of clocks to the report's list as well.

No clock group, false path or multicycle lies between clk_s, clk_h, clk_q and the band clk_h
clocks in any constraint file, so every path among them is timed at the edge relation
above. The table gives the flat timing of the final layouts: the endpoints that
each pair times (functional and scan-in), the worst setup slack at SS and the worst hold
slack at FF. Pairs that the table leaves out time no path. The figures are those of the
layouts of release 1.2 (run R34). The gates add no clock, so the pairs are those of release
1.0, and each gate's enable is timed by its clock gating check within the pair of its source
and its gate's clock. The trainer's gate adds one clk_s to clk_q endpoint, and in each
partition the shadow gate adds one clk_s to band clk_h endpoint, the packing gate one band
clk_h to clk_s endpoint and the kernel data gate, through kern_load, one clk_h to clk_s
endpoint. The scan-in endpoints are those behind the lockup latches, two in each pair where
the chains change clock (Scan), and the launch and capture edges are those of the worst
functional path.

.. list-table:: Timed crossings in the final layouts
   :header-rows: 1
   :widths: 16 16 20 16 16 16

   * - From
     - To
     - Endpoints
     - Launch, capture (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - clk_s
     - clk_h
     - 801 + 2
     - 888.888, 1,777.776
     - +112.9
     - +11.8
   * - clk_s
     - clk_q
     - 879 + 0
     - 2,666.664, 3,555.552
     - +41.8
     - +45.5
   * - clk_s
     - each band clk_h
     - 102 + 2
     - 888.888, 1,777.776
     - +152.2
     - +28.3
   * - clk_h
     - clk_s
     - 472 + 0
     - 0, 888.888
     - +150.5
     - +18.8
   * - clk_h
     - clk_q
     - 47 + 2
     - 1,777.776, 3,555.552
     - +343.0
     - +14.2
   * - clk_q
     - clk_s
     - 21 + 2
     - 0, 888.888
     - +283.7
     - +9.5
   * - clk_q
     - clk_h
     - 181 + 0
     - 0, 1,777.776
     - +323.6
     - +23.9
   * - each band clk_h
     - clk_s
     - 229 + 2
     - 0, 888.888
     - +178.9
     - +13.9

Clock gating
------------

Release 1.1 adds integrated clock gates to registers that hold their value for long
stretches of the workload, where sustained correction runs in all four bands with kernel
writes and swaps, and no training or capture. Every gate is the wrapper ``ndc_clock_gate``
(one module in its own file), which instantiates the library's integrated clock gate
ICGx4_ASAP7_75t_L. The cell latches ``ENA | SE`` while its clock is low and passes the clock
while the latched value is 1, so a gated register sees exactly the rising edges on which the
enable was 1 just before the edge. SE is tied to scan_en at every gate, so every gate is
open while the chains shift, and in a capture cycle (scan_en low) each gate follows its own
enable, whose sources are all scan flops, so scan patterns reach the enables too (DR28).

Each gate sits in the RTL next to the registers that it drives and is placed by the data
flow, at the root of its own subtree. The tree builder balances through the gate, so the
gate's delay (17 to 33 ps at SS for the loads that it sees) is taken from the subtree below
it and the insertion targets of Clock insertion and skew are unchanged: at most 595 ps for
clk_s and 714 ps for the divided clocks at every sink, and at most 100 ps of skew within a
clock and at every crossing, gated sinks included. The tree stage's estimate matches the
routed wires (Clock trees), so no later stage adds delay ahead of a gate. In run R25, when
the ECO stage still did so, one buffer went ahead of T1, and every gate lay within 25 um of
its registers' centre, 80 to 190 ps above them.

.. list-table::
   :header-rows: 1
   :widths: 9 22 10 33 26

   * - Gate
     - Registers
     - Clock
     - Enable and its source
     - In reset
   * - T1
     - every register of ``u_trainer``: control with its slot counter, regressors with the
       tone generator, boundary and internal cells, factor store, row queue,
       back-substitution, quantizer (about 7,900 flops)
     - clk_q
     - ``fit_start | busy | done | rst_trainer``. fit_start is u_core's clk_s register,
       which changes on odd clk_s edges only. busy (state not idle) and done come from the
       control registers behind the gate. done is a one-cycle pulse, so it keeps the gate
       open for the edge that clears it.
     - open, rst_trainer in the enable
   * - T2
     - ``u_kernel.kern_data``, the swap read data for the four bands (360 flops, no reset)
     - clk_h
     - ``read_back``, the loader's clk_h register that marks an SRAM read word. Each word
       still loads under its own index compare.
     - closed, no reset behind it
   * - B1
     - ``u_coef.data_q`` in each partition (90 flops, no reset)
     - clk_s
     - ``phase & kern_load``. The register's own enable changes from phase to ``phase &
       kern_load``. data_q is read only by the shadow set, and only after load_q, which
       takes kern_load on the same edge.
     - closed, no reset behind it
   * - B2
     - ``u_coef.shadow`` in each partition (90 flops)
     - band clk_h
     - ``load_q | rst_h``, both clk_s registers that load on odd edges
     - open, rst_h in the enable
   * - B3
     - ``u_coef.coef``, the active set, in each partition (90 flops)
     - clk_s
     - ``apply_q | rst``, both clk_s registers
     - open, rst in the enable
   * - B4
     - ``u_capture.first_half`` and ``u_capture.cap_wdata`` in each partition (192 flops,
       no reset)
     - clk_s
     - ``start_q | armed | busy | rst``. start_q is a clk_s register that loads on odd
       edges, armed and busy are the writer's clk_h registers. The writer packs the first
       word while armed, so the gate opens one clk_h period before the first write.
     - open, so the registers flush with zeros as in Reset sequence (DR30)

Every register behind a gate keeps its own RTL enable, so for B2, B3 and T2 a gate only
removes edges on which the register would have held. Three groups differ from release 1.0
on purpose. B1's data_q no longer follows kern_data between kernel loads, and B4's packing
registers no longer follow the samples outside a capture and reset. Neither register reaches
a port or an SRAM write except under the condition that opens its gate. T1 stops the whole
trainer between fits, the slot count and the factor ring included. Both stop and restart on
the same edges, so the ring stays aligned with the count, but a fit now starts its first
revolution from wherever the count stopped, and its end can come up to one revolution
earlier or later than in release 1.0. Its results are unchanged.

Reset. A gate in front of registers with a synchronous reset takes that reset into its
enable (T1, B2, B3), so it is open on every edge while its domain is in reset and the reset
acts as before. A core reset (rst_n) therefore resets the trainer, the shadow and active
sets and the capture writer as in release 1.0. An APB reset (presetn) touches no gate or
enable. A core reset in mid-traffic opens T1, B2 and B3 for the length of rst_s and leaves
T2, B1 and B4 to their own enables, whose registers have no reset.

Kernel swap. kern_apply still reaches every partition through register chains of equal
depth. In each partition apply_q opens B3 for exactly the edge on which coef loads the
shadow set, the same clk_s edge in all four bands, with the same gate structure in each.

Timing. The enables are timed by the clock gating check of each gate (setup at SS, hold at
FF, same uncertainty and 5% derates as every path), in func. All enables come from registers
on the gate's own clock or on clk_s, clk_h or clk_q at their real edge relation, so no clock
group, false path or multicycle path is added. A gate's clock pin is earlier than its
registers' by the subtree's delay, so each enable path has the period less that delay.
The clk_s register that feeds a clk_h or clk_q gate (fit_start, load_q, rst_h,
rst_trainer) changes on odd edges only, so the gate's latch, which is transparent while its
clock is low, takes it in the same cycle in a zero-delay simulation and in the hardware.

Test. With scan_en high every gate is open, so the scan chains shift through gated
registers on scan_clk as before. No change of an enable, of scan_en or of test_mode can
pulse a gated clock. The gate's latch is closed while its clock is high, so a change then
waits for the low phase, and while the clock is low the gate's output is low whatever the
latch holds (DR29). The hazard that remains at a change of test_mode is at the clock muxes
ahead of the gates, and the test-mode entry and exit sequence of the integration guide
(Ironstone-NDC integration, Scan) keeps every mux quiet.

Checks. A closed gate makes its registers hold, so an assertion that they do cannot fail
(DR27 gives the case). The RTL asserts instead what each gate relies on. For B2 and B3 the
register's next state equals its present one on every edge on which the gate is closed. T1
closes only on an idle trainer with done, kern_wr_req and cap_rd_req low, and B4 closes only
when no SRAM write follows. A lock-step run compares release 1.1 with release 1.0 at the
ports and at the SRAM ports on every cycle of the testbench's runs, and a scan capture
simulation of both routed levels shows every gate (B1 to B4 and T1, T2) holding and loading its
registers by its enable in a capture cycle, from release 1.2 on. The testbench's runs, the probe build, the flat
timing run, the scan shift simulation and the equivalence proof run on the gated design
unchanged.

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
partition and two at the top, on the ten bits of scan_in and scan_out. The RTL declares the
scan ports and ties the outputs low until the chains are stitched. One partition timing
model per corner serves both top modes, so it is written with test_mode and scan_en left
free (DR18).

Every register is a scan flop (SDFH, whose only output is inverted). The divider registers
drive clock nets, so they stay off the chains and their scan input takes their own output.
In shift mode they then toggle on scan_clk, which the bypass muxes keep away from every
register. test_mode changes only in the entry and exit sequence of the integration guide
(Ironstone-NDC integration, Scan), which keeps every clock mux quiet.

The shift mode's port budgets give 5 ns outside the block on scan_in, scan_en and scan_out,
and 7.5 ns outside the partition at its pins, so the top has 2.5 ns between a port and a
partition pin and the partition keeps 2.5 ns less the uncertainty for its own first and last
hop. The functional mode holds scan_en at 0 and bounds the scan outputs by delay alone.

Chain order
~~~~~~~~~~~

Although every register shifts on scan_clk, each one keeps the tree of its functional clock
(clk_s, clk_h, clk_q or pclk), and those trees reach their registers up to about 100 ps
apart. The scan flop's Liberty view also keeps a setup and hold arc on its scan input that
no condition on SE removes, so each hop from one flop's output to the next flop's scan input
is timed in the functional mode too, at the edge relation of the two functional clocks.
Release 1.1 ordered the chains by placement alone, so many hops ran between trees and took
hold buffers in both modes. From release 1.2 the chains are ordered by clock and by leaf
buffer:

1. The chains are stitched after the clock tree is built and balanced, in the scan stage
   between the tree stage and timing repair, so the leaf nets and their arrivals are known.
2. Each chain holds one run of flops for each clock, in this order: at the top pclk, clk_s,
   clk_h, clk_q and a short clk_s tail; in the partition clk_s, clk_h and a short clk_s
   tail. Among clk_s, clk_h and clk_q the order goes from the faster clock to the slower
   one, so only the change into the tail goes from a slower clock to a faster one on a
   shared edge. pclk, which leads at the top, is asynchronous to clk_s.
3. Inside a run, the flops are grouped by the net at their clock pin (the leaf), and a
   group stays whole, apart from one in each clock that rule 7 may split. The groups are
   taken in bins of 5 ps of arrival at FF, where hold is checked, the latest bin first, and
   inside a bin along columns of the die. So a hop between two groups launches no more than
   5 ps earlier than it captures, as the tree stage estimates the arrivals. The flops of one
   group follow columns too.
4. The clk_s tail is the group of the chain's clk_s run with the earliest arrival, and the
   run ahead of it (clk_q at the top, clk_h in the partition) ends on its own latest group,
   whose leaf then clocks the lockup latch. So the one hop from a slower clock into clk_s on
   a shared edge launches late and captures early.
5. A lockup latch (DLLx1_ASAP7_75t_R, named ``scan_lockup_<chain>_<n>``) sits wherever a
   chain passes from one clock's run to the next. Its D takes the last flop of the
   launching run, its Q drives the first flop of the next run, and its clock pin is on the
   launching flop's leaf net, so it is transparent while the launching clock is low. It
   passes data without inversion and adds no shift cycle. There is no latch between flops
   of one clock.
6. Every chain starts and ends on a register of a port clock (clk_s or pclk), because the
   shift mode times scan_in and scan_out against the mean arrival at those registers, and
   the partition's timing model does the same at its pins. Neither a chain nor a run ahead
   of a lockup latch ends on the first stage of a synchronizer, because a latch's D counts
   as a second load of that stage where a flop's scan input does not (run R38).
7. The flops of each clock are split between the level's two chains by the x position of
   their groups, so each chain stays on its half of the die. Each clock's split gives the
   west chain half of its flops, rounded so that the two chains differ by at most one flop,
   and the group that straddles the split is divided by the x position of its flops.

The hops keep their timing in both modes. No false path, clock group or disabled arc is
added among clk_s, clk_h and clk_q for the scan inputs, so the clocks stay at their real
edge relation, as Clocks requires. The only exceptions on scan paths are those already
written between pclk and clk_s for the APB handshake.

.. list-table:: Timing of a change of clock through a lockup latch
   :header-rows: 1
   :widths: 18 26 28 28

   * - Hop
     - Latch opens
     - Functional mode
     - Shift mode (scan_clk, 10 ns)
   * - clk_s to clk_h
     - on the clk_s falling edge
     - hold +444.4 ps and setup 444.4 ps of relation, because no clk_h edge lies on a clk_s
       falling edge
     - hold and setup half a period (5 ns) apart, whatever the two trees' arrivals
   * - clk_h to clk_q
     - on the clk_h falling edge
     - hold +888.9 ps, setup 888.9 ps of relation
     - as above
   * - clk_q to clk_s (top tail), clk_h to clk_s (partition tail)
     - on the slower clock's falling edge, which coincides with a clk_s rising edge
     - hold at 0 ps of relation, like a hop between two flops on one edge. It is met when
       the latch's clock arrival and its delay exceed the tail flop's arrival, its hold
       time, the 8 ps of uncertainty and about 20 ps of derate on the trees that the two do
       not share. Rule 4 serves this, and hold repair adds a delay cell where it still
       misses. Setup has one clk_s period.
     - as above
   * - pclk to clk_s (top)
     - on the pclk falling edge
     - bounded by the 888.888 ps maximum delay and the hold exception that the constraints
       set between the two clocks for the APB handshake, which cover every path from pclk to
       clk_s, the latch's too
     - as above

The routed trees of release 1.1 (run R28, before derate, leaf groups of three flops or more)
show how far apart the runs' arrivals lie:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 30 30

   * - Level
     - Clock
     - Leaves
     - Arrival at SS, min, median and max
     - Arrival at FF, min, median and max
   * - partition
     - clk_s
     - 106
     - 229.4, 236.7, 242.5 ps
     - 135.7, 139.2, 144.3 ps
   * - partition
     - clk_h
     - 8
     - 237.0, 237.2, 241.6 ps
     - 132.6, 133.2, 135.3 ps
   * - top
     - pclk
     - 7
     - 523.9, 524.4, 524.6 ps
     - 302.5, 303.1, 303.1 ps
   * - top
     - clk_s
     - 40
     - 508.2, 511.3, 517.0 ps
     - 293.3, 294.4, 299.3 ps
   * - top
     - clk_h
     - 47
     - 517.9, 523.1, 531.9 ps
     - 294.4, 298.3, 301.5 ps
   * - top
     - clk_q
     - 301
     - 527.2, 530.8, 536.0 ps
     - 292.8, 296.8, 301.6 ps

The trees of different clocks part at the root mux, so a hop between them also carries the
5% derates over about 200 ps of tree that the two do not share, about 20 ps at FF. A hop
between two leaves of one clock shares most of its tree, and a hop inside one leaf shares
all of it.

Gated registers join the run of their clock like any other group. Every clock gate has its
test enable on scan_en, so in shift mode every gate is open and its registers shift on
every scan_clk edge. In the functional mode the hops into and out of a gated group are timed
through the gate, at the arrival of its own subtree.

A lockup latch in the functional mode and in a capture cycle (scan_en low) follows its
launching flop half a cycle late and drives only a scan input that SE does not select, so
it changes no function. After a capture cycle the first shift edge moves the launching
flop's captured value into the next flop, as without the latch. Sign-off lists the latches
as allowed, with this reason.

Chain lengths
~~~~~~~~~~~~~

The lengths count flops. The partition has 2,466 clk_s and 101 clk_h scan flops besides its
divider register, and the top 94 pclk, 498 clk_s, 673 clk_h and 7,924 clk_q besides its two
divider registers. The runs below are those that the scan stage reported in run R34, with the
split of each clock between the chains set by rule 7.

.. list-table::
   :header-rows: 1
   :widths: 20 14 50 16

   * - Level, chain
     - Ports
     - Runs, in flops
     - Length
   * - partition, chain 0
     - scan_in[0], scan_out[0]
     - clk_s 1,206, clk_h 50, clk_s tail 27, and 2 lockup latches
     - 1,283
   * - partition, chain 1
     - scan_in[1], scan_out[1]
     - clk_s 1,219, clk_h 51, clk_s tail 14, and 2 lockup latches
     - 1,284
   * - top, chain 0
     - scan_in[8], scan_out[8]
     - pclk 47, clk_s 237, clk_h 336, clk_q 3,962, clk_s tail 12, and 4 lockup latches
     - 4,594
   * - top, chain 1
     - scan_in[9], scan_out[9]
     - pclk 47, clk_s 230, clk_h 337, clk_q 3,962, clk_s tail 19, and 4 lockup latches
     - 4,595

The four partitions' chains reach the top's scan_in[7:0] and scan_out[7:0]. Bits 2N and
2N+1 carry chains 0 and 1 of ``u_bandN``, so the longest chain of the block is a top chain
of 4,595 flops.

Checks
~~~~~~

The floorplan check holds every stitched layout to these rules: each chain traced from its
scan input through the netlist, a lockup latch at each change of clock and nowhere else,
clocked from the launching flop's leaf, ends on port-clock registers, one run for each clock
in the order above, and lengths within one flop. The scan shift simulation passes patterns
through all ten chains, latches included, and the scan capture simulation loads and holds
the registers behind every clock gate of both levels.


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
through each. The figures below are die coordinates in microns.

::

   y=220.86 +-----------------+
            | u_band3         |    notch: recombination filter
            |  channel        |    (bands 3 and 2 out on the vertical edge)
            | u_band2         |
   y=127.44 +-----------------+-------------------------+
            |                 | u_band1                 |  (bands 1 and 0 out on
            | hub: SRAM row,  |  channel                |   the horizontal edge)
            | trainer, APB,   | u_band0                 |
            | reset, clocks   | south strip             |
        y=0 +-----------------+-------------------------+
           x=0             x=131.76                 x=237.60
      west: clk_s, rst_n, band inputs          south: APB, test

Sizes
-----

The partition is sized from its own cell area, and the top from the SRAM row, the
partitions and the top's cell area. Cell areas are taken after the scan flop swap. The
values are those of run R25 (commit 1c983b7), the sign-off run of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Symbol
     - Meaning
     - Value
   * - A_p
     - partition cell area after the scan flop swap (14,181 cells at TAPS = 3)
     - 2,218.1 um²
   * - A_t
     - top cell area after the scan flop swap
     - 5,048.5 um²
   * - A_sram
     - 4 x 16.72 x 84 + 2 x 16.72 x 42
     - 7,022.4 um²
   * - m
     - port margin
     - 6 um
   * - c
     - plain channel between partitions
     - 10 um
   * - g
     - SRAM pin channel
     - 14 um

The partition's core is 2.5 times as wide as it is tall and holds its cells at 58%.

    W x H = A_p / 0.58 = 3,824 um², so W = 97.8 um and H = 39.1 um

On the grid of 8 sites and two rows, with a core inset of 0.864 um at the sides and
1.08 um at top and bottom, the partition is 99.36 x 41.04 um (4,078 um²) and its core
97.632 x 38.88 um, where the cells start at 58.4%. The estimate of 120 x 45 um assumed 24,000 cells, which no
allowed TAPS reaches. The west edge carries 129 pins in two groups of about 6 um each, and
the 238 pins of the southwest group (kern_data, cap_wdata and the control pins) take the
west 42% of the south edge.

In the hub the SRAMs stand in one row of five columns, the two kernel SRAMs stacked in the
middle one. Neighboring columns are mirrored (R0 and MY) so that two pin edges face one
channel, and each channel is at least 14 um wide so that its rows get tap cells (DR5). With
the east margin for the corner hop and the inputs of bands 1 and 0, the hub's width is

    W_hub = 3g + 5 x 16.72 + m = 42 + 83.6 + 6 = 131.6 um, so 131.76 um on the 0.54 um die grid.

A partition with both margins needs only 99.36 + 2m = 111.36 um, so the SRAM row sets the
width of the hub and of the west arm. The west arm's partitions stand against the notch
margin, and the remaining 26.3 um lies on the west side, where their inputs enter. The
south arm starts at the hub's east edge (131.904 um on the partitions' 0.192 um grid) and
ends with the east margin, so the die needs 131.904 + 99.36 + 6 = 237.264 um and is
237.60 um wide on the die grid.

The west arm holds two partitions, their channel and a north inset, 2 x 41.04 + 10 + 1.08 =
93.16 um, which is 93.42 um on the die grid. The hub's height H must hold the south arm's
stack with its margins (6 + 92.08 + 6 = 104.08 um) and the SRAM row with a 12 um south strip
and a 6 um top strip (102 um). H is then raised until the free area, the core less the
partition footprints and the plain channels, holds the SRAMs and the top cells at 52%
(DR20, DR26). The plain channels are hard blockages and hold no cells. The port margins and
the strip west of the west arm hold port buffers and top logic, so they count as free area.
The core is inset by 1.08 um.

    core area = 235.44 (H - 2.16) + 129.6 x 93.42 = 235.44 H + 11,598.7 um²

    free area = core area - 4 x 4,077.7 - 2 x 99.36 x c = 235.44 H - 6,699.5 um²

    (A_sram + A_t) / 0.52 = 23,213.3 um², so H >= 127.05 um, 127.44 um on the die grid.

The die is then 237.60 x 220.86 um over its bounding box (52,476 um²), and the L itself
covers 42,589 um². The top starts at 51.8%. The added height lands in the south strip under band 0 and in the hub's
south part, where the top's logic is placed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Region
     - Size
     - Origin (x, y)
   * - hub
     - 131.76 x 127.44 um
     - (0, 0)
   * - west arm
     - 131.76 x 93.42 um
     - (0, 127.44)
   * - south arm
     - 105.84 x 127.44 um
     - (131.76, 0)
   * - notch
     - 105.84 x 93.42 um
     - (131.76, 127.44)
   * - u_band3
     - 99.36 x 41.04 um
     - (26.304, 178.56)
   * - u_band2
     - 99.36 x 41.04 um
     - (26.304, 127.488)
   * - u_band1
     - 99.36 x 41.04 um
     - (131.904, 80.256)
   * - u_band0
     - 99.36 x 41.04 um
     - (131.904, 29.184)

Utilization
-----------

Utilization is the project's own measure, taken on the netlist after the scan flop swap,
before taps and repair buffers. For a partition it is the cell area over its core, and it
starts at 58.4%. For the top it is the area of the top cells and the SRAMs over the core
less the partitions and the plain channels, which are hard blockages. Taps count in neither.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Top cells and SRAMs over the core less partitions and channels (run R25)
     - Free area
     - Floorplan
     - Routed
   * - core 41,603.2 um², partitions 16,310.9 um², channels 1,993.6 um²
     - 23,299 um²
     - 51.8%
     - 58.8%

The floorplan check holds the starting figure of each level to its target within one point
(58% in the partition, 52% at the top). Placement, the clock tree and repair raise the
figure, because they add buffers and larger cells (1,630 um² in the routed top of run R25),
and the routed figure is reported by the target check without a limit.

Placement and routing
---------------------

Band 3 and band 2 take their inputs straight from the west-edge ports. The inputs of bands
1 and 0 enter the hub's west edge at the heights of their partitions and cross the hub. The
hop from band 2 to band 1 passes the notch corner through about 30 um of wire in top area,
where hold buffers can go. The other two hops run through their plain channels, which hold
no cells. Band 0's outputs rise past band 1 to the notch edge inside the east margin. The
6 um margins along the west edge, the two notch edges and the south arm's east edge hold
the port buffers (DR17). The trainer, register file, reset sequencer, clock root and
dividers sit in the hub's south part, near the APB and test ports.

No clock root point is equally far from the four partitions' clock pins, so the top's tree
balances them with delay (DR19). Partitions route on M1 to M5 and have their power pins
for the top on M5. The top routes signals on M1 to M7, over the partitions on M6 and M7,
and puts power on M8 and M9. Coordinates of every SRAM, channel and port group are given in
Ironstone-NDC floorplan.

Long hops
---------

A long hop is a top-level net group that runs further than 50 um between a port, a register,
an SRAM and a partition pin. Run R52 counted 61 such groups in release 2.0. The din hops of
bands 1 and 0 set the top's setup at 1,250 MHz (+40.9 ps), and the placer and the repair
passes had built each of them from three to seven SLVT buffers, so their delay (143 to 150
ps) changed from build to build. kern_apply reached band 2 from 4 um away and bands 1 and 3
from about 55 um, so its arrival spread by 88.1 ps. The plan below places the registers and
repeaters of these hops by script and holds them, so their delay follows from the floorplan.

What the layers offer
~~~~~~~~~~~~~~~~~~~~~

The top routes signals on M2 to M7. M6 runs east to west and M7 north to south, both at a
0.064 um pitch. Over a partition only M6 and M7 are free, and the top's M8 straps reach the
partition's M5 straps through via stacks, whose M6 and M7 shapes stand at the crossings of
those straps. The neighbor hops cross the partitions there in 24 to 32 ps for 126 um without a
buffer (runs R52 and R53).

Over the SRAMs the grid joins each M4 supply stripe of the SRAM (one every 0.384 um,
alternately VDD and VSS) to every M9 strap of its net above it. A via stack of 0.6 x 0.1 um
therefore crosses M6 and M7 at every stripe under every strap, and the straps stand 1.35 um
apart. A single wire finds straight M6 tracks between the stacks, so din_valid crosses the hub
with 93 to 96% of its wire on M6. A bus of 65 wires at the partition's pin pitch of 0.096 um
cannot keep one straight track for each wire, and its wires weave through M7 every 1 to 2 um
with 20 to 30 vias. In run R53 that gave 2.0 to 2.8 kOhm against 1.6 kOhm for a straight wire,
and up to 11 fF of coupling between neighbors.

The hub has rows only in the west strip (x < 12 um), in the two inner SRAM pin channels and in
a 2.3 um strip along its east edge. The plain channels between the partitions hold no rows.

Budgets
~~~~~~~

An input budget counts from the mean clock arrival at the top's registers, and the tree
brings clk_s to a partition pin earlier by the partition's own insertion delay, about 300 ps
(DL = 302 ps in run R52, with the 5% derates in the arrivals). The partition's timing view
gives din[52] a setup time of -97 ps at SS, and the other bits and din_valid (-84 ps) up to
about 13 ps more. With the input delay d = 400 ps and the setup uncertainty u, the hop from
port to pin of din[52] has

    B = T - d - u - DL + 97 ps

that is 257 ps at 1,125 MHz (T = 888.9 ps, u = 26.7 ps) and 171 ps at 1,250 MHz (T = 800 ps,
u = 24 ps). Because B differs from bit to bit, the margins below are taken from the routed
timing of the named run, not from B. The placed layout has ideal clocks and sees DL = 0, so
its slack on these hops is about 300 ps too good. That is why no pass before the tree acted on
them in release 2.0.

Shift mode gives the data inputs a -min budget of 0 against scan_clk, and the partition holds
din and din_valid until about 40 ps at FF after the top's registers see the clock, 48 ps with
the hold uncertainty. A hop of 26 um (bands 3 and 2) is faster than that and needs hold delay
ahead of its buffer. A hop of 132 um (bands 1 and 0) is close to it, and its port side may take
some (band 0's din_valid in run R53). No register takes din in shift mode, but the partition's
view is written with scan_en free, so the top's timer cannot see that, and the hold delay stays
(DR63).

The plan
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 34

   * - Group
     - Cells, place and how they are found
     - Layers
     - Delay and margin at SS
   * - din and din_valid, bands 1 and 0 (130 bits)
     - one BUFx12f (LVT) on each port's net, placed FIRM at the free site nearest the port,
       named after the port (``hop_band1_din_5``) and its net after the buffer
       (``hop_band1_din_5_wire``); no repeater beyond it, and hold delay by the repair passes
       ahead of it where shift mode needs it
     - no range; the router puts 80 to 98% on M6, one wire of 132 um
     - estimate 48 to 52 ps, routed 50 to 90 ps (R53); margin at 1,250 MHz at least 66 ps
       (din) and 77 ps (din_valid), against 41 and 64 ps in R50
   * - din and din_valid, bands 3 and 2 (130 bits)
     - one BUFx4 (LVT) on each port's net, placed as above; hold delay by the repair
       passes ahead of the buffer
     - no range, 26 um
     - 78 to 101 ps with the hold delay; margin at 1,250 MHz at least 58 ps (R53)
   * - kern_apply, kern_load, div_rst, rst_s (16 pins)
     - the last register and its output inverter (sized to INVx2), found by walking back
       from the partition pin, placed FIRM at the free site nearest the pin: within 3.5 um
       for bands 0 and 2 (the row under the partition), within 22 um for bands 1 and 3 (the
       hub's east strip and the west strip at the mouth of the plain channel)
     - free
     - 16 to 40 ps from register to pin (64 ps for band 0's kern_load, whose wire took a
       detour); kern_apply's spread at most 50 ps, 35.3 ps in R53; hold at FF 55 to 83 ps
   * - nb_out to nb_in, bands 3 to 2 and 1 to 0 (128 bits)
     - plain wire, no cell
     - M6 and M7
     - 24 to 32 ps, margin over 400 ps
   * - other groups (kern_data, cap_wdata, cap_addr, cap_ce, cap_we, band 0's dout, the
       corner hop from band 2 to band 1, scan and test ports, rst_n)
     - left to placement and repair
     - free
     - at least +97 ps setup at 1,250 MHz in R52, hold at least +7.9 ps (cap_wdata of band 2)

A held cell or net (dont_touch) keeps its master, place and wire through every later pass. The
din buffers and their output nets are held, and so are the pulse inverters and their output
nets and the two stacked neighbor hops. Only the neighbor hops keep a layer range (M6 and M7).
The din hops had one in the first release run, and their weave then crowded M7 in the SRAM
pin channels, where the clk_h and scan_clk trunks to the SRAMs run, so those trunks came 13 to
15 ps later than the tree stage's estimate, against the 10 ps of release 1.3's target. Without
the range the router still puts 80 to 98% of each din hop on M6, and the trunks came within
4.6 ps (run R55). The net from a din port to its buffer stays open to
the hold repair, which adds the shift-mode hold delay of bands 3 and 2 there. The pulse
registers themselves are not held, because a held register stops the tree builder, and the
repair may size them. The scan path leaves each pulse register through a buffer of its own
(``scan_tap``), which the scan stage adds, so the repair never buffers a pulse hop for the
scan wire. A repeater in each SRAM pin channel was tried on bands 1 and 0 (R53), and gave 111
to 118 ps at placement and 110 to 140 ps routed, so the hop keeps one buffer.

kern_apply reaches band N at L_N + t_cq + h_N, where L_N is the clock arrival at the register,
t_cq its clock-to-output and h_N the hop. The tree delivers the four registers within 3.7 ps
of each other (R53), and h_N is 16 to 18 ps for bands 0 and 2 and 32 to 39 ps for bands 1 and
3, so the spread is about 25 ps plus the partitions' own difference, and the target is 50 ps.
The same edge in all four bands rests on each band's setup at SS and hold at FF, which flat
timing holds for every pulse chain (DR67).

The flow's estimate at placement sees each din hop of bands 1 and 0 as a straight M6 wire and
puts it at 48 to 52 ps. The routed bus weaves, so the routed hop is up to 38 ps slower. The
target of 10 ps between the estimate and sign-off is taken on the planned stage, the port
buffer and its wire, since the hold delay ahead of it is left to the repair. In run R53 it was
met for both din_valid wires and for bands 3 and 2, and missed by the buses of bands 1 and 0.
The attempts are recorded in run R53.

SLVT share of the top
~~~~~~~~~~~~~~~~~~~~~

Of the top's 3,259 SLVT cells in release 2.0 (8.4% of 38,938), 611 were din buffers, which the
plan replaces by LVT ones, and 1,113 were HB1xp67 cells that the setup repair had taken as
buffers, each with an LVT twin of the same size. The other 1,535 are 3.9% of the cells. The
top's share must stay within 4.0%, release 1.3's share. The route stage caps it at 3.8%, as it
caps the partition at 27%, and gives SLVT cells back to LVT where their paths have slack, so
the ECO stage after it has 0.2 points (about 75 cells) in hand (DR66). Taps, fill and decaps
are not counted. In run R53, capped at 4.0%, it gave back 1,970 cells and left 1,523 of 38,138
(3.99%).


Speed grades
============

Release 2.0 makes one die in two speed grades: the specification's 1,125 MHz grade and a
1,250 MHz grade for a converter that runs each band at 5 GS/s. One GDS, one netlist and one
set of partition views serve both, so the two grades differ only in the constraints that
judge them. Sign-off judges each level in both: ``ndc_band`` and ``ndc_top`` at 1,125 MHz,
``ndc_band_1250`` and ``ndc_top_1250`` at 1,250 MHz, with the same modes, files, macros,
crossings and project settings. The project's flat timing, target checks and crossing report
run at each grade.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Clock
     - Period, 1,125 MHz
     - Setup uncertainty
     - Period, 1,250 MHz
     - Setup uncertainty
   * - clk_s
     - 888.888 ps
     - 26.667 ps
     - 800 ps
     - 24 ps
   * - clk_h
     - 1,777.776 ps
     - 53.334 ps
     - 1,600 ps
     - 48 ps
   * - clk_q
     - 3,555.552 ps
     - 106.667 ps
     - 3,200 ps
     - 96 ps
   * - pclk, scan_clk
     - 10 ns
     - 300 ps
     - 10 ns
     - 300 ps

Every other figure of the specification holds at both grades: hold uncertainty 8 ps, 5%
OCV, the band ports' 400 ps input and 310 ps output delay, APB 5 ns, skew at most 100 ps,
insertion at most 595 ps for clk_s and 714 ps for the divided clocks, the IR drop split,
the SLVT limit, the layers, the outline and the latency of exactly 11 clk_s cycles in every
band. For the power and IR checks the 1,250 MHz grade runs the workload with clk_s at 800 ps
and loads each capture SRAM with 3.34 mW and each kernel SRAM with 1.67 mW, which scale with
the clock, and the top takes the partition's power from the partition's run at that grade.

Constraints and flow
--------------------

One set of constraint files serves both grades. ``NDC_GRADE`` names the grade (1125 or
1250), and the files take the periods, uncertainties, partition pin budgets and the bounds
of the asynchronous paths (one clk_s period) from it. Every sign-off configuration names its
grade in each of its modes, and that variable wins over the environment, so a configuration
is always timed at its own grade. The flow and the project's checks take the grade from the
environment, and a session that names no grade stops. Sign-off's own constraint check fails a
file of the other grade in either direction, because the 1,250 MHz limits allow no period
above 800 ps and the 1,125 MHz limits no uncertainty below 26.667 ps. The crossing report takes
its edge relations from the grade and prints it.

The flow closes each layout once, at 1,250 MHz, because every setup check of that grade is
at least as hard as the same check at 1,125 MHz, and hold does not depend on the grade.
Placement, the tree stage, the repair passes, routing and the ECO stage read the 1,250 MHz
constraints (the Makefile's ``NDC_GRADE``, 1250 by default). Synthesis reads the 1,125 MHz
constraints, which give release 1.3's netlist: synthesized at 1,250 MHz the partition had
1.8% more cell area, which would start release 1.3's outline at 59.5% against the 58% target
(run R43). Each level's outline is sized for release 1.3's cell area, so the die, the pins
and the places of the partitions and SRAMs are release 1.3's whatever the netlist. The
partition's timing views are arcs of the layout, written once, and serve the top at both
grades.

The partition pin budgets keep the same share inside the partition at both grades (190 ps
for an input, 150 ps for an output, 270 ps for kern_load and 230 ps for nb_in), so a pin
that meets its budget at one grade meets it at the other by the same margin, and the top's
share of every clk_s path across the boundary is 86.2 ps shorter at 1,250 MHz. The cap_*
outputs reach the capture SRAMs on clk_h, whose uncertainty is 48 ps, so the top keeps 602 ps
of them at 1,250 MHz (685.6 ps at 1,125 MHz), 83.6 ps less.

.. list-table:: Partition pin delays
   :header-rows: 1
   :widths: 34 22 22 22

   * - Pins
     - Inside the partition
     - 1,125 MHz (-max)
     - 1,250 MHz (-max)
   * - data inputs
     - 190 ps
     - 672 ps
     - 586 ps
   * - kern_load
     - 270 ps
     - 592 ps
     - 506 ps
   * - nb_in (-min -30 ps at both)
     - 230 ps
     - 632 ps
     - 546 ps
   * - data outputs
     - 150 ps
     - 712 ps
     - 626 ps

Each nb_out pin drives its hop's wire along a plain channel that holds no cell, so its driver
in the sending band must hold the slew at the next band's nb_in pin under the 320 ps that the
pin's first cell allows. The partition's constraints keep the specification's 5 fF on every
output for sign-off, and the flow sizes the nb_out drivers for 30 fF and 150 ps of slew from
the route stage on (hop nets of 17 to 27 fF, run R43).

The neighbor hop at 800 ps keeps 150 ps for the sending band and 230 ps for the capturing
band. Of the 396 ps left after the setup uncertainty and those shares, the top's wire gets
200 ps (250 ps at 1,125 MHz), the skew between the two partitions 100 ps and the OCV on the
non-common clock paths 50 ps, which leaves 46 ps of spare. The two channel hops run about
100 um along their plain channels with no cells, and the corner hop about 30 um, and the flat
run of release 1.3's RTL at 1,250 MHz had at least 319.5 ps of setup on every hop (run R41).

Pipeline and trainer
--------------------

No logic moves between stages, and the trainer's loop and schedule stay as they are. The
count of release 1.3 at 1,250 MHz (run R41) found these paths short of 800 ps on release
1.3's layouts, which were closed at 888.888 ps, in sign-off's view:

- stage 7 of the kernel, the coefficient times basis product (u_coef.coef to
  u_kernel.tap_product), by up to 69.6 ps, and stages 5, 6, 8, 9 and 10 by 16.3 to 67.4 ps,
- the band inputs across the top (bandN_din to the partition's din pins), by up to 30.4 ps,
- the boundary cell's weight update in the trainer (state to row_weight), by 9.2 ps at
  3,200 ps.

The clk_s to clk_q crossings, which lose 86 ps of their one-period relation, kept 36.5 ps on
the same layout.

The same RTL taken through the flow at 1,250 MHz met each of them with the flow's own
sizing and threshold swaps: the partition's kernel and basis stages had 28.2 to 38.9 ps of
setup in sign-off's view, the trainer's paths over 120 ps, and flat timing of both modes
passed (run R41). The partition's SLVT share came to 24.6% and the top's to 10.2% against
the limit of 28%. A stage split therefore buys no margin that the limits ask for, and it
would cost registers, area and the review of a new swap rule. The arithmetic of every stage
is unchanged, so the models stay bit-exact with the RTL without any change.

Were a stage short of 800 ps in a later release, the planned moves are these, each exact in
integer arithmetic and each keeping the active set at stage 7:

- stage 7 registers two partial products of each coefficient c and basis value B, c times
  the signed upper half B[7:4] and c times the zero-extended lower half B[3:0], and stage 8
  adds the six partial products of each term, the upper ones shifted left by 4, where it now
  adds three products. The sum over terms, the rounding and corr_enable stay in stage 9. The
  move helps only while stage 8 has the time for six terms,
- the trainer's boundary cell splits its add state into an align state, which registers the
  increment's mantissa, exponent and exponent gap, and an add state. The cell takes one more
  clk_q cycle a row, well inside the ring's turn of P = 81 cycles (Trainer arithmetic,
  Schedule), so the fit's cycle count and its results are unchanged.

Crossings and results
---------------------

Every path among clk_s, clk_h and clk_q keeps its edge relation at 1,250 MHz: one clk_s
period of 800 ps between clk_s and either divided clock, and one clk_h period of 1,600 ps
between clk_h and clk_q, with hold on the shared edge. No path moves between clock pairs,
and no clock group, false path or multicycle path is added. The crossing report runs at both
grades. The dividers' resets, the rst_s chains and the kern_apply registers are held by the
same flat timing at both grades, so the dividers leave reset in phase and a new kernel set
takes effect in all four bands on one clk_s edge at either grade, as the testbench checks on
the RTL and the netlists, which are the same for both.

A 2,048-sample fit at TAPS = 3 takes the same 2,998,782 clk_q cycles at both grades, 10.7 ms
at 1,125 MHz and 9.6 ms at 1,250 MHz.

Hold and threshold voltages
---------------------------

Hold is checked at FF with the same uncertainty at both grades, and shift mode times
scan_clk at 10 ns in both, so one layout has one set of hold results. Only the lockup latch
hops have a grade in their hold relation (half a clk_s period, 400 ps at 1,250 MHz), far from
binding. Each hold repair of the flow keeps a margin over the gap between its own timer and
sign-off's hold at FF, traced on the layouts of this release: the 99th percentile of the gap
for the repair passes before routing and the largest gap for the ECO passes, over the
endpoints within 30 ps of a miss.

.. list-table:: Hold margins (ps)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Level
     - Functional repair
     - Shift repair
     - Route stage
     - Functional ECO
     - Shift ECO
   * - partition
     - 4
     - 5
     - 6
     - 4
     - 7
   * - top
     - 3
     - 3
     - 3
     - 4
     - 8

The top's shift ECO covers the clk_s registers that take a pclk register's data in shift
mode, where sign-off's capture clock comes about 5 ps later at FF than the router's.

A data input of the partition meets setup at SS against its -max delay and hold at FF
against its -min delay, and its hold delay sits between the pin and its first register. At
nb_in, whose -min delay is -30 ps, the two leave a window of about 10 ps for that delay, and
chains of RVT buffers, 1.9 times slower at SS than at FF, missed it on both sides (run R41).
The partition's functional repair therefore builds the hold delay of its data inputs from
SLVT buffers first, 1.7 times slower at SS than at FF, which leaves the most setup for the
same hold. The window stays narrow at both grades, because the 1,125 MHz configuration keeps
release 1.3's nb_in budgets and a wider one would move both (DR58).

The SLVT budget is at most 27% of the partition's cells, at most 12% of the top's, and at most
28% overall. Closing release 1.3's netlist at 1,250 MHz takes the partition's placement repair to
30.0% SLVT (run R46), so the route stage gives SLVT cells back to their LVT twins where their
paths have slack, the most slack first, until the partition is at 27%.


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
arrival before derate (DR4), which the latest of the top's clocks sets (Clock trees). Each
divider, the top's two and each partition's, is clocked from the root of the clk_s tree, and
the top's tree stage aims each partition pin at that arrival less the partition's routed
insertion (DR50). The table gives the figures of release 1.3 (run R39). Before derate they are
the flow's routed reports at SS, and the derated ones are the flat target check's at every
sink, which holds them to the limits (DR43).

.. list-table::
   :header-rows: 1
   :widths: 24 22 18 20 16

   * - Item
     - Top, before derate
     - Partition, from its pin
     - Flat, derated
     - Limit
   * - clk_s insertion
     - 249.8 to 254.2 ps to the pins, 497.5 ps mean at top sinks
     - 238.4 ps mean
     - 535.5 ps at the latest sink
     - 595 ps
   * - clk_h, clk_q insertion
     - 506.9 and 496.7 ps mean
     - 232.6 ps mean (clk_h)
     - 552.7 ps (clk_h), 543.9 ps (clk_q), 525.4 ps (band clk_h)
     - 714 ps
   * - skew within a clock and at crossing flops
     - 22.2 ps over every top register
     - 11.0 ps over every partition register
     - 84.1 ps at the worst crossing (clk_h to clk_s)
     - 100 ps

The derated figure applies the 5% late derate and adds 25 ps for the clock port's driver. The
5% early and late derates on the non-common part of the trees take about 50 ps of the skew
limit, and more the later the trees end, so the top aims at the latest clock's own arrival
and no later (DR42). Release 1.2 aimed at 530 ps and reached 584.2 ps derated (run R34). An
earlier split of 350 and 220 ps came to 598.5 ps before the driver (DR3).

The divided clocks start at the root mux. Their divider registers, inverters and bypass muxes
are placed beside it, with their data loads behind a held buffer of their own, so that their
trees start at the same place whatever the placement of their data logic. Clock trees gives
how the tree stage balances them, the partition pins and the gated subtrees, on an estimate
that matches the routed wires.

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
   * - pin to nb_in register with setup and hold delay, band k
     - 230 ps
   * - setup uncertainty
     - 26.7 ps
   * - skew between the two partitions
     - 100 ps
   * - OCV on the non-common clock paths
     - 50 ps
   * - spare
     - 82 ps

Hold at FF on the short corner hop is met with delay cells in the top area at the notch
corner (DR2). The two hops through the plain channels have no cells on the top's side, so
the capturing band holds 30 ps of hold margin at its nb_in registers, and 80 ps of the
hop's spare goes to it for those delay cells.

Ports
-----

Port delays count from the mean clock arrival at the port registers. Every clk_s data pin
of a partition is registered at the pin. An output gets 150 ps inside the partition and an
input 190 ps, because an input also carries the pin buffer and the derate on the
partition's clock insertion, so the partition's constraints put 712 ps (888.888 - 26.667
- 150) of delay on each output and 672 ps on each input. The top keeps the rest of every
path that starts or ends at its own registers, and shares the cycle with the outside on
the band ports. The neighbor hop is budgeted above. The input share was raised from 150 ps
after the first routed partition missed setup on its inputs at SS (run R4). kern_load gets
270 ps inside the partition from release 1.1, because it opens the clock gate of the kernel
data registers, whose clock pin is about 110 ps earlier than theirs. The hop from the top's
loader to kern_load and kern_data had at least 180.6 ps to spare in the flat run of release
1.0 (run R21), so the 80 ps come from that spare.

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
     - 260 ps
     - 190 ps
     - 12 ps
   * - output register to bandN_dout
     - 310 ps output delay
     - 350 ps
     - 150 ps
     - 52 ps
   * - hub registers to kern_data, cap_start, cap_source, corr_enable, div_rst, rst_s
     -
     - 672 ps
     - 190 ps
     -
   * - loader register to kern_load
     -
     - 592 ps
     - 270 ps
     -
   * - cap_* registers to the capture SRAM inputs
     -
     - 685.6 ps (602 ps at 1,250 MHz)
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
first synthesis's counts. The partition came to 14,251 cells at TAPS = 3, below the
estimate at every allowed depth (run R1). No logic was added to close the gap, and the
outline follows the measured area instead. LVT cells are unrestricted.


Verification
============

The reference model in model/ is written in Python from this specification. It computes
the band outputs, the capture words and the trainer's kernel words bit for bit, and a
double-precision least-squares fit of the same rows. Its precision check fits 2,048
samples and must agree with the double-precision coefficients within one step of the
10-bit coefficient (DR21). At λ = 1.0, 94 to 98% of such captures agree within one step,
and over 200 captures the largest errors are 1.5, 1.3 and 1.2 steps at TAPS = 1, 2 and 3
(run R60). Its cancellation check requires a fitted kernel that leaves less distortion than
the input (Trainer arithmetic, Model and checks).

The testbench in tb/ is self-checking and is written from this specification, not from the
RTL. It drives the top and checks every dout sample against its own prediction from this
specification, and capture words and kernel sets against the model, never against the
RTL's values. It also checks each partition where it stands. A run is selected with ``+test=NAME``. Each run reports its progress, has a watchdog, and
prints ``BENCH PASS`` as its last line. There are at most 12 runs, together under 40 s in
Verilator. The runs use the top ports alone, so they also run on the netlists. A second
build of the testbench (``make bench-probes``) binds probes into the RTL. They compare the
five dividers on every clk_s cycle and check that kern_apply reaches the coefficient
registers of all four bands on one edge, six cycles before the first output of the new set.
They also check that every register of band 3's neighbor term, which the flat timing holds
at 0, is 0 on every clk_s cycle from the seventh edge after reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Run
     - Stimulus
     - Checks
   * - workload
     - sustained random traffic on all four bands, kernel words written during traffic, three
       swaps, correction turned off and on
     - every output, one switch cycle for all four bands at each swap, the figures below,
       activity for power
   * - saturation
     - full-scale and saturating samples (0x7FFF, 0x8000), coefficients that saturate the
       output, cycles with din_valid low and data left on din
     - outputs against the prediction, invalid samples acting as zero in the band and the
       band below
   * - capture
     - a raw capture with gaps and a corrected capture after a swap, read back through
       CAP_DATA
     - word packing, the same input cycle in word 0 of every band (band dividers in phase
       with the top's), capture and swap interrupts
   * - train_band3
     - a short fit of band 3 with two of four tones and FIT_LAMBDA written as 0, on a
       capture that clips the fitted square term
     - the kernel set and error flag against the model, every request that a fit refuses
   * - train_known
     - a fit of band 1 on a capture with known distortion coefficients, with auto swap
     - the kernel set against the model and within one coefficient step of the
       floating-point solution, the distortion removed from the replayed stream
   * - reset_core
     - rst_n alone in mid-traffic, mid-capture, mid-swap and across pending swap commands
       and KERN_CMD accesses, an access in the first cycle after it ends
     - pslverr rules, reset values, both sets zero, no kern_apply from a broken swap,
       din dropped in reset, irq falling
   * - reset_apb
     - presetn alone during pending accesses and a pending swap command, with traffic, an
       access in the first cycle after it ends
     - traffic and core state unaffected, the APB outputs and irq low in reset, the access
       outcomes
   * - errors
     - every refused and erroneous request of the register map, the 6-bit set fields, a
       saturating fit with auto swap, a core reset during a fit
     - pslverr and no effect, read-back of every writable field, no swap after a fit
       error
   * - shift
     - test_mode and scan_en high with random scan inputs, entered and left in reset, then
       functional traffic with a swap and a capture
     - clock bypass, and the chains once they are stitched
   * - dividers
     - the reset at power-on, then rst_n in mid-traffic, in mid-capture and at five points
       of a kernel swap, each followed by a raw capture
     - each capture starting on the same input cycle in every band, every band taking the
       cut swap on the same output cycle or not at all
   * - swaps
     - five swaps in a row in traffic, a swap during a corrected capture, rst_n at 13
       points across a swap's apply and a swap in the first accesses after a reset
     - one switch cycle for all four bands at every swap, the corrected capture changing
       set in the same word of every band
   * - reset_kernel
     - rst_n one clk_s cycle later each time across a KERN_CMD write and across a
       KERN_CMD read, both started at a fixed point of the clk_s and clk_h cycles
     - the outcome rules of Ironstone-NDC interface (Resets), KERN_DATA zero after every
       reset, the first normal end of a read five cycles after that of a write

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
kern_apply registers, so that the dividers leave reset in phase and the swap reaches the
four bands on one edge. The scan shift simulation runs through every chain on the
stitched netlist. The floorplan check holds the floorplan's netlist to the starting
utilization and the placed design to the keep-outs, pin sides, macro orientation, chains
and routing layers given here.
