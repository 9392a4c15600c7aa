Band placement
==============

Run R2 took the partition from synthesis through detailed placement at commit a923a13
(``make LEVEL=ndc_band report picture``, 4 threads). The scan flops are swapped in after the
floorplan, the chains are not stitched, and clocks are ideal.

Summary lines of ``reports/4_place_summary.rpt``::

    setup at SS with 5% derates, ideal clocks, placement parasitics
    worst input    path      4.9 ps to u_input.raw[53]$_SDFF_PP0_/D
    worst internal path     15.3 ps to u_kernel.term_sum[3][2][18]$_DFF_P_/D
    worst output   path     27.2 ps to dout[1]
    clk_s    WNS      4.9 ps  TNS        0.0 ps  failing endpoints 0 of 5201 timed
    clk_h    WNS    411.4 ps  TNS        0.0 ps  failing endpoints 0 of 202 timed
    core 3865.7 um2, cells 2249.6 um2 (14874), taps 15.0 um2, utilization 58.2% (58.6% with taps)
    Vt mix: LVT 2457 (16.5%), RVT 8726 (58.7%), SLVT 3691 (24.8%, limit 28%)

.. list-table::
   :header-rows: 1

   * - point
     - clk_s WNS (ps)
     - TNS (ps)
   * - after global placement, before repair
     - -122.7
     - -17,697.9
   * - after repair in detailed placement
     - +4.9
     - 0

The core is 98.1 x 39.4 um, sized from the cell area after the scan swap at 58%. Global
placement alone leaves 123 ps of negative slack, and the repair in the detailed placement
stage closes it with resized cells, SLVT among them, which end at 24.8% of the
cells. The limiting path is din_valid gating the 64 S1 data bits, a fan-out of 65 inside the
150 ps left after the 712 ps input budget.

Not checked in this run: hold (no clock tree), routing, and the scan chains.
