Trainer arithmetic
==================

The trainer fits the kernel of one band to a capture. It solves a regularized least-squares
problem by square-root-free Givens rotations, in a linear array of one boundary cell and two
internal cells after the array of An Embedded Hardware Architecture for GPC-on-Chip Applied
to Automotive Active Suspension Systems (Section IV). The cell equations there keep every
stored row unnormalized. Here every row of the factor is kept at a unit diagonal, so the
boundary cell divides once per row and back-substitution needs no division. With one
regressor, λ = 1 and one row (x = 2, target 3) the stored element becomes 1.2, which is the
answer.

Everything below is bit exact. The model in ``model/trainer.py`` follows it line by line,
and the RTL (``ndc_trainer`` and its units) gives the same kernel word for every input.


Fit problem
-----------

A fit of band b reads samples n = 0 to L − 1 of the last capture of band b (the own sample
x[n]) and of band b + 1 (the neighbor sample y[n], zero for band 3). L is the length input,
taken as 16 when it is smaller and as 2,048 when it is larger.

Each sample from n = TAPS − 1 on gives one row of N = 9 + 3·TAPS columns. The first
TAPS − 1 samples only fill the tap history. Let R = N − 1 = 8 + 3·TAPS be the number of
regressors.

.. list-table::
   :header-rows: 1

   * - column c
     - value (16-bit integer v)
   * - 2m (m = 0 to 3)
     - cosine of tone m at phase inc_m·n, zero when tone_en[m] is low
   * - 2m + 1
     - sine of tone m at the same phase, zero when tone_en[m] is low
   * - 8 + t·TAPS + k
     - basis term t (0 square, 1 cube, 2 neighbor product) of sample n − k, times 256
   * - R
     - the own sample x[n] (target)

The basis values are those of the band (rnd8 and rprod of the specification, each
saturated to ±127), so column 8 + i holds the regressor of kernel coefficient i. The phase
of sample n is inc_m·n modulo 2^32, counted from sample 0 of the capture, primed samples
included.

Every column value v enters the array as ``v << 13``, which makes a full-scale value 1.0 in
the element format below. The fit minimizes the sum of squared target errors over all rows
plus λ times the sum of squared basis weights and 2^-10, the floor of λ, times the sum of
squared tone weights (with the exceptions in Release rows). The tone weights are about as
large as the tones themselves. A penalty of λ on them would shrink the fitted tones, and the
cube columns, which contain the fundamentals, would take up the difference, so the replica
would remove part of each tone and add cube terms. The weight β of basis column 8 + i, in
element units, gives the kernel coefficient ``coef[i] = round(β·2^14)``. This is 64 times
the least-squares weight of the 8-bit basis value predicting the target in sample LSBs,
which is what the band's replica ``(sum + 32) >>> 6`` needs.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - incoming row element x, factor element r, solution β
     - 32-bit two's complement with 28 fraction bits (range −8 to 8), saturated after every
       update
   * - diagonal weight d
     - 28-bit unsigned mantissa from 2^27 to 2^28 − 1 and a signed exponent
   * - row weight w (δ of the square-root-free rotation)
     - 16-bit signed mantissa and a signed exponent, or zero, positive on a sample row and
       negative on a release row
   * - rotation weight s
     - 16-bit signed mantissa with 15 magnitude bits and a signed exponent
   * - multiplier operand
     - 16-bit signed mantissa
   * - λ
     - lambda·2^-10, lambda taken as 1 when it is 0
   * - coefficient
     - 10-bit two's complement, saturated to −512 to 511

Stored elements are fixed point. Every multiplier operand is a 16-bit mantissa with an
exponent of its own, taken from the stored value by normalization, so the floating-point
blocks are single elements. An element keeps 12 fraction bits below the mantissa at full scale
and more when it is small. Updates of 2^-16 relative to a full-scale element therefore still
change it, which a 2,048-sample fit needs.

The λ floor is one LSB of the lambda input (λ = 2^-10). A zero column (band 3's neighbor
products, a disabled tone) then leaves its diagonal at λ and its rotation weight at exactly
zero, where a zero λ would divide zero by zero.


Primitives
----------

