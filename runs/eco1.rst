ECO 1: rounded output video
===========================

ECO 1 makes ``vout_data`` round to nearest, ``(256 v - M + 128) >> 8`` where
``256 v > M`` (specification, section ECO 1). It was made on release 1.2's
routed top by ``make eco1-final``, from a base rebuilt by ``make`` at
``49840c6``. The base's final DEFs equal release 1.2's (SHA-256
``4ad93f5ba764`` for the partition and ``f4aa47fe8cbc`` for the top), so the
base flow rebuilds its databases unchanged. The figures below are those of the
stage as committed, which the release's ``make signoff`` ran again
(``runs/release_1.3.rst``).

Patch and new case
------------------

``eco/eco1.patch`` changes the residue line of ``cmap_interp``, the model's
output formula, a model test, the case generator and the design's list of
runs. ``make eco1-source`` applies it to a copy in ``build/eco1/source`` and
writes every case again from the patched model. The new case ``rounding``
places ``256 v - M`` at 127 (14 bins), 128 (18), 255 (509), 256 (18) and at
the largest residue, 65,279 (494 bins with ``v = 255`` and ``M = 1``), and
has 512 out-of-range bins, each of which must give ``v``. On the base RTL it
fails on its data (``make eco1-case-fails``)::

    FAIL  bench        0 of 1 items passed, 30 s
    ERROR at 8301000: sweep 0 beat 0: data fe detect 1 first 1, expected data ff detect 1 first 1
    ERROR at 8309000: sweep 0 beat 1: data 9a detect 1 first 0, expected data 9b detect 1 first 0
    BENCH FAIL too many errors

On the patched copy the bench passes all 16 runs. Coverage (99.4% of lines,
98.6% of branches) and the mutant scores (86.7% general, 80% control) equal
the base top's, with the same survivors, so no case was added for mutants.

Cone
----

The plan's query (``make eco1-plan``) found eight root nets, one for each
video bit, each feeding the D pins of the 13 output-buffer slots through the
repair buffers. The old cone behind them held 68 cells. 63 served only the
changed registers and were removed; two repair inverters, a buffer and two
inverters also feed the detection compare and stayed. The new cone from the
patched synthesis holds 70 cells.

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
   * - added
     - 70
     - 22 ``nand2``, 9 ``nand3``, 6 ``nor2``, 5 ``inv``, 4 ``or2``,
       4 ``a21oi``, 3 ``o21ai``, 3 ``nor3``, 3 ``nand2b``, 2 ``a22oi``, one
       each of ``xor2``, ``xnor2``, ``nor4``, ``buf_4``, ``buf_2``, ``and3``,
       ``and2``, ``a221oi`` and ``a21o``, all of drive 1 unless named
   * - removed
     - 63
     - 20 ``nand2``, 7 ``nand3``, 6 ``a21oi``, 5 ``inv``, 4 ``or2``,
       4 ``nor2``, 3 ``nand2b``, 3 ``a22oi``, 3 ``a221oi``, 2 ``o21ai``,
       2 ``nor4``, one each of ``xor2``, ``nor3``, ``nand4`` and ``a21o``
   * - resized
     - 0
     -
   * - moved
     - 0
     -
   * - fill taken out and not put back
     - 158
     - ``sg13g2_fill_1`` and ``_2`` under the new cells
   * - fill added in the gaps
     - 158
     - ``eco1_fill_*``

The stage took the fill out of a window of 160 x 277 um and put back, under
its own name and place, every fill cell that no new cell overlaps.

Nets rerouted
-------------

99 nets changed pins: 62 new nets, the 8 root nets, the 25 register outputs
that the new cone reads, and 4 nets that lost loads. Their wires were
destroyed, and incremental global and detailed routing routed them again. The
global router reported an overflow of 84 on the 99 nets and then rerouted the
nets around the congestion, and the detailed router moved further
neighbours aside, among them ``ring_reset_root_net`` and a scan-enable trunk.
Against the base DEF, 126 existing nets have other wires, 62 are new and 55
went with the old gates. Sign-off counts 240 rerouted nets, under the bound of
280. The detailed router ended with no violation.

Antennas
--------

The stricter antenna deck found no marker on the ECO's merged top GDS, as on
release 1.2's (``runs/antenna_strict.rst``), so the stage has no diode step
and adds no diode.

Timing of the changed paths
---------------------------

