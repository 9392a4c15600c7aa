Layouts after the capture fix
=============================

Run R16 is the pair of layouts built at commit d056bc0 (``make LEVEL=ndc_band gds views
final-report``, then the same for the top), after the capture fix of run R12, the merge fix
of run R14 and the grid and tree changes that run R15 called for. The top was judged by
``signoff run signoff/ndc_top.toml --only drc,lvs,routing,placement,macros,grid,antenna``
with the pending rows of LVS and DRC taken out of that checkout, so that both were judged.

Partition
---------

The capture fix changed the partition's netlist (14,329 cells after the scan flop swap) and
its outline, now 100.224 x 41.58 um at 57.8%. Routed, it missed clk_s setup by 0.6 ps on a
kern_data input that hold repair had buffered. A timing ECO stage now follows routing. It
extracts the routed wires, sizes the cells of paths under a 2 ps setup margin, buffers hold
misses, legalizes only the changed cells and routes their nets again, once for the
functional mode (both corners) and once for shift (fast corner).

::

    eco: routed setup -0.6 ps, hold 1.9 ps
    eco: 1 cells changed or moved
    eco: mended setup 2.5 ps, hold 1.9 ps

The partition's registers now sit 233 ps behind its clock pin at SS, against the 200 ps that
the top's tree stage had as a constant, so the tree stage reads the figure from the
partition's own report.

Top
---

Three changes of run R15 went into this build: a BUFx6f ahead of the divider registers, the
shift hold repair at the fast corner alone with a 20 ps margin, and SRAM via arrays of four
cuts. The shift ECO pass mended the one endpoint left (scan_in[8] into the APB side's first
scan flop).

::

    eco: ndc_top.shift.sdc at FF, routed setup 808.1 ps, hold -10.4 ps
    eco: mended setup 808.1 ps, hold 5.7 ps
    PASS  drc          3 of 3 items passed, 1450 s
    PASS  lvs          7 of 7 items passed, 298 s
    PASS  routing      6 of 6 items passed, 353 s
    figures: die_area_um2=52981 core_area_um2=51991 cell_area_um2=6587.1 wire_length_um=3.2303e+05

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run R15
     - Run R16
   * - top die, bounding box
     - 52,853 um²
     - 52,981 um²
   * - starting utilization
     - 52.0%
     - 51.8%
   * - clk_s setup at SS, flow
     - +82.6 ps
     - +76.4 ps
   * - shift hold at FF, flow
     - +2.0 ps
     - +5.7 ps, after one ECO buffer
   * - shift hold buffers
     - 8,475
     - 3,173
   * - DRC rules beyond stock blocks
     - M2.A.1, M2.S.6, M3.A.1, M3.S.6, M5.W.3
     - none
   * - LVS
     - not run
     - passes

The partition of this build had no whole sign-off run of its own, and the top's timing,
function and power checks were not run on it here. The release run (R17) judges both.
