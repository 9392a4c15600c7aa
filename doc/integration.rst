=========================
Ironstone-NDC integration
=========================

Ironstone-NDC is the cross-band distortion canceller of a four-band digitizer, built in
ASAP7 in two speed grades of one die, 1,125 MHz and 1,250 MHz. It takes four 64-bit sample streams on the west edge of an
L-shaped die and returns the corrected streams on the two inner edges of the notch at its
northeast corner, where the recombination filter abuts it. A host controls it through an
APB3 slave on the south edge. The top level ``ndc_top`` holds four copies of the hardened
partition ``ndc_band``, six SRAMs, the clock dividers, the reset sequencer, the register
file and the trainer.

Release 1.1 adds clock gates to registers that hold their value for long stretches of the
workload, as Clock gates below describes. Release 2.0 adds the 1,250 MHz grade on the same
layout, with the clocks, latencies and port budgets of each grade given below. Release 2.1
places the top's long hops by script and counts each partition's power at its own grade.
Release 2.2 changes the trainer's arithmetic (Trainer arithmetic, Release rows) and leaves its
ports, registers and timing alone. Its sign-off run R58 (commit 13d7da5) is described under
Sign-off, and the views of its layouts are those of run R59. The flow's reports of run R25 give the geometry and the
scan chains where no later run is named. Every figure names the run that made it.


Outline and pins
================

The die is a rectangle with its northeast corner cut out. The notch is free of cells, rows
and wires of the block, and the filter sits in it. The partitions are placed R0, so samples
flow west to east through each of them. The west arm holds ``u_band3`` above ``u_band2``,
and the south arm holds ``u_band1`` above ``u_band0``. The SRAMs and the top's logic fill
the hub in the southwest. Coordinates are in microns from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 30 54 16

   * - Item
     - Value
     - Run
   * - die bounding box
     - 237.60 x 220.86 um (52,476 um²)
     - R25
   * - die outline, six vertices
     - (0, 0), (237.60, 0), (237.60, 127.44), (131.76, 127.44), (131.76, 220.86),
       (0, 220.86)
     - R25
   * - notch
     - 105.84 x 93.42 um, from (131.76, 127.44) to the die's northeast corner
     - R25
   * - core
     - the outline moved in by 1.08 um
     - R25
   * - ``u_band0`` to ``u_band3``
     - 99.36 x 41.04 um each, lower left corners at (131.904, 29.184),
       (131.904, 80.256), (26.304, 127.488) and (26.304, 178.560)
     - R25
   * - routing layers
     - signals on M1 to M7, over the partitions on M6 and M7 only, supply on M8 and M9
     - R25

Every port is a pin on the die's edge, 0.084 um deep and on a routing track. Pins on
vertical edges are on M4 and pins on horizontal edges on M5. The band inputs stand level
with the partition pins that they feed, so each band's ports cover a stretch of about 6 um.
From release 2.1 each band input drives one buffer beside its port, a BUFx12f for bands 1 and 0
and a BUFx4 for bands 3 and 2, so your driver sees that buffer's input and a wire of a few
microns (Ironstone-NDC specification, Floorplan, Long hops). The stretches below are the centres
of the first and last pin of each group.

.. list-table::
   :header-rows: 1
   :widths: 32 24 8 36

   * - Ports
     - Edge
     - Layer
     - Stretch, run R25
   * - band3_din, band3_din_valid
     - west
     - M4
     - y 192.156 to 198.300
   * - band2_din, band2_din_valid
     - west
     - M4
     - y 141.084 to 147.228
   * - band1_din, band1_din_valid
     - west
     - M4
     - y 93.852 to 99.996
   * - band0_din, band0_din_valid
     - west
     - M4
     - y 42.780 to 48.924
   * - clk_s, rst_n
     - west
     - M4
     - y 18.348 and 20.364
   * - pclk, presetn, apb_*, irq
     - south
     - M5
     - x 2.220 to 46.764
   * - scan_clk, test_mode, scan_en, scan_in, scan_out
     - south
     - M5
     - x 79.116 to 129.516
   * - band3_dout, band3_dout_valid
     - notch, vertical edge (x = 131.76)
     - M4
     - y 204.060 to 210.204
   * - band2_dout, band2_dout_valid
     - notch, vertical edge
     - M4
     - y 152.988 to 159.132
   * - band1_dout, band1_dout_valid
     - notch, horizontal edge (y = 127.44)
     - M5
     - x 224.028 to 230.172
   * - band0_dout, band0_dout_valid
     - notch, horizontal edge
     - M5
     - x 230.268 to 236.412

In each band group the valid pin is the last, above or east of the data pins. ``make handoff``
writes the position of every pin group of the routed layout to
``build/handoff/ndc_top/ndc_top.pins.rpt``, and the pin shapes themselves are in the LEF.
The stretches above are those of that report in the hand-off of run R27, made from the
layout of run R25.
The ports, their widths and their functions are given in Ironstone-NDC interface (Top
ports).


Abutment with the recombination filter
======================================

