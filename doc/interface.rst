=======================
Ironstone-NDC interface
=======================

Ironstone-NDC takes four 64-bit sample streams on the west edge of the die and returns the
corrected streams on the two inner edges of the notch, one cycle of four samples per band
and clk_s cycle. A host programs it, captures samples, trains kernels and swaps them
through an APB3 slave on pclk. This document gives what you see at the top ports, at the
partition pins and in the registers, with the outcome wherever two requests can meet. The
arithmetic, clocking and reset sequence are given in Ironstone-NDC specification.


Top ports
=========

N runs from 0 to 3. Port delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 11 27 24

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Edge
   * - clk_s
     - 1
     - in
     - clock
     - 888.888 ps period
     - west
   * - rst_n
     - 1
     - in
     - none
     - asynchronous, active low, synchronized into clk_s
     - west
   * - bandN_din
     - 64
     - in
     - clk_s
     - 400 ps input delay
     - west, at the height of band N
   * - bandN_din_valid
     - 1
     - in
     - clk_s
     - 400 ps input delay
     - west, at the height of band N
   * - bandN_dout
     - 64
     - out
     - clk_s
     - 310 ps output delay
     - notch, vertical edge (bands 3, 2), horizontal edge (bands 1, 0)
   * - bandN_dout_valid
     - 1
     - out
     - clk_s
     - 310 ps output delay
     - as bandN_dout
   * - pclk
     - 1
     - in
     - clock
     - 10 ns period, asynchronous to clk_s
     - south
   * - presetn
     - 1
     - in
     - none
     - asynchronous, active low, synchronized into pclk
     - south
   * - apb_paddr
     - 12
     - in
     - pclk
     - 5 ns input delay
     - south
   * - apb_psel, apb_penable, apb_pwrite
     - 1 each
     - in
     - pclk
     - 5 ns input delay
     - south
   * - apb_pwdata
     - 32
     - in
     - pclk
     - 5 ns input delay
     - south
   * - apb_prdata
     - 32
     - out
     - pclk
     - 5 ns output delay, registered
     - south
   * - apb_pready, apb_pslverr
     - 1 each
     - out
     - pclk
     - 5 ns output delay, registered
     - south
   * - irq
     - 1
     - out
     - pclk
     - 5 ns output delay, registered, active high level
     - south
   * - scan_clk
     - 1
     - in
     - clock
     - 10 ns period
     - south
   * - test_mode
     - 1
     - in
     - none
     - static, selects shift mode
     - south
   * - scan_en
     - 1
     - in
     - scan_clk
     - 5 ns input delay in shift mode
     - south
   * - scan_in
     - 10
     - in
     - scan_clk
     - 5 ns input delay in shift mode
     - south
   * - scan_out
     - 10
     - out
     - scan_clk
     - 5 ns output delay in shift mode, tied low until stitched
     - south

scan_in and scan_out bits 2N+1 and 2N carry the two chains of u_bandN, and bits 9 and 8 the
two chains of the top.


Partition pins
==============

