Testbench and mutation runs
===========================

Run R7 is the testbench and the mutation check of the top at commit 7d55818, as the
sign-off command runs them (``signoff run signoff/ndc_top.toml --only design,bench`` and
``--only mutants``).

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 32 s
    figures: bench_samples_per_cycle=4 bench_latency_cycles=11 bench_latency_spread_cycles=0
    FAIL  mutants      1 of 2 items passed, 667 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)

.. list-table::
   :header-rows: 1

   * - figure
     - first bench
     - R7
   * - runs passing
     - 8 of 9 (reset_apb failed)
     - 9 of 9
   * - mutants caught, all
     - 22 of 30 (with the ID checks off)
     - 25 of 30
   * - mutants caught, control
     - 16 of 20 (with the ID checks off)
     - 19 of 20

Two faults were found on the way. The first bench failed reset_apb because an ID read that
starts in the first two pclk cycles after presetn rises meets the APB side still in reset,
held there by the two-flop synchronizer of presetn. The interface now allows up to two wait
states in that window only, and the bench checks exactly that. The mutation check's own
reading of the RTL failed every ID read: the simulator evaluated a net that read only
bench-driven pins once, at time zero, in that netlist. The APB decode now qualifies those
pins with the transfer start (commit 61f1569), and the baseline passes.

New checks then caught a quantizer that never clips high (a train_band3 case with a
saturating cube coefficient), a swap that never shows in STATUS (STATUS polled through the
end of three fits with automatic swap) and a wrong answer on a settled request.

The five survivors of the draw over all modules, and the one of the control draw, change
nothing that the ports can show, for the reasons in the testbench's README ("Mutants that no
run can catch"). The check's equivalence proofs did not settle them within its time limit.
The miss stands in ``signoff/pending``. The partition's own mutation draw is run by CI and
was not run separately here.