The filter takes the corrected streams across the notch's two inner edges. Bands 3 and 2
leave on the vertical edge and bands 1 and 0 on the horizontal edge, so the filter's input
pins must face these stretches on the same layers. Band 0's outputs rise through the south
arm's 6.336 um east margin past band 1, which puts its pins at the east end of the
horizontal edge. The margins below are those of run R25.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Notch edge
     - Bands and layer
     - What the block keeps inside its edge
   * - vertical, x = 131.76 from y 127.44 to 220.86
     - 3 and 2, on M4
     - a 6.096 um margin east of the west arm's partitions with the output port buffers
   * - horizontal, y = 127.44 from x 131.76 to 237.60
     - 1 and 0, on M5
     - a 6.144 um margin north of band 1 with the output port buffers

The pins end on the die's edge, and your wires must meet them there. They must not be moved
inward, because the notch edge is the boundary between the two blocks. The router of the
flow counts the notch as an obstruction and reports each of the 260 notch pins as a short
and an end-of-line fault against it, 520 markers in run R25, which no wire can mend. The
sign-off routing check judges the layout without that obstruction and passed on the top in
run R25.

Each dout pin is driven by a port buffer in the margin, from a register inside its
partition. The filter's share of the output path is the 310 ps given below, counted from the
block's mean clock arrival. If your M9 grid continues over the filter, align it with the
block's straps, whose positions are given under Power.


Clocks
======

clk_s is the main clock. The block divides it by two and four inside for clk_h and clk_q,
and every partition divides its own clk_h from its clk_s pin. pclk runs the APB side only
and is asynchronous to clk_s. scan_clk replaces both in shift mode.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 14 38

   * - Clock
     - Source
     - Period, 1,125 MHz
     - Period, 1,250 MHz
     - Use
   * - clk_s
     - port, west edge
     - 888.888 ps
     - 800 ps
     - band datapaths and every band port, core registers, reset sequencer
   * - clk_h
     - clk_s divided by 2, inside
     - 1,777.776 ps
     - 1,600 ps
     - capture writers, shadow sets, the six SRAMs, loader
   * - clk_q
     - clk_s divided by 4, inside
     - 3,555.552 ps
     - 3,200 ps
     - trainer, swap control
   * - pclk
     - port, south edge
     - 10 ns
     - 10 ns
     - APB side of the register file
   * - scan_clk
     - port, south edge
     - 10 ns
     - 10 ns
     - every register in shift mode

Both grades are the same layout, netlist and views, so every clock tree figure below holds at
either grade. The setup uncertainty is 3% of each period and the hold uncertainty 8 ps at both.
A band sample takes 11 clk_s cycles from din to dout at either grade, 9.78 ns at 1,125 MHz
and 8.8 ns at 1,250 MHz, and a 2,048-sample fit takes 10.7 ms and 9.6 ms.

The block's trees bring every clk_s, clk_h and clk_q sink, at the top and in the partitions,
to one arrival before derate, which the latest of the top's clocks sets (Ironstone-NDC
specification, Clock trees). The top's tree reaches the partitions' clk_s pins early enough
that each partition's tree ends at the same arrival as the top's registers. The bands' din
and dout registers are clk_s sinks inside the partitions, so the port budgets below count from
that arrival. The table gives the routed trees from the flow's final report of each level, as
the mean of early and late arrival, at SS and at FF. A gated register counts among the
registers of the clock ahead of its gate. Balance the block's clk_s port against these
figures of the release that you take. In shift mode scan_clk reaches every register through
the root and bypass muxes, about 13 ps earlier than clk_s in the functional mode, and the
two divider registers at 109.4 ps (SS), because they hang on the root of the clk_s tree.
Release 1.3's figures are in its own commit (run R39).

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - Clock and sinks
     - Insertion at SS
     - Insertion at FF
     - Run
   * - clk_s, top registers
     - 466.7 ps mean, 461.7 to 471.1 ps, over 498 registers
     - 274.6 ps mean, 271.5 to 277.7 ps
     - R50
   * - clk_s, partition pins
     - 217.6 ps (``u_band1``) to 221.2 ps (``u_band3``)
     - 130.0 ps (``u_band1``) to 133.7 ps (``u_band3``)
     - R50
   * - clk_s, inside a partition
     - 248.0 ps mean from the pin, 244.1 to 253.0 ps, over 2,466 registers
     - 145.3 ps mean from the pin, 142.3 to 148.6 ps
     - R50
   * - clk_h, top registers
     - 468.3 ps mean, 465.7 to 471.8 ps, over 673 registers, SRAM clock pins 467.0 to
       470.4 ps
     - 268.5 ps mean, 263.9 to 275.3 ps, SRAM clock pins 264.7 to 267.8 ps
     - R50
   * - clk_h, inside a partition
     - 237.2 ps mean from the clk_s pin, 236.2 to 239.0 ps, over 101 registers
     - 138.0 ps mean from the clk_s pin, 137.0 to 139.4 ps
     - R50
   * - clk_q, top registers
     - 469.0 ps mean, 466.2 to 471.9 ps, over 7,924 registers
     - 273.6 ps mean, 268.8 to 278.4 ps
     - R50
   * - pclk, top registers
     - 464.1 ps mean, 463.4 to 464.7 ps, over 94 registers
     - 266.5 ps mean, 266.1 to 267.0 ps
     - R50
   * - scan_clk, shift mode
     - 453.6 ps mean, 437.2 to 457.8 ps, over 9,189 top registers, the partitions' pins at
       204.3 to 208.0 ps
     - 264.8 ps mean, 250.4 to 271.0 ps, the partitions' pins at 123.2 to 126.9 ps
     - R50

