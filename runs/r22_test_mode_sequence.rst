Test-mode entry and exit
========================

Run R22 checks the sequence by which test_mode may change. Synthesis warned that test_mode
reaches the clocks of 20 registers by two ways (``tools/log_excerpts.rst``). The cause is the
eight clock muxes that test_mode selects: an edge or a runt pulse comes out of a mux whose
select changes while its inputs differ. The dividers keep running while rst_n is low, so
the earlier rule, that test_mode changes only while both resets are asserted, did not keep
the divided clocks quiet. Every divider stands at 0 only in the divider reset window after a
release of rst_n.

Sequence and checks
-------------------

The integration guide (Scan) now changes test_mode only with both resets asserted, every
clock stopped low and every divider at 0, by giving exactly K clock edges after a release of
rst_n: clk_s edges at entry, scan_clk edges at exit. The testbench
``tests/mode/tb_mode_change.sv`` runs entry, a shift, exit and a power-up reset four times in
one simulation, with 300 to 303 shift cycles so that the dividers leave the shift in each of
their phases. At every change of test_mode it checks that both inputs of all eight muxes are
low and that no mux output rises, and after each exit it counts the clock edges of the last
100 clk_s cycles.

Results
-------

The RTL runs are from commit cfcf468, the netlist runs from commit ee1ab49 on the routed
netlists of both levels of run R21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - RTL
     - Routed netlists
   * - ``make mode-change``, K = 20 at entry and exit
     - PASS, 8 muxes quiet at 8 changes
     - PASS
   * - ``make mode-change-bad``, exit window left out
     - fails as it must, 3 of 4 exits loud
     - fails, 4 of 4 exits loud
   * - sweep of K from 0 to 40 at entry
     - quiet for 15 to 30, 34 and 38
     - the same
   * - sweep of K from 0 to 40 at exit
     - quiet for 15 to 30, 34 and 38
     - the same

::

    mode: entry quiet for K = 15 to 30, 34, 38
    mode: entry window 15 to 30
    mode: exit quiet for K = 15 to 30, 34, 38
    mode: exit window 15 to 30
    mode: sweep of 82 runs took 26 s, logs in build/sims/mode/sweep
    mode: PASS

At 34 and 38 all dividers have left reset together and pass 0 every fourth edge, so these
counts are quiet by the dividers' period and not by the reset window. The guide gives 15 to
30 and recommends 20. In the doctored RTL run a loud mux had clk_a high and a rising edge on
its output. In the netlists the divider flops are scan flops and leave the shift unknown, so
every exit without the window was loud.

Not checked: a change of test_mode with a clock running, which the sequence forbids, and the
glitch behavior of the mux cells with timing, which a zero-delay simulation cannot show. The
check is that the inputs are equal, not that the cells are glitch-free. The netlist sweep
took 929 s and is not part of CI. ``make mode-change-checks``, which CI runs, takes the
RTL runs, the doctored run and the RTL sweep.
