=========================
Ironstone-NDC integration
=========================

Ironstone-NDC is the cross-band distortion canceller of a four-band digitizer, built in
ASAP7 and timed at 1,125 MHz. It takes four 64-bit sample streams on the west edge of an
L-shaped die and returns the corrected streams on the two inner edges of the notch at its
northeast corner, where the recombination filter abuts it. A host controls it through an
APB3 slave on the south edge. The top level ``ndc_top`` holds four copies of the hardened
partition ``ndc_band``, six SRAMs, the clock dividers, the reset sequencer, the register
file and the trainer.

Both levels are signed off on the layouts of run R16 (commit d056bc0), as Sign-off
describes. The flow's reports of run R16 give the geometry, the clock trees and the scan
chains, and the release run R17 (commit c5617ab) gives the sign-off figures and those of the
project's checks across the hierarchy. Every figure names the run that made it, and each
run is recorded.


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
     - 238.14 x 222.48 um (52,981 um²)
     - R16
   * - die outline, six vertices
     - (0, 0), (238.14, 0), (238.14, 127.98), (131.76, 127.98), (131.76, 222.48),
       (0, 222.48)
     - R16
   * - notch
     - 106.38 x 94.5 um, from (131.76, 127.98) to the die's northeast corner
     - R16
   * - core
     - the outline moved in by 1.08 um
     - R16
   * - ``u_band0`` to ``u_band3``
     - 100.224 x 41.58 um each, lower left corners at (131.904, 28.608),
       (131.904, 80.256), (25.536, 128.064) and (25.536, 179.712)
     - R16
   * - routing layers
     - signals on M1 to M7, over the partitions on M6 and M7 only, supply on M8 and M9
     - R16

Every port is a pin on the die's edge, 0.084 um deep and on a routing track. Pins on
vertical edges are on M4 and pins on horizontal edges on M5. The band inputs stand level
with the partition pins that they feed, so each band's ports cover a stretch of about 6 um.
The stretches below are the centres of the first and last pin of each group.

.. list-table::
   :header-rows: 1
   :widths: 32 24 8 36

   * - Ports
     - Edge
     - Layer
     - Stretch, run R16
   * - band3_din, band3_din_valid
     - west
     - M4
     - y 193.500 to 199.644
   * - band2_din, band2_din_valid
     - west
     - M4
     - y 141.852 to 147.996
   * - band1_din, band1_din_valid
     - west
     - M4
     - y 94.044 to 100.188
   * - band0_din, band0_din_valid
     - west
     - M4
     - y 42.396 to 48.540
   * - clk_s, rst_n
     - west
     - M4
     - y 18.348 and 20.364
   * - pclk, presetn, apb_*, irq
     - south
     - M5
     - x 2.220 to 55.692
   * - scan_clk, test_mode, scan_en, scan_in, scan_out
     - south
     - M5
     - x 79.116 to 129.516
   * - band3_dout, band3_dout_valid
     - notch, vertical edge (x = 131.76)
     - M4
     - y 205.500 to 211.644
   * - band2_dout, band2_dout_valid
     - notch, vertical edge
     - M4
     - y 153.852 to 159.996
   * - band1_dout, band1_dout_valid
     - notch, horizontal edge (y = 127.98)
     - M5
     - x 224.556 to 230.700
   * - band0_dout, band0_dout_valid
     - notch, horizontal edge
     - M5
     - x 230.796 to 236.988

In each band group the valid pin is the last, above or east of the data pins. ``make handoff``
writes the position of every pin group of the routed layout to
``build/handoff/ndc_top/ndc_top.pins.rpt``, and the pin shapes themselves are in the LEF.
The ports, their widths and their functions are given in Ironstone-NDC interface (Top
ports).


Abutment with the recombination filter
======================================

The filter takes the corrected streams across the notch's two inner edges. Bands 3 and 2
leave on the vertical edge and bands 1 and 0 on the horizontal edge, so the filter's input
pins must face these stretches on the same layers. Band 0's outputs rise through the south
arm's 6.012 um east margin past band 1, which puts its pins at the east end of the
horizontal edge.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Notch edge
     - Bands and layer
     - What the block keeps inside its edge
   * - vertical, x = 131.76 from y 127.98 to 222.48
     - 3 and 2, on M4
     - a 6.0 um margin east of the west arm's partitions with the output port buffers
   * - horizontal, y = 127.98 from x 131.76 to 238.14
     - 1 and 0, on M5
     - a 6.144 um margin north of band 1 with the output port buffers