Sign-off takes the mean arrival at the registers of each clock at every corner, and the port
budgets count from it. These are the figures to balance against.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mean arrival, run R25
     - SS
     - TT
     - FF
     - Mode
   * - clk_s
     - 511.4 ps
     - 373.0 ps
     - 294.7 ps
     - func
   * - clk_h
     - 525.1 ps
     - 380.6 ps
     - 299.5 ps
     - func
   * - clk_q
     - 530.5 ps
     - 380.8 ps
     - 297.6 ps
     - func
   * - pclk
     - 521.1 ps
     - 382.9 ps
     - 301.4 ps
     - func
   * - scan_clk
     - 516.5 ps
     - 375.2 ps
     - 295.3 ps
     - shift
   * - clk_s inside a partition, from its pin
     - 235.0 ps
     - 174.0 ps
     - 139.0 ps
     - func

The target checks time the flat design at SS and hold the trees to the specification's
limits. Insertion is the latest arrival at any sink, with the late derate and the clock
port's driver. The timer passes each clock through its gates, so gated sinks are counted.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Figure
     - Measured
     - Limit
     - Run
   * - clk_s insertion
     - 573.8 ps over 10,368 sinks, at ``u_band0/u_coef.data_q[87]`` behind its gate
     - 595 ps
     - R25
   * - clk_h and clk_q insertion
     - 582.2 ps (``u_kernel.ram_wdata[107]``) and 590.3 ps (a trainer register behind its
       gate), the bands' clk_h 571.6 to 581.8 ps
     - 714 ps
     - R25
   * - skew within a clock
     - at most 55.5 ps (clk_s)
     - 100 ps
     - R25
   * - skew at crossings
     - at most 98.1 ps (clk_q to clk_s), clk_s to clk_q 96.4 ps
     - 100 ps
     - R25
   * - clock slew at TT
     - 28.4 ps at the top, 24.4 ps in the partition
     - 60 ps
     - R25

The crossing report times the 42 pairs among clk_s, clk_h, clk_q and the four band clk_h in
the flat design, and passed at SS and FF in run R25. The endpoints, edges and slack of each
pair that carries paths are given in Ironstone-NDC specification (Clock crossings).

Balance the digitizer's launching registers and the filter's capturing registers against
the block's mean clk_s arrival. Any skew between them and that arrival comes out of your
share of the port budget. The top's timing model carries the insertion of clk_s and pclk as
its clock tree arcs, so your tree builder can read it there.


Clock gates
===========

Release 1.1 gates the clock of six register groups, each through the library's integrated
clock gate ICGx4_ASAP7_75t_L in the wrapper ``ndc_clock_gate``. The cell latches its enable
OR its test enable while its clock is low and passes the clock while the latched value is 1.
The test enable of every gate is scan_en. The four partition gates are repeated in each
``u_bandN``. The sinks and arrivals below are those of the clock gates report of run R25, at SS
before derate.

.. list-table::
   :header-rows: 1
   :widths: 7 30 11 26 26

   * - Gate
     - Cell
     - Clock
     - Registers
     - Gate clock pin, registers
   * - T1
     - ``u_trainer.u_gate.u_cell``
     - clk_q
     - the whole trainer, 7,923 sinks
     - 341.8 ps, 531.1 ps
   * - T2
     - ``u_kernel.u_read_gate.u_cell``
     - clk_h
     - the swap read data ``kern_data``, 360 sinks
     - 363.4 ps, 521.0 ps
   * - B1
     - ``u_coef.u_data_gate.u_cell``
     - clk_s
     - ``u_coef.data_q``, 90 sinks
     - 149.8 ps, 240.0 ps
   * - B2
     - ``u_coef.u_shadow_gate.u_cell``
     - band clk_h
     - the shadow set, 90 sinks
     - 145.0 ps, 237.2 ps
   * - B3
     - ``u_coef.u_coef_gate.u_cell``
     - clk_s
     - the active set ``coef``, 90 sinks
     - 132.2 ps, 236.4 ps
   * - B4
     - ``u_capture.u_pack_gate.u_cell``
     - clk_s
     - ``first_half`` and ``cap_wdata``, 192 sinks
     - 155.8 ps, 238.3 ps

The enables, their sources and their state in reset are given in Ironstone-NDC specification
(Clock gating). The outputs, the SRAM writes and the register map behave as in release 1.0,
and a reset acts as before, because every gate in front of registers with a synchronous
reset takes that reset into its enable. The one difference that you can see is the time a
fit takes. T1 stops the trainer between fits, so a fit can end up to one revolution of its
factor ring (324 clk_s cycles) earlier or later than in release 1.0, with the same kernels.
Poll STATUS or wait for irq rather than counting cycles.