Every clk_s data pin of ``ndc_band`` is captured or driven by a clk_s register at the pin
and has 150 ps inside the partition. Pins marked "clk_h phase" carry clk_h data and change
or are sampled only on the clk_h phase that the band's divider gives. Edges are as placed
(R0).

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 26 38

   * - Pin
     - Width
     - Dir
     - Timing
     - Edge
   * - nb_in
     - 64
     - in
     - clk_s
     - west, north end
   * - din, din_valid
     - 64, 1
     - in
     - clk_s
     - west, middle
   * - dout, dout_valid
     - 64, 1
     - out
     - clk_s
     - east, north end
   * - nb_out
     - 64
     - out
     - clk_s
     - east, south end
   * - clk_s
     - 1
     - in
     - clock (scan_clk in shift mode)
     - south edge, west part
   * - div_rst, rst_s
     - 1 each
     - in
     - clk_s, registered once before use
     - south edge, west part
   * - kern_data
     - KSET_W (90)
     - in
     - clk_s, clk_h phase
     - south edge, west part
   * - kern_load
     - 1
     - in
     - clk_s, clk_h phase
     - south edge, west part
   * - kern_apply
     - 1
     - in
     - clk_s, one-cycle pulse
     - south edge, west part
   * - cap_start
     - 1
     - in
     - clk_s, two-cycle pulse on the clk_h phase
     - south edge, west part
   * - cap_source, corr_enable
     - 1 each
     - in
     - clk_s, level
     - south edge, west part
   * - cap_addr, cap_wdata
     - 8, 128
     - out
     - clk_s, clk_h phase
     - south edge, west part
   * - cap_we, cap_ce
     - 1 each
     - out
     - clk_s, clk_h phase
     - south edge, west part
   * - test_mode
     - 1
     - in
     - static
     - south edge, west part
   * - scan_en
     - 1
     - in
     - scan_clk
     - south edge, west part
   * - scan_in, scan_out
     - 2, 2
     - in, out
     - scan_clk
     - south

At the top, band N's din, din_valid, dout and dout_valid pins connect straight to the
bandN ports with no register between. Band k's nb_in connects to band k+1's nb_out, band
3's nb_in is tied to zero and band 0's nb_out is left open. div_rst, rst_s, kern_apply and
cap_start reach the four bands through register chains of equal depth, so each arrives at
all four bands on the same clk_s edge.


Band streams
============

These rules hold in each band, for every cycle after the reset sequence has ended.

- A sample on bandN_din at clk_s edge k appears on bandN_dout right after edge k+10, and
  you sample it at edge k+11. The latency is 11 cycles in all four bands.
- bandN_dout_valid at edge k+11 equals bandN_din_valid at edge k.
- bandN_dout is zero whenever bandN_dout_valid is low.
- A cycle with din_valid low acts as four zero samples. It gives no output, and its zeros
  enter the taps of the following samples of the band, the neighbor product of the band
  below and any raw capture. The data on din during such a cycle has no effect.
- The output of a valid sample follows the arithmetic of Ironstone-NDC specification (Band
  pipeline) with the active set and corr_enable of the band.

A change of CTRL.corr_enable affects each output sample as a whole, on the same output
cycle in all four bands. It shows on every sample that leaves dout later than 32 clk_s
cycles after the write's pready.


Register map
============

