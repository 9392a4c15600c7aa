Release 1.3, first sign-off run
===============================

Run R38 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of commit
847ef8b, the flow of run R37 with the top's hold margins derived again (3 3 3 4). The
partition passed. The top failed two checks:

::

   SIGNOFF PASS ndc_band: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ndc_top (not signed off): 27 passed; failed: crossings, slack; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  crossings    6 of 7 items passed
           fail synchroniser/u_core.ack: u_core.irq to u_apb.u_core_sync.meta[2]: stage 1 of 2
           (u_apb.u_core_sync.meta[2]) must feed one flip-flop of its own clock and nothing else, and feeds
           scan_lockup_0_0, u_apb.u_core_sync.q[2]
   FAIL  slack        35 of 36 items passed
           fail hold/shift/FF: -0.001016 ns (at least 0), u_core.cap_read_slice[0]$_DFFE_PP_/QN to
           u_capture.read_slice[0]$_DFFE_PP_/D; 10 of 19854 endpoints miss, by 0.006067 ns in all

The make process ended during the top's sign-off, because a stop of development builds on the
same machine matched its command line. The top's sign-off itself ran to its end, but the
project's scan, reset, flat, target and crossing checks did not run.

Crossing
--------

The stitcher kept synchronizer first stages (``*.meta*``) off the ends of a chain, but not off
the end of a run ahead of a lockup latch. With the trees of release 1.3 the first pclk run of
chain 0 ended on ``u_apb.u_core_sync.meta[2]``, whose output then drove the latch's D as well
as its second stage. A flop's scan input is held off by scan_en in the functional mode, and a
latch's D is not, so sign-off counts the latch as a second load. Every run now ends on a flop
that is no first stage (commit dc1cca3), and the top's chain report of the next build has no
first stage ahead of any of its eight latches.

Shift hold
----------

In shift mode scan_clk reaches the divided registers through the bypass input of each divider
mux. The tree stage had joined that input to the clk_s tree net whose arrival lay nearest to
the divided input's. With the SLVT dividers of run R37 the divided input came early, the
nearest net (``clknet_2_0_0__10641_``) lay 13.6 ps from it at SS, and the mux is slower from
that input, so the top's clk_h registers arrived 21 to 25 ps later in shift mode than in the
functional mode at FF:

::

   func   u_clock_reset.u_clk_h_mux/_03_/Y   rise max 130.4 ps   divided input B2 102.5 ps
   shift  u_clock_reset.u_clk_h_mux/_03_/Y   rise max 154.8 ps   bypass input A2 122.9 ps
   shift  capture u_capture.read_slice[0]/CLK 344.0 ps, launch u_core.cap_read_slice[0]/CLK 269.4 ps (early)

The bypass input now joins the latest clk_s tree net that does not pass the divided input,
and BUFx2 cells beside the mux delay it up to the divided input's arrival (commit dc1cca3). In
the next build both top bypasses came within 1.9 ps of their divided inputs (168.5 against
168.8 ps and 169.4 against 167.5 ps at SS), and the partition's within 1.6 ps.

``make hold-gap`` on this run's layouts found the top's shift ECO gap at 6.1 ps at most (3.7 ps
on run R37's layouts), and the step from the flow's extraction to sign-off's moved single
shift endpoints by up to 6.0 ps.

Not run
-------

The scan shift and capture simulations, the reset check, flat timing, the target check and
the crossing report, because the make process ended. The lock-step run and the hand-off were
not started.
