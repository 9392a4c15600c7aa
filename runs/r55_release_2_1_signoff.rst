Release 2.1 sign-off run
========================

Run R55 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit d961d97 under
``/work``, with the build in its own folder and 8 threads. It rebuilt both levels from RTL to
GDS with the planned long hops (Ironstone-NDC specification, Floorplan, Long hops), ran the four
configurations and then the project's simulations and checks at both grades, and took 66 min
52 s. Sign-off passed for all four configurations, and every project check passed at both grades
but the hop estimate, so the make target ended with an error. ``runs/signoff.csv`` holds this
run's figures.

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_band_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ndc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ndc_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures (ndc_top):      setup_slack_ns=0.153494 hold_slack_ns=0.002286 power_mw=55.436
   figures (ndc_top_1250): setup_slack_ns=0.067273 hold_slack_ns=0.002286 power_mw=61.725
   scan-shift, scan-capture, reset-xcheck: PASS at both levels
   1,125 MHz  flat: PASS   crossing: PASS, 42 clock pairs   targets: every check passed
   1,250 MHz  flat: PASS   crossing: PASS, 42 clock pairs   targets: every check passed
   flat:   kern_apply arrival spread 37.5 ps, limit 50 ps
   targets: SLVT share top, release        PASS  3.79% (1446 of 38132 cells), limit 4.0%
   targets: clock estimate ndc_top func SS  PASS  20 groups, worst clk_q gate u_trainer.u_gate.u_cell: +2.0 mean, +1.2 earliest, +6.7 latest
   targets: clock estimate ndc_top shift SS PASS  17 groups, worst scan_clk macro u_ram_capture3.u_macro/clk: +4.6 mean, +4.6 latest
   check: every check passed (hop-buffers, pulse-registers, neighbor-hops, hop-layers)
   long-hops: band0 din        FAIL  estimate at placement 54.0 ps, routed 84.3 ps, gap +30.3 ps, limit 10 ps
   long-hops: band1 din        FAIL  estimate at placement 53.4 ps, routed 71.2 ps, gap +17.8 ps, limit 10 ps
   long-hops: band0 din_valid  PASS  estimate at placement 50.1 ps, routed 53.1 ps, gap +3.0 ps, limit 10 ps
   (din_valid of band 1 and both groups of bands 2 and 3 within 3.3 ps)

The partition's layout is byte-identical to release 2.0's, and its figures are unchanged. The
top's setup at 1,250 MHz is +67.3 ps on band 0's din, against +40.9 ps in R50. The din hops of
bands 1 and 0 take 78 to 91 ps (din_valid 52 to 57 ps) through one held BUFx12f each, with 80 to 98% of their wire on
M6 (``runs/r55/final_groups.tsv``). The top's hold, +2.3 ps at FF in shift mode on the APB
request data into the register file, is 3 ps thinner than in R50. The clock insertion and the
worst skew grew by 30 to 37 ps and 15 ps, because the tree now reaches the pulse registers
beside the partition pins, and the worst skew is kern_load's register of band 1 to the band's
load register (clk_h to clk_s, 80.6 ps against 100 ps). The top's own cells draw 3.269 mW at
1,125 MHz, against 3.277 mW in R50: the 260 LVT din buffers draw 0.988 mW where R50's 981 SLVT
ones drew 1.128 mW, and the clock network 0.114 mW more (``runs/r55/r55_power_by_part.rst``).
The 1,125 MHz top counts each partition at 6.830 mW, so the block draws 55.436 mW.

The hop estimate misses 10 ps on the din buses of bands 1 and 0 (+30.3 and +17.8 ps), and
stays in ``signoff/pending`` (``runs/r55/hop_estimate.rpt``). The other six groups are within
3.3 ps.

Tries
-----

Three earlier tries of this run were stopped or failed, each from a clean checkout under
``/work`` with its own build folder and 8 threads:

- From commit b03f821, stopped by its process group four minutes in, during the partition's
  flow, so that the run would include the kern_apply spread limit of the flat timing
  (commit a4c631e).
- From commit a4c631e, the partition passed at both grades, and the 1,125 MHz top failed
  gatesim, equiv, rtl, structure, crossings, power, ir, parasitics and slack. Each din buffer
  and its net had one name (``hop_band0_din_0``), so the netlist that sign-off writes from the
  layout stopped its reader ("Failed to detect width for identifier \hop_band0_din_0"), and the
  260 nets got no parasitics, which left shift-mode hold at -6.6 ps at SS on band 0's din.
  The run was stopped by its process group during the 1,250 MHz top. The nets are now named
  ``hop_<port>_wire`` (commit de10056), and the hop check holds the names.