The register file is an APB3 slave with 32-bit data and byte addresses. Every register is
32 bits wide and 32-bit aligned. Bits that are not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 13 15 8 10 38 16

   * - Offset
     - Name
     - Access
     - Bits
     - Field
     - Reset
   * - 0x000
     - ID
     - RO
     - [31:0]
     - identification
     - 0x4E44_4301
   * - 0x004
     - CTRL
     - RW
     - [0]
     - corr_enable
     - 0
   * -
     -
     -
     - [1]
     - cap_source (0 raw, 1 corrected)
     - 0
   * -
     -
     -
     - [2]
     - auto_swap after a fit
     - 0
   * - 0x008
     - STATUS
     - RO
     - [0]
     - capture busy
     - 0
   * -
     -
     -
     - [1]
     - swap busy
     - 0
   * -
     -
     -
     - [2]
     - fit busy
     - 0
   * -
     -
     -
     - [3]
     - fit error
     - 0
   * -
     -
     -
     - [13:8]
     - active set
     - 0
   * - 0x00C
     - CMD
     - WO
     - [0]
     - capture start
     - reads 0
   * -
     -
     -
     - [1]
     - swap start
     - reads 0
   * -
     -
     -
     - [2]
     - fit start
     - reads 0
   * - 0x010
     - SWAP_SET
     - RW
     - [5:0]
     - set for the next swap
     - 0
   * - 0x014
     - FIT_CFG
     - RW
     - [1:0]
     - band
     - 0
   * -
     -
     -
     - [13:8]
     - set to write
     - 0
   * -
     -
     -
     - [19:16]
     - tone enable, bit m for TONEm
     - 0
   * - 0x018
     - FIT_LEN
     - RW
     - [11:0]
     - samples, 16 to 2,048
     - 2,048
   * - 0x01C
     - FIT_LAMBDA
     - RW
     - [15:0]
     - regularization weight of the kernel coefficients
     - 1 (the floor)
   * - 0x020 to 0x02C
     - TONE0 to TONE3
     - RW
     - [31:0]
     - phase increment per sample
     - 0
   * - 0x030
     - IRQ_STATUS
     - RW1C
     - [0]
     - capture done
     - 0
   * -
     -
     -
     - [1]
     - swap done
     - 0
   * -
     -
     -
     - [2]
     - fit done
     - 0
   * - 0x034
     - IRQ_ENABLE
     - RW
     - [2:0]
     - enable for each IRQ_STATUS bit
     - 0
   * - 0x040
     - CAP_ADDR
     - RW
     - [7:0]
     - word
     - 0
   * -
     -
     -
     - [9:8]
     - band
     - 0
   * - 0x044 to 0x050
     - CAP_DATA0 to CAP_DATA3
     - RO
     - [31:0]
     - slice i of the capture word at CAP_ADDR
     - SRAM
   * - 0x060
     - KERN_ADDR
     - RW
     - [6:0]
     - word
     - 0
   * -
     -
     -
     - [9:8]
     - band
     - 0
   * - 0x064
     - KERN_DATA0
     - RW
     - [31:0]
     - kernel word bits [31:0]
     - 0
   * - 0x068
     - KERN_DATA1
     - RW
     - [31:0]
     - kernel word bits [63:32]
     - 0
   * - 0x06C
     - KERN_CMD
     - WO
     - [0]
     - write KERN_DATA to the word at KERN_ADDR
     - reads 0
   * -
     -
     -
     - [1]
     - read the word at KERN_ADDR into KERN_DATA
     - reads 0

The fields behave as follows.

- A CMD write must be exactly 1, 2 or 4, and a KERN_CMD write exactly 1 or 2, so that one
  command bit is set and every other bit is zero.
- Capture busy and fit busy are set by the time the pready of the accepted command rises.
  A host swap applies (edge e) at most 32 clk_s cycles after the core executes its start,
  before the command's pready rises, so STATUS then already shows swap busy clear and the
  new active set. Capture busy clears after word 255 is in all four capture SRAMs, within
  16 clk_s cycles after edge s + 512, swap busy on the clk_s edge on which the bands take
  kern_apply, and fit busy when the fit has ended. Fit error is set when a fit ends with an
  error and cleared by the next fit start. Active set is the set of the last swap and
  changes together with swap busy. After a core reset it reads 0 while both coefficient
  sets of every band are zero.
- SWAP_SET[6] and FIT_CFG[14] ignore writes and read 0, as does STATUS[14], because a set
  takes two kernel words (Ironstone-NDC specification, Kernel sets and the swap).
- A swap start loads set SWAP_SET in all four bands. With auto_swap set, a fit that ends
  without error starts a swap of set FIT_CFG[13:8] on the same clk_s edge on which fit busy
  clears, so swap busy is already set when fit busy reads clear.
- A fit reads the first FIT_LEN samples of the last capture of band FIT_CFG[1:0] and of
  the band above, and writes both kernel words of set FIT_CFG[13:8] of that band. The tone
  phase of sample n is TONEm·n modulo 2^32. The floor of FIT_LAMBDA is 1, so a write of 0
  stores 1. The fixed-point format of FIT_LAMBDA, the value to use, the error condition and the
  word written after an error are given in Trainer arithmetic.
- Capture done is set when capture busy clears, swap done when swap busy clears and fit
  done when fit busy clears, with or without an error. An IRQ_STATUS bit is cleared by
  writing 1 to it. If an event and a clear meet in the same core cycle, the bit stays set.
  irq is high while any bit of IRQ_STATUS & IRQ_ENABLE is set, and follows it within 4
  pclk cycles.
