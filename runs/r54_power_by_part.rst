The block's workload power by part
==================================

Run R54 accounts for the block's workload power of release 2.0 at both grades, from the
sign-off reports of run R50 (commit 9872259), and finds why the top counted about 10.4 mW for
each partition where the partition's own sign-off gives 6.830 or 7.639 mW.

Accounting
----------

``runs/r54/power_by_part.py`` sums the top's power table (one row for each leaf cell of the
flat layout at TT), adds the assumed SRAM power that sign-off adds to the SRAMs' own views and
the four partitions at the figure that the top's power check names, and groups the top's own
cells by what they drive. Its totals equal sign-off's ``power_mw`` to 1e-9 mW at both grades,
and it stops on a missing file or column or a sum more than 0.01 mW off. The full tables are
``runs/r54/r50_power_by_part.rst``.

.. list-table:: Workload power of release 2.0 by part, run R50, as sign-off counted it (mW)
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - 1,125 MHz
     - 1,250 MHz
   * - top cells, clock network
     - 0.978
     - 1.084
   * - top cells, din and din_valid hops (981 buffers)
     - 1.128
     - 1.254
   * - top cells, register file
     - 0.664
     - 0.734
   * - top cells, loader
     - 0.170
     - 0.188
   * - top cells, trainer
     - 0.061
     - 0.064
   * - top cells, capture control, resets, output repeaters, hub hops, scan
     - 0.276
     - 0.307
   * - SRAMs, their own timing views (clock pin and leakage)
     - 9.848
     - 10.846
   * - SRAMs, assumed power that sign-off adds
     - 15.000
     - 16.700
   * - partitions, 4 x 7.639 mW of the run ndc_band_1250
     - 30.557
     - 30.557
   * - block
     - 58.682
     - 61.734

Where the difference lay
------------------------

The top counted each partition at 7.639 mW at both grades. Its power check says so in a note
("each ndc_band counts with the 7.639 mW of its own run"). The 10.4 mW came from dividing the
top's macro power less 16.7 mW by four, and the macro power also holds the SRAMs' own view
power (10.846 mW at 1,250 MHz), so the README's SRAM figure of 15 mW was 24.848 mW at 1,125 MHz.

The partition runs at both grades read the same GDS, and sign-off takes the newest partition
run that read it unless the top's configuration names a report. ``ndc_top_1250.toml`` named
the 1,250 MHz partition report, ``ndc_top.toml`` named none, and ``make signoff`` runs
``ndc_band_1250`` after ``ndc_band``, so the 1,125 MHz top took 7.639 mW instead of 6.830 mW.
That put 4 x 0.810 = 3.238 mW too much into the block at 1,125 MHz. It was not activity. Both
levels ran the same workload test and seed, the partition's power is that of ``u_band0`` in the
same simulation, 498 of its 500 pins toggle alike at both levels (the two others are scan
outputs), no pin was left without activity, and the partition's two runs differ by the clock
ratio alone (1.112 per instance against 1.111).

Of the block's rise of 3.758 mW from release 1.3 (54.924 mW, R39) to R50 at 1,125 MHz, 3.238 mW
is that figure, 0.315 mW the partitions' own rise (6.751 to 6.830 mW each) and 0.204 mW the
top's cells. The real rise is 0.519 mW.

Fix
---

``signoff/ndc_top.toml`` now names ``build/signoff/ndc_band/report.json`` as the partition's
report, as the 1,250 MHz configuration names its own (commit 0a5e107). ``signoff run
signoff/ndc_top.toml --only power`` with that line on R50's build counted each partition at
6.83 mW, passed five of five checks and gave 55.444 mW for the block at 1,125 MHz, with the
same power table. The target check gained a rule (partition power grade) that compares the
partition figure that the top's power note names with the partition run of the same grade. On
R50's reports it fails at 1,125 MHz (7.639 against 6.830 mW) and passes at 1,250 MHz, and it
fails on a doctored note, as it must.

The IR drop of R50 at 1,125 MHz was loaded with 7.639 mW a partition and is slightly
pessimistic. It was not run again on R50. Release 2.1's sign-off run takes the right figure.
