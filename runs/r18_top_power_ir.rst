Top power and IR drop
=====================

Run R18 judged the top's netlist simulations, power and static IR drop on the layouts of run
R16 (commit d056bc0), with ``signoff run signoff/ndc_top.toml --only gatesim,power,ir -j 4``.
The partition had a whole sign-off run of its own on the same partition GDS first, and the
bump feed points were copied from the power grid stage of that build (28 VDD and 28 VSS
bumps, 504 feed points each). Every run had its own output folder.

Netlist simulations
-------------------

All nine bench runs pass on the synthesized and on the final netlist, from the three random
starts and from all ones, so the fix of commit 0eff33f holds on the whole check::

    PASS  gatesim      18 of 18 items passed
            final/test=workload pass passes from seed1, seed2, seed3, ones

Partition load
--------------

Sign-off loads each partition of the top with the power of the partition's own run, and
only when that run read the same partition GDS. On the layout of run R15 the first top run
found a partition run of power and ir alone, whose inputs hold no GDS, and passed it over.
The partitions then drew no current at all, and only a note of the power check said so::

    note: the power of ndc_band, fakeram_256x128, fakeram_256x64 is only what Liberty and
          power.macro_mw state, if anything, so power and IR drop are estimates

A whole partition run on a GDS that was rebuilt while it ran was passed over in the same
way. With the whole run of this build the note reads::

    note: each ndc_band counts with the 7.751 mW of its own run

The current enters each partition through the stacks where the top's M8 straps cross its M5
straps, 540 for VDD and 555 for VSS. In ``ir/VDD.current.csv`` the M5 to M6 vias inside each
partition outline carry 11.28 to 11.69 mA, against 11.07 mA for 7.751 mW at 0.7 V. The rest
passes through the partition's straps to top cells nearby. Without the partition load the
same vias carried 0 to 0.82 mA. ``VDD.voltage.csv`` holds one row for each partition and
each SRAM, at a node near its centre (``u_band0,VDD,M1,181.8360,49.3980,0.698216``).

The target check now fails a top report whose macro power lacks the partitions (see below),
because a silent zero load is what the first run gave.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run R15 layout, no partition load
     - Run R16 layout, partitions loaded
   * - power
     - 36.15 mW
     - 66.97 mW
   * - macro power (SRAMs and partitions)
     - 24.85 mW
     - 55.85 mW
   * - top drop, VDD
     - 0.443%
     - 0.469% (3.28 mV at clkbuf_7_1_0)
   * - top drop, VSS
     - 0.596%
     - 0.992% (6.95 mV at clkbuf_7_2_0)
   * - partition drop, VDD and VSS
     - 0.119%, 0.111% (run R9)
     - 0.121%, 0.131%
   * - sum, worst rail
     - not judged
     - 1.123% (VSS)

Both levels are within their shares (2.0% for the top, 1.0% for the partition) and the sum
is within the specification's 3%, so the grid of commit 38ea737 stays as it is. The worst
VSS drop lies in the column of top cells at x = 126 to 132 um, between the west arm's
partitions and the notch edge and along the west side of ``u_band1``. The M9 straps from
x = 127 to 138 um lie under no bump pad, so their current reaches the bumps sideways.

.. image:: ../doc/images/ndc_top_drop_VSS.png
   :width: 360

The map shows the worst VSS drop of the top's cell pins in each 1.08 um square, from white at
0 to dark at 14 mV (2% of 0.7 V). Partitions, SRAMs and the notch are grey. The VDD map is
``doc/images/ndc_top_drop_VDD.png``. Both were drawn by ``flow/scripts/drop_map.py`` from
this run's ``ir/NET.voltage.csv``.

The target check read the two reports::

    targets: partition load ndc_top         PASS  macro power 55.85 mW, at least 46.01 mW (4 x 7.751 mW of ndc_band and 15 mW of SRAMs)
    targets: ir VDD                         PASS  0.590% (0.121% ndc_band + 0.469% ndc_top), limit 3%
    targets: ir VSS                         PASS  1.123% (0.131% ndc_band + 0.992% ndc_top), limit 3%

and its three doctored cases failed, as they must::

    targets: ir VDD                         FAIL  3.221% (0.121% ndc_band + 3.100% ndc_top), limit 3%
    targets: partition load ndc_top         FAIL  macro power 24.85 mW, at least 46.01 mW (4 x 7.751 mW of ndc_band and 15 mW of SRAMs)
    targets: ir VDD                         FAIL  not measured in ndc_band

The report of the first top run, without the partition load, fails the partition load check
in the same way.

Partition fed at its connections
--------------------------------

The partition's own analysis feeds each M5 pin shape over its whole length. A trial run of
the partition's power and ir checks, with its sources set to the 1,044 VDD and 1,147 VSS M5
nodes of the top's stacks over ``u_band0`` (the same in all four partitions), gave 0.128% on
VDD and 0.141% on VSS against 0.121% and 0.131%. The trial configuration was not committed.

Open and unchecked
------------------

The partition's whole run failed one check, record: the constraints now hold six exceptions
and ``runs/signoff.csv`` five. Every other check of it passed. The figures are at the typical
corner (0.7 V), where sign-off judges the drop, while the specification gives its shares also
in mV at 0.63 V. The activity leaves glitches out, and the SRAM power rests on their typical
view and the specification's assumption. Current density was not judged.