Each gate is placed by the data flow at the root of its own subtree, and the tree builder
balances through it, so the insertion and skew targets under Clocks hold for gated sinks as
well. The ECO stage compares the registers behind each gate with their clock's registers
behind no gate on the routed wires and puts delay buffers ahead of a gate whose registers
are early. In run R25 it put one buffer ahead of T1::

    eco: registers behind u_trainer.u_gate.u_cell at 556.2 ps, those of clk_q behind no gate at 571.5 ps
    eco: 1 delay buffers ahead of u_trainer.u_gate.u_cell, its registers at 582.7 ps against 571.5 ps

Every enable is timed by its gate's clock gating check in the functional mode, at the real
edge relation of its clocks, and no clock group, false path or multicycle path was added.
The check takes the subtree's delay from the enable path, because the gate's clock pin is
earlier than its registers'. kern_load, which opens B1, therefore gets 270 ps of its clk_s
cycle inside the partition and 592 ps from the top's loader register to the pin, where it
had 190 and 672 ps in release 1.0. This split lies between the top and the partition, and
no port budget of the block changed.

In test mode every gate sees scan_en on its test enable:

- While scan_en is high every gate is open, so the chains shift through the gated registers
  on scan_clk as before.
- In a capture cycle (test_mode high, scan_en low) every gate follows its own enable. The
  enable sources are all scan flops, so your patterns reach them, and a gated register can
  load on the capture edge only when its gate's enable is 1.
- No change of scan_en, test_mode or an enable can pulse a gated clock. The latch is closed
  while the clock is high, and the gate's output is low while the clock is low whatever the
  latch holds.

The only hazard at a change of test_mode is at the clock muxes ahead of the gates, and the
test-mode entry and exit sequence under Scan is unchanged from release 1.0 and keeps every
mux quiet. The scan capture simulation of the routed partition (``make scan-capture``) loads
the enables of B3 and B4 through the chains and shows each gate holding its registers with
its enable at 0 and loading them with it at 1 in a capture cycle. Its seven cases passed in
run R25. The other four gates are not simulated in capture.


Port budgets
============

Port delays count from the mean clock arrival at the registers behind the port. Each band
path from a port to its partition register, or back, has one clk_s cycle, shared between
you, the top's wires and the partition as below. Your share is the same at both grades, and
the top's wires take the 86.2 ps that the 1,250 MHz grade removes from the cycle after its
setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 12 12 12 12

   * - Ports
     - Clock
     - Your share
     - Top, 1,125 / 1,250 MHz
     - Partition
     - Spare, 1,125 MHz
     - Spare, 1,250 MHz
   * - bandN_din, bandN_din_valid
     - clk_s
     - 400 ps input delay
     - 260 / 174 ps
     - 190 ps
     - 12 ps
     - 12 ps
   * - bandN_dout, bandN_dout_valid
     - clk_s
     - 310 ps output delay
     - 350 / 264 ps
     - 150 ps
     - 52 ps
     - 52 ps
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - pclk
     - 5 ns input delay
     - 4.7 ns
     -
     -
     -
   * - apb_prdata, apb_pready, apb_pslverr, irq
     - pclk
     - 5 ns output delay
     - 4.7 ns
     -
     -
     -
   * - scan_in, scan_en, scan_out (shift mode)
     - scan_clk
     - 5 ns input or output delay
     - 4.7 ns
     -
     -
     -
   * - rst_n, presetn
     - none
     - asynchronous
     -
     -
     -
     -
   * - test_mode
     - none
     - static
     -
     -
     -
     -

The setup uncertainty of clk_s (26.7 ps at 1,125 MHz, 24 ps at 1,250 MHz) is taken before the
shares are split. The partition keeps the same share at both grades, so its pin delays are
86 ps shorter at 1,250 MHz (Ironstone-NDC specification, Speed grades). The minimum
delays equal the maximum ones in the functional mode, and are 0 in shift mode, so the scan
inputs keep a real hold check. The constraints drive every input with BUFx4_ASAP7_75t_R and
load every output with 5 fF, because the specification names no driver or load. Time your
own drivers and loads with the hand-off models, which are written without port drivers.
Every APB output comes from a register, since an input-to-output path cannot close with
5 ns outside on each side of a 10 ns period.

With these budgets the worst band input of the top at SS is band2_din_valid into ``u_band2``,
at +132.0 ps at 1,125 MHz and +45.8 ps at 1,250 MHz, which is also the top's setup slack at
1,250 MHz under Sign-off. It carries three hold buffers of the shift mode (66 ps) ahead of its
held port buffer (DR63). The din hops of bands 1 and 0 are one held BUFx12f beside the port and
132 um of wire, up to 81.5 ps (band 0) and 76.9 ps (band 1) at SS (run R58,
``runs/r58/final_groups.tsv``). Every output met setup with at least +157.9 ps at SS in
run R25 (scan_out[6] in the functional mode).


Resets
======

The block has two reset domains. rst_n resets the core (every clk_s, clk_h and clk_q
register, the bands included) and presetn resets the APB side. Both are active low,
asynchronous and synchronized inside by two flops. Every register has a synchronous reset,
so clk_s must run while rst_n is low and pclk while presetn is low.

At power-up, assert both resets with both clocks running, hold rst_n low for at least two
clk_s cycles and presetn for at least two pclk cycles, then release them. The core's
sequencer then runs on its own:

