Release 1.0
===========

Release 1.0 was built from commit ``1b7147f`` in a clean checkout, with an empty
build folder and the locked limits beside it. ``make signoff`` rebuilt both
levels from the RTL, ran both whole sign-off runs with ``--record``, built the
hand-off views and read their SDCs back, and ran flat timing, peak power and the
shift-hold scope. ``signoff run --release`` then judged each level. The final
DEFs of both levels are byte for byte those of commit ``1bed86a``, and the chain
definitions traced from the new netlists equal the committed ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff``
     - every step passed (exit 0)
     - 82 min
   * - part-signoff-4
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - about 24 min
   * - top-signoff-4
     - the top's whole run, within ``make signoff``
     - ``SIGNOFF OPEN cmap_top (not signed off): 29 passed; open: mutants``
     - about 33 min
   * - part-release-1
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 14 min
   * - top-release-1
     - ``signoff run signoff/cmap_top.toml --release``
     - ``SIGNOFF FAIL cmap_top (not signed off): 30 passed; failed: mutants``
     - 25 min

The partition's release run ran beside the top's layout and sign-off run, and
the top's release run beside the last steps of ``make signoff``. No check was
left out of any of the four runs. The checks that do not apply were frozen (nothing
is frozen), rebuilt (no committed view), faults (none listed) and, in the runs
with ``--record``, record. The partition's levels check does not apply, since it
holds no hardened block.

The top's release run ended::

    FAIL  mutants      0 of 2 items passed, 1519 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL cmap_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The survivors were the same twelve as in top-signoff-4: 0, 17, 19, 23 and 31 in
the general draw, and 92, 94, 96, 99, 102, 109 and 110 in the control draw.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup, hold slack, every mode
     - +0.419 ns, +0.076 ns
     - +0.334 ns, +0.069 ns
   * - power, BIST run
     - 64.5 mW
     - 292.0 mW, with the four partitions
   * - static drop
     - 0.087% (VDD), 0.081% (VSS), limit 0.3%
     - 0.68% (VDD), 0.67% (VSS), limit 1.3%
   * - outline
     - 1,797,717 um2 (goal 1,800,000)
     - 8,381,984 um2 (goal 8,390,000)
   * - mutants
     - 93.3% and 85%
     - 83.3% and 65%, against 85% and 70%
   * - coverage, lines and branches
     - 99.2% and 96.8%
     - 99.2% and 98.4%
   * - cell area, wire
     - 595,842 um2, 1.90 m
     - 593,746 um2, 2.02 m
   * - DRC, LVS
     - clean
     - clean, partitions as black boxes judged by their own run

From the project's checks in the same ``make signoff``:

- Flat timing of both levels, each partition copy with its own parasitics: setup
  +0.144 ns (capture), hold +0.045 ns, no failing endpoint in any mode.
- The hand-off SDCs read back with the hand-off netlists and SPEF: every mode
  and corner within 1.4 ps of sign-off's at the partition and 1.8 ps at the top
  (``runs/handoff_views.rst``).
- Shift-hold scope: every lockup latch and scan input keeps its hold check in
  shift at both levels and flat, the exception covers 320 steered ``D`` pins,
  and the old pattern fails as it must (``runs/shift_hold_scope.rst``).
- Peak power: the BIST run draws 1.27 times the workload for the block and 1.39
  times for a partition, so both configurations judge the right run.

Since the last whole runs (top-signoff-3), the top's setup slack rose from
+0.323 to +0.334 ns because its sign-off now reads the partition's hand-off
views, and its power from 291.6 to 292.0 mW because the bench's BIST run gained
a step. The new figures were recorded in ``runs/signoff.csv``.

What failed or stayed unchecked
-------------------------------

- The top's release run fails on mutants, the one open item (25 of 30 and 13 of
  20, bars 26 and 14), since the release bars allow no pending item. Its other
  30 checks pass, the record check among them. The survivors and their causes are in ``signoff/pending``
  and the README.
- DRC density was not checked at the top (sign-off's note), and the strict
  antenna deck was not run on the merged GDS.
- The top's equivalence and RTL checks compare only with ``scan_en`` and the
  partitions' scan inputs at 0. The RTL check rests on 20,000 random cycles for
  114 of 15,928 compare points.
- Activity for power comes from simulations without cell delays, so glitch
  power is left out.