The pins end on the die's edge, and your wires must meet them there. They must not be moved
inward, because the notch edge is the boundary between the two blocks. The router of the
flow counts the notch as an obstruction and reports each of the 260 notch pins as a short
and an end-of-line fault against it, 520 markers in run R16, which no wire can mend. The
sign-off routing check judges the layout without that obstruction and passed on the top in
run R17.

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
   :widths: 12 24 16 48

   * - Clock
     - Source
     - Period
     - Use
   * - clk_s
     - port, west edge
     - 888.888 ps
     - band datapaths and every band port, core registers, reset sequencer
   * - clk_h
     - clk_s divided by 2, inside
     - 1,777.776 ps
     - capture writers, shadow sets, the six SRAMs, loader
   * - clk_q
     - clk_s divided by 4, inside
     - 3,555.552 ps
     - trainer, swap control
   * - pclk
     - port, south edge
     - 10 ns
     - APB side of the register file
   * - scan_clk
     - port, south edge
     - 10 ns
     - every register in shift mode

The block's trees aim every clk_s, clk_h and clk_q sink, at the top and in the partitions,
at one arrival of about 530 ps before derate. The top's tree reaches the partitions' clk_s
pins early enough that the partition's tree ends at the same arrival as the top's
registers. The bands' din and dout registers are clk_s sinks inside the partitions, so the
port budgets below count from that arrival. The table gives the routed trees at SS, as the
mean of early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 60 14

   * - Clock and sinks
     - Insertion at SS
     - Run
   * - clk_s, top registers
     - 507.1 ps mean, 502.8 to 509.0 ps, skew 6.2 ps over 498 registers
     - R16
   * - clk_s, partition pins
     - 273.1 ps (``u_band2``) to 282.6 ps (``u_band0``)
     - R16
   * - clk_s, inside a partition
     - 233.5 ps mean from the pin, 230.6 to 236.4 ps, skew 5.8 ps over 2,466 registers
     - R16
   * - clk_h, top registers
     - 522.0 ps mean, 518.5 to 524.8 ps, skew 6.3 ps over 673 registers, SRAM clock pins
       521.3 to 527.7 ps
     - R16
   * - clk_h, inside a partition
     - 216.8 ps mean from the clk_s pin, skew 1.8 ps over 101 registers
     - R16
   * - clk_q, top registers
     - 512.1 ps mean, 507.5 to 517.4 ps, skew 9.9 ps over 7,924 registers
     - R16
   * - pclk, top registers
     - 530.9 ps mean, 529.9 to 531.8 ps, skew 1.9 ps over 94 registers
     - R16
   * - scan_clk, shift mode
     - 482.0 ps mean over 9,191 registers, the partitions' pins at 263.1 to 272.6 ps
     - R16

Sign-off takes the mean arrival at the registers of each clock at every corner, and the port
budgets count from it. These are the figures to balance against.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Mean arrival, run R17
     - SS
     - TT
     - FF
     - Mode
   * - clk_s
     - 505.9 ps
     - 370.2 ps
     - 293.9 ps
     - func
   * - clk_h
     - 516.9 ps
     - 372.8 ps
     - 292.4 ps
     - func
   * - clk_q
     - 509.9 ps
     - 367.8 ps
     - 289.4 ps
     - func
   * - pclk
     - 526.6 ps
     - 388.0 ps
     - 306.3 ps
     - func
   * - scan_clk
     - 482.1 ps
     - 351.8 ps
     - 279.2 ps
     - shift
   * - clk_s inside a partition, from its pin
     - 232.7 ps
     - 172.8 ps
     - 138.4 ps
     - func

The target checks time the flat design at SS and hold the trees to the specification's
limits. Insertion is the latest arrival at any sink, with the late derate and the clock
port's driver.

.. list-table::
   :header-rows: 1
   :widths: 30 46 12 12

   * - Figure
     - Measured
     - Limit
     - Run
   * - clk_s insertion
     - 552.0 ps over 10,368 sinks
     - 595 ps
     - R17
   * - clk_h and clk_q insertion
     - 577.0 ps (at a kernel SRAM) and 569.1 ps, the bands' clk_h 534.3 to 542.5 ps
     - 714 ps
     - R17
   * - skew within a clock
     - at most 46.1 ps (clk_s)
     - 100 ps
     - R17
   * - skew at crossings
     - at most 86.8 ps (clk_q to clk_h), clk_h to clk_s 86.6 ps
     - 100 ps
     - R17
   * - clock slew at TT
     - 24.8 ps at the top, 24.4 ps in the partition
     - 60 ps
     - R17

The crossing report times the 42 pairs among clk_s, clk_h, clk_q and the four band clk_h in
the flat design, and passed at SS and FF in run R17. The endpoints, edges and slack of each
pair that carries paths are given in Ironstone-NDC specification (Clock crossings).

Balance the digitizer's launching registers and the filter's capturing registers against
the block's mean clk_s arrival. Any skew between them and that arrival comes out of your
share of the port budget. The top's timing model carries the insertion of clk_s and pclk as
its clock tree arcs, so your tree builder can read it there.