1. rst_s, the logic reset, asserts while the dividers still run.
2. div_rst, which holds the top's and the four bands' dividers, asserts at least 8 clk_s
   cycles later.
3. On release, div_rst falls first, and every divider leaves reset on the same edge.
4. rst_s falls at least 8 cycles after div_rst, on a clk_q edge, after at least 16 cycles
   in all.

The sequence completes however short the rst_n pulse is, and a new rst_n low restarts it.
Each band accepts din again from the clk_s edge after its rst_s pin falls, at most 64 clk_s
cycles after rst_n rises. A core access ends with pslverr until the core-reset handshake
has completed, at most 16 pclk cycles after rst_n rises. The four-state reset simulation of
both routed netlists, which starts every register unknown, finds no control output unknown
after the reset (run R25).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does alone
   * - rst_n
     - Returns every core register to its reset value, stops any capture, swap or fit,
       zeroes both coefficient sets of every band and drops din until rst_s falls, so
       dout_valid stays low. The SRAMs keep their contents. The APB side stays live, answers
       ID and ends every core access with pslverr until the core is back. irq falls within 4
       pclk cycles.
   * - presetn
     - Resets the APB state machine, its registered outputs, the irq register and its half
       of the core-reset handshake. The core, the bands, the SRAMs and any running capture,
       swap or fit carry on, and din and dout are unaffected. The APB outputs and irq during
       and after this reset are given in Ironstone-NDC interface (Resets).
   * - both
     - Each side recovers as above, and the core-reset handshake starts again.

The outcome of every access during and after each reset is given in Ironstone-NDC
interface (Resets), and the sequencer's rules in Ironstone-NDC specification (Reset
sequence).


Register map
============

The register file is an APB3 slave with 32-bit data and 12-bit byte addresses, from ID at
offset 0x000 to KERN_CMD at 0x06C. ID reads 0x4E44_4301 and is answered with no wait state
even while the core is in reset. Every other access is a handshake into the clk_s core and
ends within 16 pclk cycles. The registers, their fields and reset values are given in
Ironstone-NDC interface (Register map), the handshake in Register access of the same
document, and the outcome of competing requests in its section Conflicts.


Scan
====

The block has ten scan chains, two in each partition and two at the top, on the ten bits
of scan_in and scan_out. Bits 2N and 2N+1 carry chains 0 and 1 of ``u_bandN``, and bits 8
and 9 the top's two chains. The scan flop has only an inverted output, so a chain inverts
when it holds an odd number of flops. From release 1.2 each chain holds one run of flops for
each functional clock, ordered by the clock tree's leaf buffers, and a lockup latch
(DLLx1_ASAP7_75t_R) wherever it passes from one clock's tree to the next. A latch is
transparent while the clock of the flop ahead of it is low. It adds no shift cycle and does
not invert, so the lengths and polarities below count flops alone. The figures are those of
the scan chain reports of both levels in run R34.

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 10 14

   * - Bits
     - Chain
     - Runs in shift order, in flops
     - Flops
     - scan_out
   * - 0, 2, 4, 6
     - chain 0 of u_band0 to u_band3
     - clk_s 1,206, latch, clk_h 50, latch, clk_s 27
     - 1,283
     - inverted
   * - 1, 3, 5, 7
     - chain 1 of u_band0 to u_band3
     - clk_s 1,219, latch, clk_h 51, latch, clk_s 14
     - 1,284
     - true
   * - 8
     - top chain 0
     - pclk 47, latch, clk_s 237, latch, clk_h 336, latch, clk_q 3,962, latch, clk_s 12
     - 4,594
     - true
   * - 9
     - top chain 1
     - pclk 47, latch, clk_s 230, latch, clk_h 337, latch, clk_q 3,962, latch, clk_s 19
     - 4,595
     - inverted

Every chain starts and ends on a clk_s or pclk register. The order, the latches and the
inversion of every flop are in the hand-off's scan chain report of each level, which pattern
generation reads: one line per element with its chain, position, flop index (``-`` for a
latch), instance, kind, clock, leaf net and place. A flop at position k of a chain holds the
bit shifted in k positions earlier, inverted k times. The dividers' counting flops (one in each
partition and two at the top) keep their loop and are not on any chain. The scan shift
simulation of the routed netlists found every chain at the length and polarity of the table,
through its latches (run R34). The chains shift through the gated registers, because every
gate is open while scan_en is high. The chain order and the latches are a layout matter and
change nothing at the ports, so patterns written for release 1.1 need the new chain report.

test_mode selects the scan clock in eight clock muxes: the root mux, the pclk mux, the top's
two divider bypass muxes and the bypass mux of each partition's divider. A mux makes an edge
or a pulse when its select changes while its two inputs differ, and the dividers keep running
while rst_n is low, because the registers on the divided clocks need their edges to reset.
Every divider stands at 0 only in the divider reset window that follows a release of rst_n,
from the 15th to the 30th rising clock edge after it. test_mode may change only inside that
window, with both resets asserted and every clock stopped low, so that no mux sees inputs that
differ and no clock or reset in the block can pulse. To shift the chains:

