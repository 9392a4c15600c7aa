Flat timing of the tied-off band and the clock muxes
====================================================

Run R13 ran the flat timing run, its doctored inputs and the target checks (``make
flat-timing flat-timing-bad check-targets``) on the top rebuilt from the flow files of commit
f6e800c (its ``6_final`` of 11:06) and the routed partition whose own slack check gives the
figures of run R9 (``signoff run signoff/ndc_band.toml --only slack``: setup +1.8 ps, hold
+1.2 ps). Before is the flat run of commit feb5f76, which main still carries at b5657e8, and
after is commit e3c0a3b.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Session
     - Judged figure
     - Before (feb5f76)
     - After (e3c0a3b)
   * - func at SS
     - clk_s setup
     - -112.3 ps, TNS -435.6 ps, 12 of 20,947 endpoints, FAIL
     - +5.5 ps, 0 of 20,100 endpoints, PASS
   * - func at FF
     - clk_s hold (worst clock)
     - +12.6 ps, PASS
     - +12.6 ps, PASS
   * - shift at SS
     - scan_clk setup
     - +3970.9 ps, PASS
     - +3970.9 ps, PASS
   * - shift at FF
     - scan_clk hold
     - +2.0 ps, PASS, with the gating hold at -5053.3 ps on 6 of 6 muxes left unjudged
     - +2.0 ps, PASS

The other clocks, the hops, the ``cap_*`` and ``kern_*`` paths, kern_apply and the reset chains
kept their figures (clk_h +187.7 ps, clk_q +102.9 ps and each band clk_h +343.9 ps or more at
SS, every group at least +12.6 ps of hold at FF).

Band 3 kernel
-------------

The worst path of the miss, ``u_coef.coef[61]`` to ``u_kernel.tap_product[3][2][0][15]``, was
reported arc by arc in the flat session, in the partition alone linked from its netlist with
its own parasitics, and in an openroad session of the partition on the sign-off run's layout
and extraction. The nets are the same, every one of them annotated in all three, and the
clock skew of the path is the same in band 3 and band 0 of the flat session (7.5 ps). The first
arc that differs between the flat session and the partition is the first full adder,
``_23514_``, and every arc after it is slower in band 3 alone. The OA33 before it is slower in
both of the router's sessions than in sign-off's, in every band, because its A1 and B1 share one
net. Loads are those of the flow's parasitics, which the fresh extraction matches within 1 fF:

::

    arc                        load fF   flat u_band3   partition   sign-off timer
    _23513_ A1 -> Y  OA33x2       1.4        76.3          75.9          69.2
    _23514_ CI -> CON FAx1        1.8        57.5          50.7          50.1
    _23518_ A -> CON  FAx1        1.8        60.8          47.1          46.9
    remap1479 C -> Y  MAJIxp5     1.7        40.3          28.1          28.0
    _25308_ C1 -> Y   AO332x1     0.5        67.8          50.2          50.0
    data arrival after launch              946.1 ps      804.6 ps      792.8 ps
    slack                                 -112.3 ps      +29.6 ps      +41.2 ps

For these arcs the timer's own delay report (``report_dcalc``) in the flat session adds a term
that the partition session does not have, with the input slews and loads unchanged::

    _23514_  CI v -> CON ^   Delay = 48.3   Inputs that switch together: delay 6.4, slew 6.3
    _25308_  C1 v -> Y v     Delay = 48.1   Inputs that switch together: delay 16.4, slew 2.0

The inputs of these gates come from ``u_basis.product`` and ``u_coef.coef``. The top ties
u_band3's nb_in to 0, so the band's neighbor product and everything that the kernel makes of it
is 0 from the seventh clk_s edge on. The timer's constants stop at the first registers behind
the tie (their outputs are at X), so the zero nets are timed as switching, while its model of
gate inputs that switch together follows the tie through the registers and counts them as one
signal. The partition alone with nb_in held at 0 by case analysis gives the same -112.3 ps and
-435.6 ps on the same 12 endpoints, holding any one nb_in pin alone leaves the kernel as it is,
and the openroad session with nb_in held at 0 keeps the path at +41.2 ps. The run was wrong,
not the partition's sign-off.

The functional sessions now hold the 444 registers of u_band3's neighbor term at 0, outputs and
data inputs, and 252 of their data inputs are also at 0 by the timer's own constants. The worst
clk_s path is then ``coef[50]`` to ``tap_product[0][1][2][16]`` at +5.5 ps in all four bands,
which is the partition's own figure for that path. ``make flat-timing-bad`` passed: the session
stops on a top netlist whose u_band3 ties are turned high (``u_band3 nb_in is driven at 0, 1,
neither tied to 0 nor free``), and still fails the doctored reset chain.

Clock muxes in shift mode
-------------------------

The summary judged only the clocks' path groups, so the ``gated clock`` group was printed in
``hold.rpt`` and never judged. The flow's own final reports of both levels carry the same check
(-5022.4 ps in the partition and -5024.0 ps in the top at FF), and their summaries leave it out
as well. The flat session at SS, before::

    Endpoint: u_band3/u_divider.u_clock_mux/_03_
              (rising clock gating-check end-point clocked by scan_clk)
                    13.1    0.0  342.0 v u_band3/u_divider.u_clock_mux/_03_/C2 (OA222x2_ASAP7_75t_L)
                                5432.6 v u_band3/u_divider.u_clock_mux/_03_/A2 (OA222x2_ASAP7_75t_L)
                            0.0 5432.6   clock gating hold time
                              -5090.5   slack (VIOLATED)

Case analysis does reach the select: A1 is at 0 and B1 at 1 on all six mux cells. Each mux is
one OA222 cell with the clock on A2 and C1 and the divider on B2 and C2, so with the select held
it is A2 (C1 + C2), and C1 is the same clock as A2. The divider can never reach the output, yet
the timer infers a gating check on C2 against A2, which asks the divider to hold until the
clock falls. Sign-off's timer infers no check on these cells, and its shift reports have no
gated clock group. The flat shift sessions now turn the inferred checks off on the twelve cells
of the six muxes. The same command in the partition's shift constraints, tried in a copy of the
project, removed the check from the flow's own report at FF and passed sign-off's slack,
exceptions, constrained and sdc checks, with six exceptions counted where runs/signoff.csv
records five.

Open and unchecked
------------------

- The hold of u_band3's neighbor term rests on the arithmetic of the RTL and on the registers
  keeping their RTL names. The timer confirms 252 of the 444 data inputs, and no formal proof
  or bench assertion checks the rest.
- The gating checks are still inferred in the flow's own shift sessions, and the constraints
  that would remove them there are not changed.
- The top layout checks fail ``utilization ndc_top`` at 70.2% of the placeable area against
  45% to 60%, on the new outline. Every other target check passed.
- The top's own shift report at FF has a scan_clk hold miss of -1.4 ps from ``scan_in[0]`` into
  ``u_band0``, timed by the partition's view. The flat run times that path at more than +2.0 ps.
- The partition was rebuilt at 11:26 after the run, from the RTL of commit b31d8d1. That
  partition alone with nb_in held at 0 misses by up to 92.2 ps on 15 neighbor-term endpoints,
  and with the 444 registers held it meets with +2.9 ps. The flat run has not been repeated on
  it, because no top has been routed around it yet.
