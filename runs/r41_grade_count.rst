1,250 MHz count of release 1.3
==============================

Run R41 counts what release 1.3 misses at the 1,250 MHz grade (clk_s 800 ps, clk_h 1,600 ps,
clk_q 3,200 ps, 3% setup uncertainty), before any change for it. It times release 1.3 in two
ways at commit 197fe13, whose constraints take the grade from ``NDC_GRADE``:

- release 1.3's own layouts (run R39's build of 83b4548, closed at 888.888 ps), in sign-off's
  view: ``signoff run signoff/<level>_1250.toml --only slack``,
- release 1.3's RTL taken through the flow at 1,250 MHz: ``make LEVEL=ndc_band THREADS=8 gds
  views final-report``, the same for ``ndc_top``, the placed report of each level, sign-off's
  slack and electrical groups, ``make flat-timing`` and ``make check-targets``.

Setup is at SS with 5% derates, hold at FF. The tables by class in ``runs/r41/`` come from
sign-off's timing tables by ``runs/r41/classify.py`` and list each class of start and end
point within 10 ps of a miss.

Release 1.3's layouts at 1,250 MHz
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Level
     - Class (start to end)
     - Worst (ps)
     - Failing
     - Stage or unit
   * - ndc_band
     - u_coef.coef to u_kernel.tap_product
     - -69.6
     - 168
     - stage 7, products
   * - ndc_band
     - u_basis.own_basis_delay, square_early to u_basis.cube
     - -67.4
     - 14
     - stage 6, cube
   * - ndc_band
     - u_basis.own_basis, neighbor_basis to u_basis.product_early
     - -63.8
     - 10
     - stage 5, products
   * - ndc_band
     - u_kernel.tap_product to u_kernel.term_sum
     - -61.5
     - 51
     - stage 8, sum over taps
   * - ndc_band
     - u_kernel.history, u_basis.cube, square to u_kernel.tap_product
     - -58.6
     - 12
     - stage 7, products
   * - ndc_band
     - u_kernel.term_sum to u_kernel.replica
     - -50.1
     - 17
     - stage 9, sum over terms
   * - ndc_band
     - u_kernel.sample_replica, replica to u_kernel.difference
     - -42.3
     - 5
     - stage 10, subtraction
   * - ndc_top
     - bandN_din to the partition's din pins
     - -30.4
     - 99
     - hub crossing, clk_s
   * - ndc_top
     - u_trainer.u_boundary.state to row_weight, row_weight_exponent
     - -9.2
     - 18
     - trainer loop, clk_q
   * - ndc_top
     - bandN_din_valid to the partition's din_valid pins
     - -7.8
     - 2
     - hub crossing, clk_s
   * - ndc_top
     - u_band0/clk_s minimum period of the partition's view
     - -80.8
     - 4
     - the partition's own paths

The partition missed on 277 of 5,144 endpoints (-10.18 ns in all) and the top on 119 of
19,846 (-1.02 ns). Hold met at both levels (+1.3 ps in the partition, +2.8 ps at the top),
as in release 1.3. The leads of the request were checked against these figures:

- The partition's kernel multiply, +1.2 ps in release 1.3, did not bind there: that margin was
  the nb_in window's. The multiply had 19 ps at 888.888 ps and misses by 69.6 ps at 800 ps.
- The trainer's clk_q loop misses by 9.2 ps at 3,200 ps. The +80.9 ps of the hand-off views
  and the +87.3 ps of run R39 are clk_s to clk_q crossings, which are timed at one clk_s
  period and lose 86 ps at 800 ps, not 355.6 ps.
- The clk_s to clk_q crossing from u_core.fit_tone_increment keeps 36.5 ps on the same
  layout.
- The flat path u_band1/u_coef.coef[1] to u_band1/u_kernel.tap_product[1][0][0][16] is the
  stage 7 class above.

Release 1.3's RTL closed at 1,250 MHz
-------------------------------------

The flow's repair met every class above with sizing and threshold swaps. At placement, with
ideal clocks, the partition had +23.0 ps on clk_s and +316.0 ps on clk_h at 28.0% SLVT, and
the top +149.8 ps on clk_s, +261.4 ps on clk_h and +98.6 ps on clk_q at 0.5% SLVT. Routed:

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Level
     - Check
     - Flow's report
     - Sign-off's view
     - Failing
   * - ndc_band
     - setup, nb_in to u_input.neighbor
     - -0.8 ps
     - -1.1 ps
     - 3
   * - ndc_band
     - hold, nb_in to u_input.neighbor
     - +0.5 ps
     - -0.4 ps
     - 2
   * - ndc_band
     - setup, worst internal class (stage 8)
     -
     - +28.2 ps
     - 0
   * - ndc_top
     - setup, band1_din to u_band1/din
     - -1.0 ps
     - -2.1 ps
     - 1
   * - ndc_top
     - shift hold, u_apb.req_wdata to u_core.access_wdata
     - +6.1 ps
     - -1.8 ps
     - 8
   * - ndc_top
     - setup, clk_q and clk_h
     - +87.6, +35.6 ps
     - over 40 ps
     - 0

Flat timing passed in both modes: func setup +16.5 ps at SS and hold +6.8 ps at FF, shift
hold +1.4 ps. The neighbor hops kept at least 319.5 ps of setup and 84.8 ps of hold at FF.
Every target of the flat check passed: clk_s insertion 492.4 ps, divided clocks at most
491.8 ps, worst skew 69.2 ps (clk_s to clk_q), latency 11 in every band, SLVT 24.6% in the
partition, 10.2% at the top and 18.9% overall, and the clock estimate within 9.0 ps of the
routed trees with no clock cell changed after the tree stage. The partition's cell area rose
from 2,298.6 to 2,358.9 um² (2.6%).

Causes and fixes
----------------

No logic needs to move. The stages that missed on release 1.3's layout met with 28 to 39 ps to
spare once the flow closed them at 800 ps, and the trainer's paths with over 120 ps. The plan
in Ironstone-NDC specification (Speed grades) keeps the pipeline and the trainer as they are.

The misses that remain are at the pins, where a setup budget and a hold budget meet:

- nb_in: the partition's -30 ps hold budget and its setup budget leave about 10 ps for the
  hold delay between pin and register, and the hold repair built it from four RVT buffers,
  whose delay is 1.9 times larger at SS than at FF (2.1 times with the derates). Sign-off
  needs 67.4 ps of that path at FF (nb_in[39]) and allows at most 180 ps at SS (nb_in[62]).
  The functional ECO could not add a buffer, whose smallest step costs 30 ps at SS, and
  resized ten cells without reaching 4 ps. Predicted effect of SLVT buffers (1.7 times):
  about 15 ps more room on the SS side of the window.
- The top's din crossing: 9 top buffers over 132 um and the partition's din path, which holds
  an RVT hold buffer of 39.3 ps at SS. The same SLVT chains in the partition were predicted to
  give the top about 5 ps.
- The top's shift hold: the pclk registers of the APB slave launch on the pclk tree, whose 12
  delay buffers balance it in functional mode, into clk_s registers 30 ps later in shift mode.
  Sign-off's capture clock comes 4.7 ps later at FF than the router's, and the gap reached
  7.9 ps against the shift ECO's 4 ps margin. Predicted effect of a margin that covers the
  traced gap: the class meets, for a few tens of hold buffers.

Run R42 applies the three.