1. With clk_s and pclk running, assert rst_n and presetn for at least 4 cycles of each clock.
2. Release rst_n, keep presetn asserted, and give exactly 20 more rising clk_s edges.
3. Stop clk_s and pclk low, keep scan_clk low, assert rst_n, and raise test_mode.
4. Raise scan_en and shift on scan_clk at a period of 10 ns or more, with 5 ns of input and
   output delay on scan_in, scan_en and scan_out. Capture cycles, with scan_en low, may come
   between shifts.
5. To leave, drop scan_en. With rst_n asserted, give at least 4 scan_clk pulses, so that the
   reset synchronizer and the sequencer are in reset whatever the shift left in them.
6. Release rst_n, give exactly 20 rising scan_clk edges, and stop scan_clk low.
7. Assert rst_n and drop test_mode. Then start clk_s and pclk and reset the block as at
   power-up.

Any count from 15 to 30 serves in steps 2 and 6, and 20 leaves margin on both sides. The
test-mode simulation (``make mode-change``) runs this sequence four times on the RTL, leaving
the shift with the dividers in each of their phases, and checks that both inputs of all eight
muxes are low at every change of test_mode. It fails when step 6 is left out, and its sweep of
the count finds the window of 15 to 30 at entry and at exit, on the RTL and on the routed
netlists of release 1.0 (run R22, commit cfcf468). The clock gates of release 1.1 add no
hazard at a change of test_mode, as Clock gates describes, and the sequence was not changed
for them.

The functional ports have no defined behavior in shift mode. The block has two modes, func
and shift, and no capture mode, so a capture cycle is not timed as such.

Capture cycles
--------------

A capture cycle is a scan_clk pulse with test_mode high and scan_en low. Every register then
sees scan_clk, a gated register only when its gate's enable is 1. The clk_s registers and
the partitions' clk_s pins take it through the root mux, the APB registers through the pclk
mux, and the clk_h and clk_q registers, the capture and kernel SRAMs and each partition's
clk_h registers through the dividers' bypass muxes. In
func the trees of these clocks are balanced to one arrival, but in test mode clk_h and clk_q
start at the root clock's tree instead of at a divider register, and pclk comes from scan_clk
in place of its own pin. Hold is at risk wherever two registers that are asynchronous or on
different divided clocks in func share scan_clk in capture. These are the clk_s to pclk
synchronizers of the register file, the clk_s to clk_h and clk_q crossings and the SRAM
ports.

At 100 MHz a capture cycle needs these paths to meet setup in 10 ns at SS and hold at FF on
scan_clk. The shift mode's constraints happen to time most of them. scan_en reaches the scan
flops' select pins and the clock gates' test enables, and with scan_en held at 1 the timer
still checks every flop's data pin on scan_clk, with the library's unconditional check. The
partition's worst shift-mode hold in run R25 is such a path (kern_data[19] into
``u_coef.data_q[19]``, +5.3 ps at FF). The top's worst is a scan-in path (+6.4 ps at FF), and
the flat run's shift hold is +4.6 ps (R25). The following are not timed, and you must allow
for them in your test patterns:

- scan_en's own fall before the capture edge and rise after it, through its buffer tree to
  every select pin and every gate's test enable, because the shift mode holds scan_en at 1
  by case analysis,
- the library's data-pin checks that apply with the select pin low, which the unconditional
  check stands in for,
- capture at any other scan_clk period, and launch-on-capture at the functional frequency.

Paths into and out of the SRAMs are timed from their typical view with the 10% derate of
func.

Keep at least one scan_clk period between a change of scan_en and the next scan_clk edge. The
SRAMs are written whenever a capture or shift cycle leaves their enables high, so their
contents are undefined after scan.


Power
=====

The block takes VDD and VSS from bumps on its M9 straps. The top's grid runs on M9 over the
whole die and on M8 over the partitions only, and joins the cell rails, the partitions' M5
strap pins and the SRAMs' M4 pins. The supply is 0.63 V at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Item
     - Value
     - Run
   * - M9 straps
     - 0.6 um wide and vertical, one VDD and one VSS every 2.7 um, VDD centred at
       x = 2.08 + 2.7k and VSS 1.35 um east of it
     - R25
   * - M8 straps
     - 0.6 um wide and horizontal, every 2.7 um for each net, over the partitions only
     - R25
   * - bump sites
     - a checkerboard of 16 um pads 27 um apart, centred at x = 10.8 + 27i (i = 0 to 8)
       and y = 15.9 + 27j (j = 0 to 7), VDD where i + j is even and VSS where it is odd
     - R25
   * - bumps kept
     - 28 VDD and 28 VSS, each where its pad lies wholly on straps of its net, which drops
       the 16 sites over the notch and along its horizontal edge
     - R25

Each bump feeds the drop analysis at 18 points, at the middle and 1 um inside both pad
edges of each of the six straps of its net under the pad. The power grid stage writes the
points for every outline, and the top's sign-off configuration
(``signoff/ndc_top.bumps.toml``) holds those of run R25's outline. Run R25 itself still used
run R16's points, 0.81 um further north on the same straps, and run R28 gives the drop with
the new ones.

