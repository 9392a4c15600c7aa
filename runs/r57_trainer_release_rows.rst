Release rows for the trainer's tone weights
===========================================

Run R57 measures the trainer's fit before and after the release rows (commit b8ad746) on the
bit-exact model, the RTL unit bench and the top testbench. Before the change, λ was the
initial weight of every diagonal of the factor, so the fit penalized the eight tone weights
as much as the basis weights. The tone weights are about as large as the tones, the ridge
shrank them, and the cube columns, which contain the fundamentals, took up the difference.
Subtracting the replica then removed part of each tone and added cube terms.

Cause and fix
-------------

Starting the tone rows at the λ floor removes the bias, but their first rows then take
elements out of the ±8 range: 13.9 on the four-tone case train_known at λ = 2^-6, and up to
22 on random tones and samples, with incoming elements up to 24.5. The trainer therefore
keeps every diagonal at λ while the samples go in, and rotates one release row for each tone
column after the last sample (element 0.5, weight −(lambda − 1)·2^-8). That takes λ − 2^-10
off the tone columns, so the tone weights carry only the floor, and the elements stay within
range. At the floor the release weight is zero and the rows change nothing, so the expected
words of train_band3 and train_clipped, both at the floor, are unchanged.

A review of the release rows on the model (DR69 to DR74) showed three cases that set the fit
error on a good kernel or left a coefficient 1.31 steps off: a tone at half the sample rate,
whose own row's elements grew about 1,024 times in its release, and a repeated tone at lambda
0x6000 to 0xFFFF, whose release took its own diagonal to or below zero. A release row now
leaves its own row's elements, and stops where it would take its own diagonal below 2^-10, so
that column keeps λ. The three cases then end without an error, within 0.61 step of double
precision. Neither change moves a kernel word of the captures below.

Commands, from commit 13d7da5, except the first column of the first table, which ran the same
check against the model of commit f9aed05::

   python3 model/check_trainer_cancellation.py --captures 4
   python3 model/check_trainer_cancellation.py --captures 10 --lambda L
   python3 model/check_trainer_precision.py --captures 10 --taps T --lambda L
   make trainer-unit trainer-model-bad
   signoff run signoff/ndc_top.toml -j 8 --only lock,design,bench,coverage,mutants

Results
-------

.. list-table:: Cancellation at λ = 1.0, 2,048 samples, TAPS = 3 (distortion and noise after
   correction, against the input's)
   :header-rows: 1

   * - capture
     - f9aed05
     - b8ad746
   * - 0 (band 0)
     - 374.8%
     - 48.7%
   * - 1 (band 1)
     - 998.6%
     - 46.9%
   * - 2 (band 2)
     - 146.2%
     - 27.7%
   * - 3 (band 0)
     - 409.0%
     - 63.0%

In capture 0 the kernel built into the capture was {21, −4, 97, 82, −19, −36, 42, −98, 35}.
The previous model fitted {12, 3, 90, 433, 347, 113, 39, −87, 17}, and the mended one
{14, 2, 92, 41, −5, −21, 36, −81, 16}. The distortion left after correction fell from 550%
to 3.8% of the input's. The noise of the capture (about 1,080 LSB²) is the floor of the
second column.

The precision and cancellation tables over ten captures for λ = 2^-10 to 4.0 are given in
Trainer arithmetic (Model and checks). Only λ = 1.0 kept every coefficient within one step
of double precision at TAPS = 1 to 3 (largest 0.93 steps) and every fit below the input's
distortion. At λ = 2^-6 and below, one or two of ten fits added distortion, because the
basis is computed from the noisy sample and the cube coefficients then follow the noise. The
same bias is in the double-precision solution.

The RTL unit bench fitted seven captures, among them one of 2,048 samples at λ = 1.0 in
2,998,617 clk_q cycles, and every kernel word and error flag matched the model. The previous
RTL flagged a saturation on that fit and wrote another kernel. The top testbench passed its
17 runs. On train_known every one of the 96 fits ended without an error within one step of
the floating-point fit, and the replayed stream's distortion energy fell from 1,390,772 to
12,381.

Sign-off's coverage passed, and its mutant draw took 29 of 30 over all modules and 19 of 20
in the control logic. One survivor is new in effect: the sign test of bit 14 in
``product_signs`` of the boundary cell. It changes the count only of a product that leads at
bit 14 or below, and the release weight −(lambda − 1), the one operand that is not normalized,
gives such a product at lambda 2. The unit bench therefore fits at lambda 2 as well, and on a
copy of the RTL with that test inverted it failed that fit
(``FAIL kernel 0151a3f4c856bfec3b00ba7``, model ``00a18be7c0550f7c3a00fa3``).

Unchecked
---------

No test drives the release into a diagonal that is not positive, which sets the fit error.
In exact arithmetic a tone row's diagonal is at least λ after the samples, so the release
leaves at least the floor, and fits with equal tone increments at L = 16 to 512 and λ up to
0xFFFF did not reach it. The cancellation check's four-band captures were run on the model,
not through the top in simulation. The RTL is held to the model by the unit bench and the top testbench.