The pseudo-code uses unbounded integers, ``>>`` is an arithmetic shift (floor) and ``<<`` is
exact.

.. code-block:: python

   def bits(v):                       # magnitude bits below the sign bit
       return v.bit_length() if v >= 0 else (~v).bit_length()

   def normalize(v, width=16):        # v ~ m * 2**k, m truncated to width bits
       k = bits(v) - (width - 1)
       return (v >> k, k) if k > 0 else (v << -k, k)

   def shift_round(v, s):             # v * 2**-s, rounded half up
       return (v + (1 << (s - 1))) >> s if s > 0 else v << -s

   def sat32(v):
       return min(max(v, -2**31), 2**31 - 1)

``normalize(0)`` gives a zero mantissa. A mantissa from ``normalize`` of a nonzero value has
exactly 15 magnitude bits.


Internal cell
-------------

For row i, the internal cells take the pivot mantissa and exponent (pm, pe) and the rotation
weight (sm, se) from the boundary cell. For each column j > i they update the incoming
element x[j] and the stored element r[i][j], two columns per cycle.

.. code-block:: python

   def rotate(x, pm, pe, r):                      # x - pivot * r
       rm, rk = normalize(r)
       return sat32(x - shift_round(pm * rm, -(pe + rk)))

   def update(r, sm, se, x):                      # r + s * x (x already rotated)
       xm, xk = normalize(x)
       return sat32(r + shift_round(sm * xm, -(se + xk)))

   x[j] = rotate(x[j], pm, pe, r[i][j])
   r[i][j] = update(r[i][j], sm, se, x[j])


Boundary cell
-------------

The boundary cell holds nothing of its own. For row i it takes the rotated pivot x[i], the
stored diagonal d[i] = (dm, de) and the row weight w = (wm, we), which is (2^14, −14) for
every new sample row and the release weight below for a release row. It also keeps a flag,
touched, which is cleared for every new row. Real values are mantissa·2^exponent.

.. code-block:: python

   # pivot
   pm, pk = normalize(x[i])
   pe = pk - 28

   # weighted pivot t = w * pivot
   tm, tk = normalize(wm * pm)
   te = tk + we + pe

   # new diagonal d' = d + t * pivot, truncated, smaller on a release row
   u = tm * pm                                    # negative on a release row
   if u == 0:
       nm, ne = dm, de
   else:
       um, uk = normalize(abs(u), 29)
       ue = uk + te + pe
       if de >= ue:
           nm = dm - (um >> (de - ue)) if u < 0 else dm + (um >> (de - ue))
           ne = de
       elif u < 0:
           nm = 0
       else:
           nm, ne = um + (dm >> (ue - de)), ue
       if nm >= 2**28:
           nm, ne = nm >> 1, ne + 1
       while 0 < nm < 2**27:
           nm, ne = nm << 1, ne - 1

   # a release row stops where it would take a diagonal below 2**-10
   stop = u < 0 and (nm <= 0 or ne < -37)
   if stop:
       nm, ne = dm, de
   first = u < 0 and not touched
   error = stop and touched                       # sets the error output
   touched = touched or u < 0

   # rotation weights c = d / d' and s = t / d', one division
   def divide(a, b):                              # a, b near 2**27
       if a == 0:
           return 0, 0
       e = 1 if a < b else 0
       return min((a << (14 + e)) // b, 2**15 - 1), e

   cq, ce = divide(dm, nm)
   sq, sx = divide(abs(tm) << 13, nm)
   sm = 0 if stop or first else -sq if tm < 0 else sq
   se = te - 13 - ne - 14 - sx
   c_exponent = de - ne - 14 - ce

   # next row weight w' = w * c, flushed to zero under 2**-48
   wm2, wk = normalize(wm * cq)
   we2 = wk + we + c_exponent
   w = (0, 0) if stop or wm2 == 0 or we2 < -62 else (wm2, we2)

   d[i] = (nm, ne)

A factor starts with every r[i][j] = 0 and every d[i] = ``normalize(max(lambda, 1), 29)``
with its exponent lowered by 10. For each row the boundary cell runs rows i = 0 to R − 1 in
order, and the internal cells run columns j = i + 1 to R of row i after it.


Release rows
------------

After the last sample, one release row for each tone column c = 0 to 7 takes λ off the tone
weights down to the floor. Element c of the row is 0.5 (value 0x4000) when tone ⌊c/2⌋ is
enabled, and every other element is zero. Its weight is negative, so that 0.25·w removes
λ − 2^-10 from the penalty on column c.

.. code-block:: python

   a = max(lambda, 1) - 1                         # 15 bits are kept
   w = (-(a >> 1), -7) if a >= 2**15 else (-a, -8)

For an even lambda above 0x8000 the dropped bit leaves the tone weights at 2^-9 rather than
2^-10. At the floor the weight is zero and the release rows change nothing, as does the
all-zero row of a disabled tone.

A release row is rotated through the factor like a sample row. Rows above c see a zero pivot.
Row c is the first that it changes (the flag first), and it lowers the diagonal of row c and
of the rows below. The rotation weight s of row c is zero, so row c keeps its elements,
because nothing reads them again. Its diagonal can fall by a factor of up to lambda, and its
elements would grow as much where the tone's column is nearly zero (a tone at half the sample
rate has a sine column of about one LSB).