Sign-off loads the analysis with the power of the workload run at the typical corner
(0.7 V). The top counts each partition with the power of the partition's sign-off run at the
same grade, placed at its strap connections, and each SRAM with what its typical view gives
plus the specification's assumed power (3 mW for a capture SRAM and 1.5 mW for a kernel
SRAM at 1,125 MHz, 3.34 and 1.67 mW at 1,250 MHz). Until release 2.1 the 1,125 MHz top took
the 1,250 MHz partition figure, 3.238 mW too much in all (run R54).

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Level
     - Power on the workload
     - Run
   * - partition
     - 6.925 mW, 1.347 mW of it in the clock network
     - R25
   * - top
     - 55.75 mW, 52.55 mW of it in the partitions and SRAMs
     - R25

These are the sign-off figures of the gated layouts. The top's own cells take 3.21 mW, against
11.12 mW in release 1.0 (run R17, commit c5617ab).

Release 2.2's block power by part, from the sign-off reports of run R58 (commit 13d7da5), is in
the table below, written by ``runs/r54/power_by_part.py``. The top's cells are grouped by what
they drive, and each row adds to sign-off's figure.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Part (mW)
     - 1,125 MHz
     - 1,250 MHz
   * - top cells, clock network
     - 0.941
     - 1.043
   * - top cells, din and din_valid hops (528 cells)
     - 0.956
     - 1.062
   * - top cells, register file
     - 0.677
     - 0.749
   * - top cells, loader
     - 0.171
     - 0.189
   * - top cells, trainer
     - 0.057
     - 0.060
   * - top cells, capture control, resets, output repeaters, hub hops, scan
     - 0.283
     - 0.315
   * - SRAMs, their own timing views (clock pin and leakage)
     - 9.848
     - 10.846
   * - SRAMs, assumed power
     - 15.000
     - 16.700
   * - partitions, four at the grade's partition run
     - 27.319
     - 30.557
   * - block
     - 55.252
     - 61.521

The trainer alone took 6.84 mW of release 1.0's workload power (run R23, on the layouts of
commit 3fa0ad2), and T1 now stops it between fits.

The static drop limit of 3% per rail is split between the levels, because their drops add.
The worst drop of the top lies in the top cells east of ``u_band3``, in the margin beside the
notch's vertical edge, at (128.223, 209.52) on VSS. The worst VDD drop is at
``u_ram_capture3`` (22.36, 78.624).

.. list-table::
   :header-rows: 1
   :widths: 18 12 28 28 14

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - top
     - 2.0%
     - 0.446% (3.12 mV)
     - 0.476% (3.33 mV)
     - R28
   * - partition
     - 1.0%
     - 0.151% (1.05 mV)
     - 0.132% (0.922 mV)
     - R25
   * - total
     - 3.0%
     - 0.596%
     - 0.608%
     - R28


Views
=====

``make handoff`` builds both levels from RTL to GDS where they are not built yet, and puts
each level's views in ``build/handoff/<level>/``. Nothing there is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``<level>.gds``
     - layout. The top's merges the partitions' layouts, and the SRAM cells are empty,
       because the kit ships no layout of them
   * - ``<level>.lef``
     - abstract
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one for each corner
   * - ``<level>.v``
     - routed netlist without fill cells
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - extracted parasitics. ASAP7 has one set of extraction rules, so the three are equal
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of each mode as plain SDC
   * - ``<level>.pins.rpt``, ``<level>.scan_chains.rpt``
     - pin map by edge, scan chain order and polarity
   * - ``MANIFEST``
     - the commit and a checksum of every file

Each timing model is written from the routed layout with its parasitics, in a session of
its own corner, and without port drivers, because the model writer would count a driver
into every arc. The partition's models leave test_mode and scan_en free, so one model of
each corner serves both of the top's modes. They are the very files that the top was timed
with. The top's models hold the functional mode (test_mode and scan_en at 0), and time each
partition by its model of the same corner.

The plain SDC is written from the routed level at SS, with the constraints read before the
parasitics as the flow's reports and sign-off read them. Each port budget is then a delay
from a named reference register's clock pin, and the file reads nothing else. The target
times each level again from the hand-off files alone and fails unless every clock's worst
slack, total negative slack and endpoint count equal those of the source constraints. Note
that the reference registers were chosen at SS.

The hand-off of run R27, made in the build of run R25 (commit 1c983b7), passed both. Every
partition model came within 1.19 ps of the routed partition over 3,760 values at each
corner, and the plain SDC of both levels and modes gave the source constraints' timing.

Note that the flow's timer and sign-off disagree on the partition's dout outputs at SS. With
the partition's functional SDC, plain or not, the flow's timer gives clk_s a worst setup
slack of -6.3 ps at SS (four dout endpoints, -17.8 ps in total), with each output budget
counted from the clock pin of the reference register ``u_basis.own_basis[10]``. Sign-off
counts from the mean clock arrival and gives the partition's outputs at least +15.0 ps, and
the top's sign-off, which times each partition by its model, passed. Why the two differ by
21 ps was not traced. If you time the partition from its plain SDC, expect these four
endpoints.

Two checks come with the views.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Target
     - What it checks
   * - ``make check-views``
     - Each corner's partition model against the routed partition, with every port at zero
       delay from the clock edge. It compares the setup and hold time of every input and
       the clock-to-output delay of every output, at no slew with 5 fF and at 40 ps with
       10 fF, and fails on a difference over 3 ps or a missing file. ``make handoff`` runs
       it last.
   * - ``make check-views-bad``, ``make handoff-bad``
     - Show both checks failing, on a model whose dout[0] is 20 ps late, on a missing
       model, on plain SDC that reads a file, and on plain SDC that asks 100 ps more of
       every din input.


