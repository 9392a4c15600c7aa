Lock-step run of release 1.1 against release 1.0
================================================

Run R24 is ``make lockstep`` on the gated RTL of commit 784c3a4, 4 threads, with the clock gates of release
1.1 in the RTL and release 1.0 read from commit 3fa0ad2. All twelve testbench runs passed with
no mismatch in 17 s. ``make lockstep-bad`` failed on its doctored copy, as it must.

::

    lockstep: run              cycles    idle  writes  fits shifts         read data from  mismatches     s  result
    lockstep: train_band3        4531    1546      10     1 276            -                        0   1.5  PASS
    lockstep: train_known        4915    7229      30     3 12 -16 -244    957157                   0   4.1  PASS
    lockstep: errors            17383    3408      31     2 168 0          -                        0   1.8  PASS
    12 passed, 0 failed
    lockstep-bad: the lock-step run failed on the doctored design, as it must

The nine runs without a fit were compared on every clk_s cycle from the end of the first
reset. Five fits ended between 244 cycles earlier and 276 cycles later than in release 1.0,
within one revolution of the factor ring (324 cycles), and wrote the same kernel words in the
same order. In train_known the testbench's KERN_CMD read after the third fit reached release
1.0 while its fit still ran and was refused there, so apb_prdata was not compared for the
rest of that run. Netlist simulations (Lock-step run of release 1.1 against release 1.0)
gives the figures of every run.

A trainer gate without done in its enable is not visible to the lock-step run. It was tried
on train_band3, where the run compared without a mismatch and only the trainer's assertion
failed.
