Top GDS merge
=============

Run R14 merged the top's GDS again with the fixed merge of commits 9ca2c4f and 319b104, on
two builds of the top, and ran sign-off's LVS of the top on each (``signoff run
signoff/ndc_top.toml --only lvs -j 4``). Build A is the top with its new outline and power
grid, routed against the partition GDS f118b2e. Build B is the top routed again after the
partition was rebuilt (partition GDS dd53822, 238,314 instances).

Cause
-----

The DEF reader creates the top's own cells first. These are the kit cells that the top places
(logic, tap and fill cells, under their kit names such as ``FILLER_ASAP7_75t_R``) and one cell
for each via, named ``VIA_`` and the via's name (``VIA_VIA12`` to ``VIA_VIA45`` for the
technology LEF's vias, ``VIA_via1_2_...`` for those that the DEF generates). The partition's
GDS is then read as the layout of ``ndc_band``. That cell has exactly one definition, from
the partition's GDS, because the reader takes no geometry from the LEF abstract and no other
file holds a cell of that name. Every cell below it whose name the top already holds is
renamed with a ``$1`` suffix, and ``ndc_band`` points at these copies. In build A that is 142
cells with 220,058 of the partition's 236,509 instances: all 150,399 LEF vias, 53,084 fill
cells, 514 tap cells and 16,061 logic cells.

The merge's join step found every copy equal to its original, and then re-pointed the copy's
instances through ``ParentInstArray.inst()``. That call returns the parent as seen from the
child, a detached object, so nothing moved, and ``delete_cell`` removed each copy together
with all of its instances. Only the cells that the top does not use survived: 206 logic cells,
mostly SLVT, and the partition's four generated vias with 16,245 instances, 16,451 in all.
Run R11's 16,402 fits the same loss on the top of run R10. Copying the partition's tree into
the cleared cell, as the trial in run R11 did, again gives copies with ``$`` names, so the old
join step dropped their instances as before.

Fix
---

The join step now moves each instance through ``ParentInstArray.child_inst()``, the instance
held by the parent. It fails if a copy is still placed when it is about to be deleted, and it
fails if a renamed copy is left that differs from the cell whose name it shares.

The GDS rule then runs ``flow/scripts/compare_gds_cell.py`` for each partition GDS that it
merges. The script compares the partition's cell in the merged GDS with the top cell of the
partition's own GDS by child cell name and count, and by the flattened shapes (XOR) and labels
of every layer. A difference fails the rule, which deletes the merged GDS and keeps the log.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``ndc_band`` in the top's GDS
     - old merge
     - fixed merge
     - partition's GDS
   * - A: child instances
     - 16,451
     - 236,509
     - 236,509
   * - A: child cells
     - 46
     - 188
     - 188
   * - A: layers that differ
     - 27 of 32
     - 0 of 32
     -
   * - B: child instances
     - 16,415
     - 238,314
     - 238,314
   * - B: child cells
     - 33
     - 178
     - 178
   * - B: layers that differ
     - 27 of 32
     - 0 of 32
     -
   * - top's GDS, A and B
     - 96.2 MB
     - 106.3 MB
     -

Under the old merge only the shapes that ``ndc_band`` holds itself agreed: its M4 and M5 pins
and labels (40/2, 40/251, 50/2, 50/251) and its outline (235/0). The comparison of the old
merge of build A ended::

    compare: child instances 16451 against 236509, child cells 46 against 188
    compare:   AND2x2_ASAP7_75t_L                             0 against      58
    compare: layer  20/0   shapes   74364 against  224856, xor   252.962 um2, labels      0 against      0, DIFFERENT
    compare: layer  21/0   shapes  400441 against  511930, xor    36.122 um2, labels      0 against      0, DIFFERENT
    compare: FAIL ndc_band: 142 child cells differ in count, 27 layers differ

and the GDS rule on build A, with the fixed merge::

    gds: joined 142 copies of cells to their originals, 220058 instances moved
    gds: wrote build/ndc_top/6_final.gds, 888497 instances in ndc_top
    compare: child instances 236509 against 236509, child cells 188 against 188
    compare: PASS ndc_band: same child cells and counts, same shapes and labels on 32 layers

On build B the merge joined 145 copies and moved 221,899 instances, and the comparison passed
with 238,314 instances in 178 cells.

LVS of the top, build B::

    FAIL  lvs          7 of 8 items passed, 251 s
            fail pending/*: nothing fails under the pending row ndc_top:lvs: remove the row
            note: traced to their pins, and not checked inside: ndc_band
    pass gds/cells 0 cells differ between the GDS and the database
    pass gds/wires 0 wires, vias or pins of the database are missing from the GDS
    pass opens 0 of 47734 nets open
    pass shorts 0 shorts
    pass ports 0 of 631 ports lack their label on their pin

Every check of the layout passes, and the one failing item is the pending row
``ndc_top:lvs``, which now covers nothing and must be removed. On build A the same items
passed (0 of 51,405 nets open), and a run from a copy of the checkout without that row gave
``PASS lvs 7 of 7 items passed``.

Open and unchecked
------------------

DRC was not run. The row ``ndc_top:drc`` in ``signoff/pending`` names the partition cell as
one of its causes, and the M2 and M3 markers at the partitions' edges in run R11 may have come
from it. The top's LVS traces the partition only to its pins and rests on the partition's own
LVS and DRC, and the partition of build B has had no sign-off run of its own yet. The
comparison flattens every layer and adds one to two minutes for each partition to the GDS
rule.