The diagonal of every row is at least λ after the samples, so in exact arithmetic a release
leaves at least 2^-10. Where the tone's column nearly repeats earlier ones (two tones at one
increment) the truncated updates can take row c below that. The release row then stops at row
c, which keeps its diagonal, so that tone column keeps the penalty λ. A release row that would
take a later row below 2^-10 stops there as well and sets the error output.

The tone rows keep λ while the samples are rotated in, which holds the elements of the tone
rows within range during the first samples.


Back-substitution and quantizer
-------------------------------

Only the basis weights are solved, from the last row up, after the release rows. The tone rows are not needed,
because the factor is upper triangular and the tones come first.

.. code-block:: python

   for i in range(R - 1, 7, -1):
       acc = r[i][R]
       for j in range(i + 1, R):                  # ascending
           bm, bk = normalize(beta[j])
           acc = rotate(acc, bm, bk - 28, r[i][j])
       beta[i] = acc

   coef[i] = min(max(shift_round(beta[8 + i], 14), -512), 511)   # i = 0 .. 3*TAPS-1

Coefficient i is placed at kernel word bits [10i+9:10i], as in the band.

The error output is set when any saturation happened during the fit (an x or r element, a
back-substitution value or a coefficient) or a release row stopped below its own row. The kernel word is written in every case, with the
saturated values.


Tone generator
--------------

The quarter-wave table holds 256 entries at half-step offsets,
``SINE[k] = round(32767·sin(2π(k + 0.5)/1024))``, so a mirrored lookup lands on a table point
as well. ``rtl/ndc_sine_table.sv`` is generated from it by ``model/gen_sine_table.py``. The
table alone leaves a phase error of up to π/1024, which at −13 dBFS per tone is a spur of
about 20 LSB. That spur correlates with the basis terms and moved the fitted coefficients by
tens of steps, so each value gets a first-order correction from the mirrored entry.

.. code-block:: python

   q = phase[31:30]; k = phase[29:22]; e = phase[21:11] - 1024
   a = 255 - k if q[0] else k
   s0 = -SINE[a] if q[1] else SINE[a]             # sine at the table point
   c0 = -SINE[255 - a] if q[0] ^ q[1] else SINE[255 - a]
   step = 6*e + (e >> 2) + (e >> 5)               # e * 2*pi
   sine = clamp(s0 + shift_round(step * (c0 >> 6), 15), 32767)
   cosine = clamp(c0 - shift_round(step * (s0 >> 6), 15), 32767)

``clamp(v, 32767)`` limits v to ±32767. The largest error against an exact sine is 1.3 LSB.


Interface and sequence
----------------------

