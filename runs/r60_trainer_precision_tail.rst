Trainer precision over 200 captures
===================================

Run R60 repeats the trainer's precision and cancellation checks of run R57 over 200 captures
for each TAPS at λ = 1.0 and λ = 2^-2, on the model of commit 76f8ff3 (the same trainer as
release 2.2). Run R57 fitted ten captures for each λ and found every coefficient within one
quantization step of double precision at λ = 1.0, which the specification and Trainer
arithmetic then stated as a property of such captures. Over more captures that does not hold.

Command, from commit 76f8ff3, with eight checks at a time::

   python3 runs/r60/precision_tail.py --out build/r60_tail --jobs 8

The script runs ``model/check_trainer_precision.py --captures 25`` with seeds 10 to 17 at
TAPS = 1, 2 and 3, and ``model/check_trainer_cancellation.py --captures 25`` with seeds 20 to
27 at TAPS = 3, for each λ, and summarizes the logs. It stops when a log does not hold one
line for each capture. The captures are of the kind that the checks describe (Trainer
arithmetic, Model and checks). With ``--captures 10 --seed 1`` the precision check gives run
R57's 0.84, 0.93 and 0.62 steps, so the model and the method are unchanged.

Results
-------

.. list-table:: Coefficient error against double precision, 200 captures for each TAPS
   :header-rows: 1

   * - λ
     - TAPS
     - largest error (steps)
     - captures over one step
     - median of each capture's largest error
   * - 1.0 (lambda 0x0400)
     - 1
     - 1.48
     - 12
     - 0.49
   * - 1.0
     - 2
     - 1.28
     - 4
     - 0.51
   * - 1.0
     - 3
     - 1.15
     - 6
     - 0.56
   * - 2^-2 (lambda 0x0100)
     - 1
     - 1.79
     - 22
     - 0.48
   * - 2^-2
     - 2
     - 1.31
     - 7
     - 0.55
   * - 2^-2
     - 3
     - 1.34
     - 16
     - 0.61

.. list-table:: Cancellation, 200 captures at TAPS = 3 (distortion left by the fitted kernel)
   :header-rows: 1

   * - λ
     - least
     - median
     - largest
     - fits that added distortion
   * - 1.0
     - 0.3%
     - 7.2%
     - 71.4%
     - 0
   * - 2^-2
     - 0.1%
     - 4.1%
     - 85.5%
     - 0

No fit ended with an error. The largest error at λ = 1.0 is capture 9 of seed 16 at TAPS = 1,
whose first coefficient the model rounds to −9 against −10.479 in double precision::

   coef  known     double  model   error
      0    -19    -10.479     -9   1.479

Ten captures understate the tail, so the documents now give the 200-capture figures at
λ = 1.0. λ = 2^-2 also removed distortion in every fit, so the advice of λ = 1.0 rests on
both checks together. At λ = 1.0 the worst fit leaves less distortion (71% against 86%), and
fewer captures exceed one step (2 to 6% against 3.5 to 11%).

Unchecked
---------

The precision check in CI fits four captures with seed 1 and still passes. Over these seeds it
fails in 14 of the 24 runs at λ = 1.0, each time on one to four captures over one step. The
one-step bound of the specification (DR21) is therefore met by 94 to 98% of such captures, not
all, and stays open. No other λ was run over 200 captures, and no capture went through the RTL.
