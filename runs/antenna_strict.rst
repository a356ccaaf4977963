Antennas across the partition edge
==================================

The partitions' abstracts carry no antenna areas, so sign-off's antenna check
at the top does not see a net that crosses a partition's edge, and the kit's
antenna deck sees a gate as protected once any diode sits on its net, even where
only a higher metal joins the diode to the gate. The top's
flow places a diode beside every partition input pin and beside every gate that
a partition output drives (``flow/cmap_top/antennas.tcl``, 1,509 diodes in
release 1.2). Whether those diodes protect the gates while the wire is being
built, one metal at a time, only a stricter copy of the deck shows. It counts a
diode only where it is joined to the gate on the metal being judged.

``make antenna-strict-base`` and ``make antenna-strict-eco1`` write that copy
from the installed deck at run time (``build/antenna/strict.drc``, never kept)
and run it on the merged top GDS, with the partitions and their SRAMs inside.
``scripts/antenna_report.py`` then lists every marker with the largest ratio
that the deck puts on it, and fails on any marker over 220, the ratio that may
stand against the rule's 200.

.. list-table::
   :header-rows: 1

   * - GDS
     - SHA-256
     - Polygons read
     - Markers
     - Over 220
     - Duration
   * - release 1.2's merged top, rebuilt at ``49840c6``
     - ``cfb378063ea1``
     - 97,557,230
     - 0
     - 0
     - 40 min, 4 threads
   * - ECO 1's merged top, from the stage as committed
     - ``4d37d9b3fb7e``
     - 97,559,687
     - 0
     - 0
     - 41 min, 2 threads

No gate of either layout breaks the stricter rule, so the ECO needed no diode
step and adds no diode. The run found every layer of the merged layout (the
log lists 11,008,736 Activ and 8,736,674 GatPoly polygons), and the report
printed::

    0 markers, 0 over a ratio of 220 or without a ratio

A clean result is only worth something if the deck can flag a fault.
``make antenna-case`` draws a gate on a 200 um Metal1 wire with no diode
(``tests/cases/antenna/long_wire.py``), runs the same stricter deck and
requires the report to fail. It flags the gate on every metal step::

    Ant.b_Metal1: 1 markers (7.1 Ant.b_Metal1: Max. ratio of cumulative Metal1 area to connected Gate area (without protection diode) = 200.0.)
      ratio 616.1 at (0.47, 0.25)
    7 markers, 7 over a ratio of 220 or without a ratio

The GDS files of release 1.3's checkout differ from the two checked here only
in their time stamps. KLayout's ``strmcmp`` finds no difference between the
layouts of either pair, so both results stand for release 1.3.

Not checked: the partitions' own GDS alone, since their gates are inside the
merged top GDS that was checked.