- Each CAP_DATA read is one SRAM read of word CAP_ADDR[7:0] in the capture SRAM of band
  CAP_ADDR[9:8]. CAP_DATAi returns word bits [32i+31:32i].
- KERN_CMD write stores KERN_DATA1:KERN_DATA0, all 64 bits as given, at word KERN_ADDR[6:0]
  of band KERN_ADDR[9:8]. Words 0 to 63 hold bits [63:0] of sets 0 to 63, and words 64 to
  127 hold bits [89:64] of the same sets. KERN_CMD read loads that word into KERN_DATA1 and
  KERN_DATA0. Either has finished in the SRAM or the registers by the time its pready
  rises.


Register access
===============

ID is answered on the APB side with no wait state, even while the core is in reset, except
in the first two pclk cycles after presetn rises (see Resets). Every other access, called a core access below, is a four-phase handshake into the clk_s core.

1. In the setup phase the APB side latches the operation, address and write data, holds
   them stable and raises the request.
2. The core sees the request through a two-flop synchronizer. It executes the access when
   the request is high, the core-reset flag is clear and it has seen the request low since
   its own reset. It then returns the read data and ok or refused, and raises the
   acknowledge.
3. The APB side sees the acknowledge through a two-flop synchronizer. It ends the transfer
   with pready high for one cycle, with pslverr high for a refused access, and drops the
   request. pready stays low until then.
4. The core drops the acknowledge when it sees the request low. The APB side starts no new
   request until it has seen the acknowledge low.

An access has taken effect in the core when its pready rises, so accesses execute in bus
order. A core access with no reset in progress ends within 16 pclk cycles.

The core-reset flag tells the APB side about a core reset. Its reset value is 1, so every
core reset sets it. The APB side sees the flag within 4 pclk cycles after rst_n falls.
While the APB side sees the flag, a pending core access ends with pslverr unless the core
had already executed it, in which case it completes normally. A new core access ends with
pslverr in its first access cycle. The APB side acknowledges the flag, the core clears it
only after it has seen that acknowledge, and the APB side drops its acknowledge when it sees
the flag clear. A core reset is therefore always seen by the APB side, however short, and a
request left high across a core reset is never executed.


Capture
=======

A capture stores 512 consecutive clk_s cycles of each band. Word w of a capture SRAM holds
the cycles 2w and 2w+1 of the capture, and sample j of the word is in bits [16j+15:16j].

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Word bits
     - Sample j
     - Capture cycle
     - Lane
   * - [63:0]
     - 0 to 3
     - 2w
     - j
   * - [127:64]
     - 4 to 7
     - 2w+1
     - j - 4

Capture sample m = 8w + j is therefore sample m of the band's stream from the start of the
capture, and the trainer reads sample m by this index. CAP_DATAi holds samples 2i (bits
[15:0]) and 2i+1 (bits [31:16]) of the word.

cap_start is high at the band pins for two clk_s cycles (one clk_h period), starting right
after a clk_h edge. The writer starts on the first clk_h edge s at which its registered
cap_start is high, and takes cap_source at that edge. Edge s comes at most 12 clk_s cycles
after the core executes the capture start, before the command's pready rises. Word 0 holds
the source values loaded on edges s+1 and s+2, and word w those loaded on edges s+2w+1 and
s+2w+2.

- Raw source: the S1 values, which are the samples on din at those edges, with invalid
  cycles as zeros.
- Corrected source: the dout values, which are the outputs of the samples on din at edges
  s+2w-9 and s+2w-8, zero where dout_valid is low.

Every cycle is stored, valid or not. s is the same edge in all four bands, so word w of
every capture SRAM holds the same input cycles.


Kernel words
============