The trainer (``ndc_trainer``) runs on clk_q and is reset by rst_s.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - use
   * - start
     - in
     - 1
     - one-cycle fit start
   * - band, set
     - in
     - 2, 7
     - band to fit (used by the top to select the captures) and kernel set to write
   * - length, lambda
     - in
     - 12, 16
     - FIT_LEN and FIT_LAMBDA
   * - tone_en, tone_inc
     - in
     - 4, 128
     - tone enables and the four 32-bit phase increments, tone m in bits [32m+31:32m]
   * - busy, done, error
     - out
     - 1 each
     - fit running, one-cycle end pulse, saturation during the last fit
   * - cap_rd_req, cap_rd_index
     - out
     - 1, 11
     - capture sample read
   * - cap_rd_ack, cap_rd_own, cap_rd_nb
     - in
     - 1, 16, 16
     - read acknowledge with the samples of the band and of the band above
   * - kern_wr_req, kern_wr_set, kern_wr_data
     - out
     - 1, 7, KSET_W
     - kernel word write
   * - kern_wr_ack
     - in
     - 1
     - write acknowledge

The inputs set, length, lambda, tone_en and tone_inc are read during the whole fit and must not
change while busy is high, which the register file ensures by refusing writes to them.

A start pulse while busy is low begins a fit, and busy rises on the next clk_q edge. A start
while busy is high is ignored. At the end, done is high for one cycle, in the first cycle in
which busy is low again. error is valid from that cycle until the next start.

Capture reads are four-phase. The trainer raises cap_rd_req with cap_rd_index stable, takes
cap_rd_own and cap_rd_nb in the first cycle in which cap_rd_ack is high, lowers cap_rd_req,
and starts the next read only after cap_rd_ack is low. Indices 0 to L − 1 are read once each,
in order. The kernel write is four-phase in the same way, with kern_wr_set (the set input)
and kern_wr_data (bits [KSET_W−1:0] of the word) stable while kern_wr_req is high. done
follows the fall of kern_wr_ack.

rst_s stops a fit at once, lowers both requests and clears busy and error.


Schedule
--------

The factor elements circulate in a ring of P slots of two elements, which moves one slot
every cycle, so the stored factor needs no hold multiplexers. Row i takes
h_i = ⌈(R − i)/2⌉ consecutive slots from slot S_i (S_0 = 0, S_i+1 = S_i + h_i), and element
r[i][j] sits in slot S_i + ⌊(j − i − 1)/2⌋, lane (j − i − 1) mod 2. The pipeline registers
of the two internal cells, one cell per lane, are four of the ring's slots. P is the sum of all
h_i.

Each row of the fit takes R + 1 turns of the ring. In the first turn the row is formed and
the boundary cell computes the weights of factor row 0. In turn i + 1 the slots of factor
row i pass the internal cells, and the boundary cell computes the weights of row i + 1 from
the first rotated element. A fit therefore takes

- up to P cycles to reach slot 0, then P cycles to clear the factor,
- P cycles for each of the TAPS − 1 primed samples,
- (R + 1)·P cycles for each of the L − TAPS + 1 sample rows and the eight release rows,
- at most (3·TAPS·(3·TAPS + 1)/2 + 1)·P cycles of back-substitution, one element per turn,
- the kernel write handshake.

.. list-table::
   :header-rows: 1

   * - TAPS
     - R
     - P
     - clk_q cycles per sample
     - 2,048-sample fit
   * - 1
     - 11
     - 36
     - 432
     - 3.2 ms
   * - 2
     - 14
     - 56
     - 840
     - 6.1 ms
   * - 3
     - 17
     - 81
     - 1,458
     - 10.7 ms

These counts hold while each capture read is acknowledged within R·P cycles, since the next
sample is read while the current one is rotated. A pass waits for a later turn when its
weights are not ready, which does not happen at TAPS = 1 to 3. A fit of L samples ends within
(L + 11)·(R + 1)·P clk_q cycles after the core executes the fit start, the capture reads and
the kernel write included, which you can use as a watchdog bound (22,680 cycles for L = 16
at TAPS = 2 and 39,366 at TAPS = 3).


Model and checks
----------------

``model/trainer.py`` takes the own and neighbor samples as files of 16-bit hex values, one a
line, and prints the coefficients, the error flag and the kernel word.

.. code-block:: console

   $ python3 model/trainer.py --own own.hex --neighbor nb.hex --length 64 \
         --lambda 0x400 --tone-enable 0x7 --tone-increments 0x0A3D70A4,0x1EB851EC,0x33333333,0

Its ``fit`` function returns the same three results for use in a test generator.

