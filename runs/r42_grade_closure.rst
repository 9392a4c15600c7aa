Closure at 1,250 MHz
====================

Run R42 takes the misses of run R41 to their causes on development builds of release 2.0,
each level through ``make LEVEL=<level> THREADS=8 gds views final-report``, then sign-off's
slack group of its 1,250 MHz configuration and ``make hold-gap`` where a margin was in doubt.
No RTL changed. Setup is at SS with 5% derates, hold at FF, in sign-off's view unless a line
says otherwise.

SLVT input chains (commit b47cb78)
----------------------------------

The partition's functional repair now builds the hold delay of its data inputs from SLVT
buffers, with only the nets from each input to its first register open to that pass. It
opened 462 nets, found 117 endpoints short of the 4 ps margin and added 123 buffers. The
nb_in window then held on both sides, and the top's din crossing gained far more than the
5 ps predicted, because the partition's din, din_valid and kern_data paths lost their RVT hold
buffers too and the partition's timing views carry that:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check
     - Run R41
     - SLVT chains
     - and new margins
   * - partition, setup at nb_in
     - -1.1 ps
     - +1.2 ps
     - over 6 ps
   * - partition, hold at nb_in
     - -0.4 ps
     - +4.3 ps
     - +3.5 ps
   * - partition, worst setup
     - -1.1 ps (nb_in)
     - +1.2 ps (nb_in)
     - +0.8 ps (din_valid)
   * - partition, shift hold at din
     - +5.8 ps
     - -0.05 ps (din[55])
     - +5.2 ps
   * - top, setup at the din crossing
     - -2.1 ps
     - +16.9 ps
     - +24.8 ps
   * - top, shift hold from u_apb to u_core
     - -1.8 ps
     - -3.0 ps (req_address[9])
     - +4.4 ps
   * - sign-off's slack group at 1,250 MHz
     - FAIL, both levels
     - FAIL, both levels
     - PASS, both levels

Hold margins (commit b47cb78)
-----------------------------

``make hold-gap`` on the partition with its SLVT chains gave these gaps between each pass's
FF hold and sign-off's, in ps, p99 and largest over the endpoints within 30 ps of a miss:

::

   functional repair            now      2948     0.4     3.1     6.5   -12.0
   shift repair                 now      2878     0.5     4.6     8.8   -16.0
   route repair                 now      2969     0.5     4.6     9.6   -12.8
   functional ECO               now      2912     0.4     1.5     3.4   -10.4
   shift ECO                    now      2859     0.4     4.2     6.4   -14.4

The shift passes' 4 ps were under both, so the partition's margins became 4 5 6 4 7 with the
ECO's shift pass on its own margin. At the top the trace of run R41 gave 4.7 ps for the
shift ECO, but the APB class missed by 1.8 ps (R41) and 3.0 ps (first build here) after the
ECO had left it at 4.4 and 4.6 ps, gaps of 6.2 to 7.6 ps. Sign-off's capture clock reaches
those clk_s registers about 5 ps later at FF than the router's, behind ten tree levels, while
the pclk registers sit behind the pclk tree's delay buffers. The top's shift ECO margin is
8 ps. It changed 136 cells in the ECO stage and left the class at +4.4 ps.

Grades and constraints
----------------------

With ``NDC_GRADE=1250`` in the environment, sign-off's 1,125 MHz partition configuration timed
clk_s at 888.888 ps (``--only sdc``, its constraint check passed), so the configuration's own
grade wins (DR55). The second build's layouts, closed at 1,250 MHz, gave these flat figures
at 1,125 MHz: func setup +98.0 ps at SS and hold +7.7 ps at FF, and the crossing report passed
on 42 pairs at SS and FF with the 888.888 ps relations. Release 1.3 had +9.0 ps of flat
setup.

Open after this run: the partition's setup at din_valid (+0.8 ps) and hold at nb_in (+3.5 ps)
are thin. Sign-off's other groups, the project's checks and the second grade's configurations
were not run here. Run R43 runs them all from a clean checkout.