A kernel set of one band is 90 bits in two kernel words. Coefficient i = t·TAPS + k (t: 0
square, 1 cube, 2 neighbor product, k: tap) is a 10-bit signed value in set bits
[10i+9:10i]. Bits [63:0] of set s are word s and bits [89:64] are bits [25:0] of word
s + 64, as KERN_ADDR[6:0] addresses them. The SRAM addresses are given in Ironstone-NDC
specification (Kernel sets and the swap).

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Set bits
     - Coefficient
     - Word
     - Register bits
   * - [9:0]
     - square, tap 0
     - s
     - KERN_DATA0 [9:0]
   * - [19:10]
     - square, tap 1
     - s
     - KERN_DATA0 [19:10]
   * - [29:20]
     - square, tap 2
     - s
     - KERN_DATA0 [29:20]
   * - [39:30]
     - cube, tap 0
     - s
     - KERN_DATA0 [31:30], KERN_DATA1 [7:0]
   * - [49:40]
     - cube, tap 1
     - s
     - KERN_DATA1 [17:8]
   * - [59:50]
     - cube, tap 2
     - s
     - KERN_DATA1 [27:18]
   * - [69:60]
     - neighbor product, tap 0
     - s, s + 64
     - KERN_DATA1 [31:28] of word s, KERN_DATA0 [5:0] of word s + 64
   * - [79:70]
     - neighbor product, tap 1
     - s + 64
     - KERN_DATA0 [15:6]
   * - [89:80]
     - neighbor product, tap 2
     - s + 64
     - KERN_DATA0 [25:16]
   * -
     - not used by the loader, written as zero by the trainer
     - s + 64
     - KERN_DATA0 [31:26], KERN_DATA1

Note that a set written through KERN_CMD takes two writes, one for each word, and a swap
reads both words whatever was written.

The rule for the clk_s edge at which a swapped set takes effect is given in Ironstone-NDC
specification (When a new set takes effect). You can check it at the ports as one edge at
which all four bands switch.


Conflicts
=========

Each SRAM port has one owner at a time. A request that would meet another on an SRAM or a
coefficient set is refused with pslverr and has no effect, and the request already running
continues.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Resource or event
     - Requests that can meet
     - Outcome
   * - capture SRAM of each band
     - capture writer, trainer reads, host CAP_DATA reads
     - capture start refused while a capture or fit is busy, fit start refused while a
       capture is busy, CAP_DATA refused while a capture or fit is busy
   * - kernel SRAM 0 and 1
     - trainer write, host KERN_CMD, loader reads
     - KERN_CMD refused while a swap or fit is busy, swap start refused while a fit is
       busy, fit start refused while a swap is busy
   * - shadow and active sets
     - a second swap start during a swap
     - refused, the first swap completes
   * - capture start during a fit
     - writer and trainer on one capture SRAM
     - refused, the fit reads the old capture
   * - fit start during a capture or a swap
     - trainer against writer or loader
     - refused
   * - capture and swap together
     - different SRAMs
     - both run, order free. A corrected capture holds old-set outputs up to the switch
       edge and new-set outputs after it
   * - auto swap and a host swap start
     - loader
     - the auto swap starts on the edge on which fit busy clears, so the host swap start
       is refused
   * - CTRL write during a capture, swap or fit
     - none
     - accepted. cap_source is taken at capture start and auto_swap when a fit ends
   * - FIT_CFG, FIT_LEN, FIT_LAMBDA, TONE0 to TONE3 write during a fit
     - trainer inputs
     - refused
   * - SWAP_SET write during a swap
     - loader input
     - refused
   * - CAP_ADDR, KERN_ADDR, KERN_DATA0, KERN_DATA1 write
     - none
     - accepted at any time
   * - IRQ_STATUS clear and a new event in one core cycle
     - one status bit
     - the bit stays set
   * - STATUS read while a bit changes
     - none
     - order free, the value is that of the core cycle that executes the read

These accesses are also refused with pslverr and no effect:

- an unmapped offset, or an address with bits [1:0] not zero,
- a write to ID, STATUS or CAP_DATA0 to CAP_DATA3,
- a CMD write other than 1, 2 or 4,
- a KERN_CMD write other than 1 or 2,
- a FIT_LEN write whose bits [11:0] are outside 16 to 2,048,
- any core access while the APB side sees the core-reset flag.

A FIT_LAMBDA write of 0 is not refused. Reads of CMD and KERN_CMD return zero
without an error.


Resets
======

The two domains are reset apart. No port accepts a transfer while the logic behind it is
in reset. rst_n must stay low for at least two clk_s cycles and presetn for at least two
pclk cycles to be seen.

A core reset (rst_n) resets every clk_s, clk_h and clk_q register, the bands included. The
core registers return to their reset values, a running capture, swap or fit stops, and both
coefficient sets of every band are zero. A band drops din on every edge on which its
registered rst_s is high, and the samples already in its pipeline are lost, so dout_valid
stays low and dout zero. Seen from the ports, this starts within 12 clk_s cycles after
rst_n falls. The band accepts din again from the clk_s edge after the first edge on which
its rst_s pin is low, which is at most 64 clk_s cycles after rst_n rises. The SRAMs keep
their contents. A capture stopped by the reset leaves the words it wrote, and an SRAM word
being written holds either its old or its new value. The APB side keeps running and answers
ID.

An APB reset (presetn) resets the APB side only, which holds the APB state machine, the
request, the registered outputs, the irq register and the APB half of the core-reset flag
handshake. The core registers, the bands, the SRAMs and any running capture, swap or fit
are not affected, and din and dout carry on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Situation
     - Outcome
   * - core access during a core reset
     - pslverr, no effect
   * - core access pending when rst_n falls
     - completes normally if the core executed it before the reset (a register write is
       then cleared by the reset). Otherwise it ends with pslverr and has had no effect
   * - KERN_CMD write pending when rst_n falls
     - completes normally if its word was passed to the kernel SRAM no later than the clk_s
       edge on which the reset reaches the core, and the word stays in the SRAM. Otherwise
       it ends with pslverr and the word is unchanged
   * - KERN_CMD read pending when rst_n falls
     - completes normally only if its word reached KERN_DATA on an edge before the one on
       which the reset reaches the core. A read whose word arrives on that edge or later
       ends with pslverr. KERN_DATA reads 0 after the reset whatever the outcome, because
       the reset clears it, and the SRAM word is unchanged
   * - core access in the first cycle after rst_n rises
     - pslverr, as is every core access until the core-reset flag handshake has completed
       (no later than 16 pclk cycles after rst_n rises). Later accesses complete normally
   * - ID read during or after a core reset
     - answered normally with no wait state
   * - irq during a core reset
     - falls within 4 pclk cycles, because IRQ_STATUS is cleared
   * - transfer while presetn is low
     - pready, pslverr and prdata are low from the third pclk edge after presetn falls, and
       no transfer is accepted from that edge on
   * - access pending when presetn falls
     - abandoned on the APB side. The core may still execute it, and no later access is
       affected
   * - any access that starts within two pclk cycles after presetn rises
     - held with wait states until the APB side leaves reset, at most two, because presetn
       reaches it through a two-flop synchronizer. The access is then answered normally,
       and a core access also waits until the APB side has seen the acknowledge low. A
       core access that starts then ends within 20 pclk cycles after presetn rises. At
       any other time ID is answered with no wait state
   * - irq during and after presetn
     - low from the third pclk edge after presetn falls, then follows the core within 4 pclk
       cycles
   * - both resets at once
     - each side recovers as above, and the core-reset flag handshake starts again


Scan
====

Shift mode is entered with test_mode high, set only while rst_n and presetn are asserted.
scan_clk then clocks every register, including the dividers' flops, and scan_en selects the
shift path. The functional ports have no defined behavior in shift mode. The chains and
their order are given by the scan insertion of each level.
