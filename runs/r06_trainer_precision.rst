Trainer precision on a 2,048-sample fit
=======================================

Run R6 checks that a full-length fit keeps learning (``python3
model/check_trainer_precision.py``, part of ``make ci-model``, at commit 39a261e). The
script builds a 2,048-sample capture with two tones in the band and one above it, distortion
of known coefficients and noise near -60 dBFS, fits it with the bit-exact trainer model at
TAPS = 3 and with a double-precision least-squares solve of the same rows, and compares the
two coefficient sets in quantization steps.

::

    coef  known     double  model   error
       0     37     27.489     28   0.511
       3      9    146.023    146  -0.023
       6     24     41.480     41  -0.480
    precision: largest error 0.511 quantization steps
    precision: PASS

The model stays within 0.511 steps of double precision over all nine coefficients, against a
limit of one step. The stored factor and target elements keep 28 fraction bits because of
review finding DR21: with a 16-bit mantissa a stored element's LSB is about 2^-15, and at
-60 dBFS the update of a tone column falls below half an LSB after about 128 samples, so a
long fit would keep the result of its first samples only. No build with the shorter elements
was run. The check was seen to fail on a bad input: with the model's
coefficients scaled by 1.05 (``--scale 1.05``) it reports 6.977 steps and FAIL.

Note that the double-precision answer differs from the coefficients built into the capture
(146 against 9 for the first cube coefficient). The basis is formed from the noisy, distorted
sample, exactly as the band forms it, so the least-squares fit of the captured data is not
the distortion that was added. The check compares the hardware arithmetic with the exact
fit of the same rows, which is the question it answers. How well a fitted kernel cancels the
distortion is shown by the testbench's train_known run instead.