Slack into the 104 D pins, from the layout tool with its own extraction, before
and after the stage. Every cell of the new cone has drive 1, so the setup slack
fell by 1.3 ns but stays above the top's worst (+0.372 ns in release 1.2), and
no repair was run.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - setup, slow corner
     - +2.850 ns
     - +1.522 ns
   * - hold, slow corner
     - +0.787 ns
     - +0.955 ns
   * - setup, fast corner
     - +5.778 ns
     - +5.262 ns
   * - hold, fast corner
     - +0.264 ns
     - +0.328 ns

The worst setup path runs from ``u_interp.g_lane[0].mean_result[3]`` through
the new ``nor4`` (0.90 ns at 0.94 ns of slew) and 14 more gates to
``g_slot[3].value[7]``.

Metal alone
-----------

The block has no spare cells, so the change could not have been made in metal
alone. The integration notes and the specification (ECO 1, Spare cells) say
what a spare-cell plan for later ECOs would need.

What failed on the way
----------------------

- The first placement put every new cell at the mean of the pins it joins. The
  cone then stretched from the interpolator's registers towards the output
  buffer, setup slack was +1.416 ns and 148 existing nets had other wires.
  Starting the cone where the old one stood, with each root net's new driver
  at the old driver's place, gave +1.522 ns and 126 nets.
- The plan first bounded the ECO's figures with fill counted, at 260 cells
  added, 250 removed and 250 nets rerouted. Sign-off counts no fill, so the cell
  bounds were tightened to 80 and 63. It counts the 55 nets that go with the old
  gates as rerouted, which the plan had left out, and its first judged run, on
  the first placement, gave 265, so the net bound was raised to 280 with that
  reason. The stage as committed gives 240.
- Sign-off applies its deliberate faults to the base RTL, while the ECO's bench
  reads the patched copy. Each fault now rebuilds the copy (``build = "make
  eco1-source"``), and all nine fail their bench as they must.
- The equivalence checker left 94 points of the interpolator undecided within
  its budget (``tools/README.rst``). The ECO's proof is sign-off's ``equiv``,
  which passes in about a minute.
- The global router takes the flow's layer adjustments. In trials on the first
  placement, with the adjustments at 0 its overflow on the 99 nets fell from 79
  to 29, but 133 existing nets were still rewired against 148, and accepting
  the congestion (``-allow_congestion``) changed nothing. The flow's settings
  stayed, and the neighbours that the routers move are listed as a weakness.

Not checked: the changed paths were not timed at the typical corner, and the
stage's own figures (``after.txt``) come from the layout tool's extraction;
sign-off's slack is in the release record.

On the spare-cell base (release 1.4)
------------------------------------

The base layouts changed for release 1.4: spare groups at both levels, a
partition whose timing views changed with them, and so a new synthesis of the
top, and one routed repair of the top. ECO 1's stage ran unchanged in function
on the new routed top, and its plan, counts and frozen bounds were taken again
from the new database (``make eco1-plan``). The figures are from the working
build of commit ``3bbb11e``; the release's own run is in ``release_1.4.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Spare-cell base
   * - cells in the old cone, removed and kept
     - 68, 63 and 5
     - 63, 61 and 2
   * - cells in the new cone (patched synthesis)
     - 70
     - 69
   * - nets whose pins change (stage count)
     - 99
     - 96
   * - nets that go with the old gates
     - 55
     - 53
   * - existing nets that the routers moved aside
     - 126
     - 42
   * - ``nets_rerouted`` (sign-off) and its bound
     - 240, 280
     - 187, 200
   * - ``cells_added``, ``cells_removed`` and their bounds
     - 70, 63 (80, 63)
     - 69, 61 (79, 61)
   * - ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
   * - changed paths, setup slow before and after (ns)
     - +2.850, +1.522
     - +2.796, +2.370
   * - changed paths, hold fast before and after (ns)
     - +0.264, +0.328
     - +0.329, +0.361

The counts differ because the top's synthesis differs. The partition's new
timing views moved the top's netlist by 36 cells, and the suppression cone came
out two gates smaller, with two kept inverters in place of five shared cells.
The frozen exceptions are the new cone's 61 gate names, and the cell bounds
follow the new counts. The net bound was set from the 96 nets whose pins
change, the 53 that go with the old gates and about 40 neighbours, which the
first judged run on this base (187) confirmed. The routers moved fewer
neighbours in the new placement (42 against 126), and ``cells_moved`` is again
0. The stage holds every existing cell, the spares included, while it places
the new cone, and uses no spare. ``equiv`` (6 of 6)
and ``frozen`` (7 of 7) pass in the working run.