- From commit de10056, every configuration passed sign-off, but the target check found the
  tree stage's clock estimate 13.4 to 15.2 ps under the routed clk_h and scan_clk trunks to the
  SRAMs at SS, against 10 ps. ``make clock-path`` on ``u_ram_kernel0.u_macro/clk`` put the gap
  on the trunk buffers in the SRAM pin channels (x 50 to 58 um), one of them at y 96.9 um
  inside band 1's din bus, each stage 2 to 4 ps later than its estimate. Three development
  builds of that layout each passed: the din hops on M6 alone, on no range, and kern_load's
  registers left in the hub. The din hops without a layer range also gave the best setup
  (+65.8 ps at 1,250 MHz in the flow's timing, against +50.2 ps with the range), so they now
  have none (commit d961d97).

Before and after
----------------

Release 2.0 (run R50) against this run at each grade, written by ``runs/r43/compare.py`` from
the sign-off reports and the flat, target and crossing logs. Setup is at SS with 5% derates,
hold at FF. R50's power at 1,125 MHz counts each partition at the 1,250 MHz figure (run R54).

.. list-table::
   :header-rows: 1

   * - Figure
     - R50, 1,125 MHz
     - R55, 1,125 MHz
     - R50, 1,250 MHz
     - R55, 1,250 MHz
   * - sign-off, partition
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, partition (ps)
     - +0.7
     - +0.7
     - +0.5
     - +0.5
   * - hold, partition (ps)
     - +4.1
     - +4.1
     - +4.1
     - +4.1
   * - SLVT share, partition
     - 26.9%
     - 26.9%
     - 26.9%
     - 26.9%
   * - placed cells, partition
     - 15,644
     - 15,644
     - 15,644
     - 15,644
   * - standard-cell area, partition (um²)
     - 2,312.2
     - 2,312.2
     - 2,312.2
     - 2,312.2
   * - workload power, partition (mW)
     - 6.830
     - 6.830
     - 7.639
     - 7.639
   * - sign-off, top
     - PASS
     - PASS
     - PASS
     - PASS
   * - setup, top (ps)
     - +100.2
     - +153.5
     - +40.9
     - +67.3
   * - hold, top (ps)
     - +5.3
     - +2.3
     - +5.3
     - +2.3
   * - SLVT share, top
     - 8.4%
     - 3.8%
     - 8.4%
     - 3.8%
   * - placed cells, top
     - 38,938
     - 38,132
     - 38,938
     - 38,132
   * - standard-cell area, top (um²)
     - 6,177.0
     - 6,128.1
     - 6,177.0
     - 6,128.1
   * - workload power, top (mW)
     - 58.682
     - 55.436
     - 61.734
     - 61.725
   * - flat func setup at SS (ps)
     - +87.4
     - +97.2
     - +11.0
     - +11.0
   * - flat func hold at FF (ps)
     - +4.6
     - +5.4
     - +4.6
     - +5.4
   * - flat shift hold at FF (ps)
     - +7.5
     - +7.5
     - +7.5
     - +7.5
   * - worst crossing (ps)
     - +4.6 (hold, band3_clk_h to clk_s)
     - +5.4 (hold, band0_clk_h to clk_s)
     - +4.6 (hold, band3_clk_h to clk_s)
     - +5.4 (hold, band0_clk_h to clk_s)
   * - worst skew (ps)
     - 65.4
     - 80.6
     - 65.4
     - 80.6
   * - clk_s insertion (ps)
     - 508.4
     - 538.3
     - 508.4
     - 538.3
   * - divided clocks' insertion (ps)
     - 513.8
     - 551.2
     - 513.8
     - 551.2

Hand-off (run R56)
------------------

In the same checkout ``make handoff`` wrote the views once and the plain constraints of both
modes for each grade in 46 s: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, pin and chain
reports of both levels, and ``<level>_1125.{func,shift}.sdc`` and ``<level>_1250.{func,shift}.sdc``.
Its view check passed, with every model of the partition within 1.34 ps of its routed layout
(3,760 values at each corner, limit 3 ps). ``make hold-buffers-compare`` counted 10 scan-path
hold buffers in the partition and 10 at the top (660 and 4,736 in release 1.1, 98.5% and 99.8%
fewer), and 1,116 hold buffers at the top in all, against 1,025 in R50.

What was not run
----------------

The hop estimate compares the planned stage of the din hops, the port buffer and its wire, and
leaves out the hold delay that the repair adds ahead of the buffers of bands 3 and 2. The top's
IR drop and power of R50 at 1,125 MHz were not run again with the right partition figure; this
run gives them for release 2.1.