Port budgets
============

Port delays count from the mean clock arrival at the registers behind the port. Each band
path from a port to its partition register, or back, has one clk_s cycle, shared between
you, the top's wires and the partition as below.

.. list-table::
   :header-rows: 1
   :widths: 28 10 20 14 14 14

   * - Ports
     - Clock
     - Your share
     - Top
     - Partition
     - Spare
   * - bandN_din, bandN_din_valid
     - clk_s
     - 400 ps input delay
     - 260 ps
     - 190 ps
     - 12 ps
   * - bandN_dout, bandN_dout_valid
     - clk_s
     - 310 ps output delay
     - 350 ps
     - 150 ps
     - 52 ps
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - pclk
     - 5 ns input delay
     - 4.7 ns
     -
     -
   * - apb_prdata, apb_pready, apb_pslverr, irq
     - pclk
     - 5 ns output delay
     - 4.7 ns
     -
     -
   * - scan_in, scan_en, scan_out (shift mode)
     - scan_clk
     - 5 ns input or output delay
     - 4.7 ns
     -
     -
   * - rst_n, presetn
     - none
     - asynchronous
     -
     -
     -
   * - test_mode
     - none
     - static
     -
     -
     -

The setup uncertainty of clk_s (26.7 ps) is taken before the shares are split. The minimum
delays equal the maximum ones in the functional mode, and are 0 in shift mode, so the scan
inputs keep a real hold check. The constraints drive every input with BUFx4_ASAP7_75t_R and
load every output with 5 fF, because the specification names no driver or load. Time your
own drivers and loads with the hand-off models, which are written without port drivers.
Every APB output comes from a register, since an input-to-output path cannot close with
5 ns outside on each side of a 10 ns period.

With these budgets the worst functional setup path of the top at SS is a band input,
band0_din[7] into ``u_band0``, which sets the top's setup slack given under Sign-off. Every
output meets setup with at least +239.5 ps at SS (run R17).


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
after the reset (run R17).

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
       of the core-reset handshake. pready, pslverr, prdata and irq are held low. The core,
       the bands, the SRAMs and any running capture, swap or fit carry on, and din and dout
       are unaffected. An access that starts within two pclk cycles after presetn rises
       gets at most two wait states.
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
when it holds an odd number of flops. The lengths below are those of the scan chain reports
of both levels in run R16.

.. list-table::
   :header-rows: 1
   :widths: 26 30 16 16 12

   * - Bits
     - Chain
     - Flops
     - scan_out
     - Run
   * - 0, 2, 4, 6
     - chain 0 of u_band0 to u_band3
     - 1,283
     - inverted
     - R16
   * - 1, 3, 5, 7
     - chain 1 of u_band0 to u_band3
     - 1,284
     - true
     - R16
   * - 8
     - top chain 0
     - 4,594
     - true
     - R16
   * - 9
     - top chain 1
     - 4,595
     - inverted
     - R16

The order and the inversion of every flop are in the hand-off's scan chain report of each
level, which pattern generation reads. A flop at position k of a chain holds the bit shifted
in k positions earlier, inverted k times. The dividers' counting flops (one in each
partition and two at the top) keep their loop and are not on any chain. The scan shift
simulation of the routed netlists found every chain at the length and polarity of the table
(run R17).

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
netlists (run R22).

The functional ports have no defined behavior in shift mode. The block has two modes, func
and shift, and no capture mode, so a capture cycle is not timed as such.

Capture cycles
--------------

A capture cycle is a scan_clk pulse with test_mode high and scan_en low. Every register then
sees scan_clk. The clk_s registers and the partitions' clk_s pins take it through the root
mux, the APB registers through the pclk mux, and the clk_h and clk_q registers, the capture
and kernel SRAMs and each partition's clk_h registers through the dividers' bypass muxes. In
func the trees of these clocks are balanced to one arrival, but in test mode clk_h and clk_q
start at the root clock's tree instead of at a divider register, and pclk comes from scan_clk
in place of its own pin. Hold is at risk wherever two registers that are asynchronous or on
different divided clocks in func share scan_clk in capture. These are the clk_s to pclk
synchronizers of the register file, the clk_s to clk_h and clk_q crossings and the SRAM
ports.

At 100 MHz a capture cycle needs these paths to meet setup in 10 ns at SS and hold at FF on
scan_clk. The shift mode's constraints happen to time most of them. scan_en reaches only the
scan flops' select pins, so with scan_en held at 1 the timer still checks every flop's data
pin on scan_clk, with the library's unconditional check. The shift mode's worst hold in run
R21 is such a path (u_core.reset_flag into the register file's synchronizer, +13.8 ps at FF,
as in run R17), and the flat run's shift hold is +8.1 ps (R17). The following are not timed, and you must allow
for them in your test patterns:

- scan_en's own fall before the capture edge and rise after it, through its buffer tree to
  every select pin, because the shift mode holds scan_en at 1 by case analysis,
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
     - R16
   * - M8 straps
     - 0.6 um wide and horizontal, every 2.7 um for each net, over the partitions only
     - R16
   * - bump sites
     - a checkerboard of 16 um pads 27 um apart, centred at x = 11.1 + 27i (i = 0 to 8)
       and y = 16.7 + 27j (j = 0 to 7), VDD where i + j is even and VSS where it is odd
     - R16
   * - bumps kept
     - 28 VDD and 28 VSS, each where its pad lies wholly on straps of its net, which drops
       the 16 sites over the notch and along its horizontal edge
     - R16

Each bump feeds the drop analysis at 18 points, at the middle and 1 um inside both pad
edges of each of the six straps of its net under the pad. The power grid stage writes the
points for every outline, and those of run R16 are the ones in the top's sign-off
configuration (``signoff/ndc_top.bumps.toml``).

Sign-off loads the analysis with the power of the workload run at the typical corner
(0.7 V). The top counts each partition with the power of the partition's sign-off run,
placed at its strap connections, and each SRAM with what its typical view and the
specification give (3 mW for a capture SRAM, 1.5 mW for a kernel SRAM).

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - Level
     - Power on the workload
     - Run
   * - partition
     - 7.751 mW, 1.496 mW of it in the clock
     - R17
   * - top
     - 66.97 mW, 55.85 mW of it in the partitions and SRAMs
     - R17

The static drop limit of 3% per rail is split between the levels, because their drops add.
The worst drop of the top lies in the top cells between ``u_band1`` and the hub, at
(129.573, 80.46) on VSS.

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
     - 0.469% (3.28 mV)
     - 0.992% (6.95 mV)
     - R17
   * - partition
     - 1.0%
     - 0.121% (0.848 mV)
     - 0.131% (0.916 mV)
     - R17
   * - total
     - 3.0%
     - 0.590%
     - 1.123%
     - R17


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

The hand-off of run R19, made in the build of run R17 (commit c5617ab), passed both. Every
partition model came within 1.35 ps of the routed partition over 3,760 values at each
corner, and the plain SDC of both levels and modes gave the source constraints' timing.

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

The release run R17 rebuilt both levels from RTL, and the layouts were those of run R16
(the same DEF at both levels). It judged the partition and then the top with the sign-off
command, and ran the project's checks across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - Check
     - Result
     - Run
   * - sign-off, partition
     - SIGNOFF PASS, 27 checks, setup +4.4 ps at SS, hold +2.0 ps at FF
     - R17
   * - sign-off, top
     - SIGNOFF PASS, 29 checks, setup +81.4 ps at SS, hold +13.8 ps at FF (shift mode)
     - R17
   * - flat timing, functional
     - every path group met, worst setup +10.3 ps (clk_s) at SS, worst hold +7.0 ps (clk_h)
       at FF
     - R17
   * - flat timing, shift
     - scan_clk setup +3,864.5 ps at SS and hold +8.1 ps at FF
     - R17
   * - neighbor hops
     - setup at least +384.5 ps at SS, hold at least +73.5 ps at FF
     - R17
   * - kern_apply
     - reaches the four bands on one edge, spread 46.0 ps at SS, setup at least +525.1 ps,
       hold at least +60.3 ps at FF
     - R17
   * - div_rst and rst_s chains
     - div_rst reaches every divider on stage 4, and the div_rst and rst_s registers of the
       top and the bands on stage 3, setup at least +271.7 ps at SS, hold at least +47.9 ps
       at FF
     - R17
   * - latency and SLVT share
     - 11 register stages from din to dout in every band, SLVT 16.6% of all cells
       (limit 28%)
     - R17
   * - die area
     - 52,981 um² against the specification's goal of 53,300 um²
     - R17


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
     - R15
   * - SRAM views
     - The kit gives the SRAMs a typical timing view only, which sign-off derates by 10%,
       so every figure that involves an SRAM is an estimate. Their GDS cells are empty,
       because the kit ships no layout of them, and DRC and LVS of the top take them as
       their LEF pins.
     - R17
   * - kernel sets
     - At TAPS = 3 a kernel set takes two SRAM words, so the two kernel SRAMs hold 64 sets
       of each band, not 128.
     -
   * - what sign-off samples
     - The DRC deck ran on 36 of the partition's 55 windows and 111 of the top's 552. ASAP7
       has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no
       device. The comparison with the RTL rests on 20,000 random cycles for 609 of 7,971
       compare points in the partition and 279 of 29,498 at the top.
     - R17