Sign-off
========

Run R58 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 13d7da5. It
built both levels from RTL to GDS, closed at 1,250 MHz, judged each level at both grades with
the sign-off command and ran the project's checks across the hierarchy at both grades, in
54 min 35 s. Sign-off passed in all four configurations, and every project check passed but the
hop estimate, whose din buses of bands 1 and 0 route 17.6 and 21.1 ps slower than the placement
estimate against a target of 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - 1,125 MHz
     - 1,250 MHz
   * - sign-off, partition
     - SIGNOFF PASS, 27 checks, setup +0.7 ps at SS, hold +4.1 ps at FF
     - SIGNOFF PASS, 27 checks, setup +0.5 ps, hold +4.1 ps
   * - sign-off, top
     - SIGNOFF PASS, 29 checks, setup +97.8 ps, hold +3.1 ps
     - SIGNOFF PASS, 29 checks, setup +45.8 ps (band2_din_valid), hold +3.1 ps
   * - flat timing, functional
     - setup +90.8 ps at SS (clk_h), hold +5.4 ps at FF
     - setup +11.0 ps at SS, hold +5.4 ps at FF
   * - flat timing, shift
     - hold +7.5 ps at FF
     - the same
   * - kern_apply
     - one edge in all four bands, spread 42.4 ps at SS (limit 50 ps)
     - the same at 800 ps
   * - crossings
     - 42 clock pairs at their edge relations, no clock group or false path
     - the same at 800, 1,600 and 3,200 ps
   * - latency and SLVT share
     - 11 register stages from din to dout in every band, 8.8 ns at 1,250 MHz and 9.78 ns at
       1,125 MHz; SLVT 26.9% in the partition, 3.82% at the top, 17.9% overall
     - the same
   * - long hops
     - the hop check passed on the placed top; the din buses of bands 1 and 0 route 17.6 and
       21.1 ps slower than their placement estimate, against 10 ps
     - the same layout
   * - scan shift, four-state reset, scan capture
     - every chain of both levels at its length and polarity, no control output unknown
       after reset, every clock gate holds and loads in a capture
     - the same netlists
   * - IR drop and workload power
     - VDD 0.593%, VSS 0.538%; partition 6.830 mW, block 55.252 mW
     - VDD 0.658%, VSS 0.600%; partition 7.639 mW, block 61.521 mW

Release 2.1's sign-off (run R55, commit d961d97) had the top at +153.5 ps of setup at 1,125 MHz
and +67.3 ps at 1,250 MHz, +2.3 ps of hold, and kern_apply's spread at 37.5 ps.
Release 2.0's sign-off (run R50, commit 9872259) had the top at +100.2 ps of setup at 1,125 MHz
and +40.9 ps at 1,250 MHz, +5.3 ps of hold, and kern_apply's spread at 88.1 ps.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Item
     - Figure
     - Run
   * - clock tree estimate
     - The tree stage's estimate runs 40 to 50 ps late against the routed trees at SS
       (clk_s 543.0 against 494.7 ps, partition pins 344.5 against 306.8 ps). It moves the
       partition pins and the top's registers by nearly the same share, so the tree's
       balance moved by about 10 ps, and the estimate was not changed.
     - R15 (f6e800c)
   * - clock tree estimate, release 1.1
     - The gap stands (top clk_s registers 549.9 against 511.6 ps, partition pins 303.0 to
       320.3 against 284.8 to 292.4 ps). It is larger for a deep gated subtree, which the ECO
       stage now brings in line with delay buffers ahead of the gate.
     - R25
   * - SRAM views
     - The kit gives the SRAMs a typical timing view only, which sign-off derates by 10%,
       so every figure that involves an SRAM is an estimate. Their GDS cells are empty,
       because the kit ships no layout of them, and DRC and LVS of the top take them as
       their LEF pins.
     - R25
   * - kernel sets
     - At TAPS = 3 a kernel set takes two SRAM words, so the two kernel SRAMs hold 64 sets
       of each band, not 128.
     -
   * - what sign-off samples
     - The DRC deck ran on 36 of the partition's 50 windows and 111 of the top's 552. ASAP7
       has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no
       device. The comparison with the RTL rests on 20,000 random cycles for 621 of 7,971
       compare points in the partition and 286 of 29,498 at the top, and was made with
       scan_en at 0 only.
     - R25
   * - flow's timer against sign-off
     - The flow's final reports of the gated layouts miss two checks that sign-off passes.
       The partition's dout outputs miss setup at SS by up to 6.3 ps against their reference
       register, as Views describes. At the top, ``u_clock_reset.rst_trainer`` into the scan
       input of ``u_trainer.u_boundary.iteration[3]`` misses hold at SS by 1.5 ps, in the
       top's report and in the flat run, where sign-off gives it +5.4 ps at SS and the flat
       run's judged hold at FF is met. The top's ECO stage ended at this -1.5 ps and did
       not mend it.
     - R25