``model/check_trainer_precision.py`` fits synthetic 2,048-sample captures, each of three
tones at −16.5 to −12 dBFS with random phases, the distortion of a random kernel within ±60
and noise at −60 dBFS. It compares the coefficients with a double-precision solution of the
same rows and penalties, and fails when a fit ends with an error or any coefficient is more
than one quantization step away. It fits four captures unless you give ``--captures``, and
takes TAPS from the RTL package unless you give ``--taps``.

.. list-table:: Largest coefficient error against double precision over ten captures (run R57)
   :header-rows: 1

   * - λ
     - TAPS = 1
     - TAPS = 2
     - TAPS = 3
   * - 4.0 (lambda 0x1000)
     - 0.96
     - 0.94
     - 0.64
   * - 1.0 (lambda 0x0400)
     - 0.84
     - 0.93
     - 0.62
   * - 2^-2 (lambda 0x0100)
     - 1.08
     - 1.06
     - 0.87
   * - 2^-4 (lambda 0x0040)
     - 1.09
     - 1.38
     - 1.29
   * - 2^-6 (lambda 0x0010)
     - 1.08
     - 1.80
     - 1.77
   * - 2^-10 (the floor)
     - 1.08
     - 1.53
     - 2.35

The errors are in quantization steps and include the rounding of the model's own
coefficient. With a small λ the three taps of each term are nearly collinear, so the
solution is sensitive to the 16-bit mantissas. Over 200 captures at λ = 1.0 (run R60) the
largest errors are 1.48, 1.28 and 1.15 steps at TAPS = 1, 2 and 3, and 2 to 6% of captures
exceed one step.

``model/check_trainer_cancellation.py`` builds four bands of three tones at −14 to −11 dBFS
with random phases, noise uniform within ±57 LSB and the distortion of a random kernel within
±100, so that the band's own replica of that kernel removes it exactly. It fits one band over
2,048 samples at λ = 1.0, applies the fitted kernel through the band arithmetic, and fails
when a fit ends with an error or the corrected output carries more distortion and noise
against the clean tones than the input does. It runs four captures unless you give
``--captures``.

.. list-table:: Distortion left by the fitted kernel over ten captures at TAPS = 3 (run R57)
   :header-rows: 1

   * - λ
     - least
     - median
     - largest
     - fits that added distortion
   * - 4.0 (lambda 0x1000)
     - 4.7%
     - 9.9%
     - 40.8%
     - 0
   * - 1.0 (lambda 0x0400)
     - 1.4%
     - 4.9%
     - 40.1%
     - 0
   * - 2^-2 (lambda 0x0100)
     - 0.4%
     - 2.0%
     - 54.6%
     - 0
   * - 2^-4 (lambda 0x0040)
     - 0.3%
     - 2.0%
     - 119.7%
     - 1
   * - 2^-6 (lambda 0x0010)
     - 0.7%
     - 2.9%
     - 255.5%
     - 1
   * - 2^-10 (the floor)
     - 0.9%
     - 4.0%
     - 403.2%
     - 2

Use λ = 1.0. Over 200 captures at λ = 1.0 every fit removed distortion and left at most 71%
of it, and the coefficients were within 1.5 steps of double precision (run R60). λ = 2^-2 also
removed distortion in all 200 and leaves less in most captures, but its worst fit left 86%,
and its errors reach 1.8 steps, with 3.5 to 11% of captures over one step. Below 2^-2 some
fits add distortion, and λ = 4.0 leaves about twice the distortion of λ = 1.0. A smaller λ
cancels more in most captures, but the basis is computed from the noisy sample, so the cube
columns pick up part of the noise, and with little penalty some fits put the cube
coefficients far from the kernel and add distortion. That bias is the same in double precision.

``make trainer-unit`` runs six short fits through the RTL and a 2,048-sample fit at λ = 1.0
of a capture built as in the cancellation check. The short fits are three tones, band 3 with
two tones at the λ floor, clipped samples that saturate, three tones at lambda 2 (the smallest
release weight) and at 0xFFFE (a truncated one), and a repeated tone at 0xFFFF whose release
rows stop at their own rows. It compares each kernel word and error flag
with the model, and holds each fit to the watchdog bound of the schedule.
