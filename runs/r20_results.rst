Crossings, dividers and kernel swaps
====================================

Run R20 gathers the evidence for the two results that the design must show, from the release
run R17 (commit c5617ab) and the testbench runs of that commit.

Every path among clk_s, clk_h and clk_q at its edge relation
-------------------------------------------------------------

No constraint file of either level or mode, nor the flat set, puts a clock group, a false
path or a multicycle between clk_s, clk_h, clk_q and the band clk_h clocks, so there is no
multicycle and no enable to assert. The crossing report of the flat design (``make
crossing-report``, run by ``make signoff``) timed every pair at SS and FF and compared the
timer's requirement with the edge relations of Ironstone-NDC specification (Clock
crossings). It passed on 42 pairs, 14 of which time paths (each band clk_h counts as a clock of its
own).

::

    clk_s       -> clk_h        setup   801 +  58 ends    203.9 (rise 888.888 -> rise 1777.776)  hold ... PASS
    clk_h       -> clk_s        setup   468 +  56 ends     79.8 (rise 0.000 -> rise 888.888)     hold ... PASS
    clk_q       -> clk_h        setup   181 +  70 ends    348.5 (rise 0.000 -> rise 1777.776)    hold ... PASS
    crossing: PASS, 42 clock pairs, report build/flat/crossing_flat/summary_SS.rpt
    crossing: PASS, 42 clock pairs, report build/flat/crossing_flat/summary_FF.rpt

The specification's table Timed crossings in the final layouts gives each pair's endpoint
count, edges and slack. The worst are clk_h to clk_s setup at +79.8 ps and clk_s to clk_h
hold at +7.0 ps. The crossing list in the same section was checked by the crossing monitor
on every testbench run, and its one race (cap_we, run R12) is fixed.

Dividers in phase and one edge for a kernel swap
------------------------------------------------

The testbench runs dividers and swaps pass on the RTL, in sign-off's bench check (17 of 17
items at the top in run R17) and in its gatesim check on the synthesized and final netlists
(24 of 24 items). dividers resets the design at power-on, in mid-traffic, in mid-capture and
at five points of a kernel swap, and checks at the ports that word 0 of every band's capture
holds the same input cycle. swaps runs five swaps in a row, a swap inside a capture, a reset
at 13 points one cycle apart across a swap's apply and a swap right after a reset, and
checks that every band switches on the same output cycle. The probe build (``make
bench-probes``, in CI) adds, on the RTL, a comparison of all five dividers and of kern_apply
at every band's coefficient registers on every clk_s cycle, and was seen failing on a top
whose band 3 divider leaves reset one cycle late.

In the flat timing of run R17, the reset chains to all five dividers and kern_apply to all
four bands meet setup at SS and hold at FF.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Path
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Arrival spread at SS (ps)
   * - kern_apply to the four bands
     - +525.1
     - +60.3
     - 46.0
   * - div_rst to the five divider registers
     - +271.7
     - +181.1
     - 47.4
   * - div_rst to the div_rst registers
     - +519.6
     - +50.4
     - 127.6
   * - rst_s to the rst_s registers
     - +502.0
     - +47.9
     - 141.0

The spreads stay well inside a clk_s period, so the swap and every divider's release land on
one edge in every band.
