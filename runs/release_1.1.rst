Release 1.1
===========

Release 1.1 was built from commit ``a29afb9`` in a clean checkout, with an empty
build folder and the locked limits beside it. It differs from release 1.0 in
the top bench's ``testreset`` run, the nine deliberate test bugs planted as
faults in the top's sign-off, the empty pending list and the test-mode reset
sections of the interface page. The RTL, constraints and flows are those of
release 1.0. ``make signoff`` rebuilt both levels from the RTL, ran both whole
sign-off runs with ``--record``, built the hand-off views and read their SDCs
back, and ran flat timing, peak power and the shift-hold scope.
``signoff run --release`` then judged each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff``
     - every step passed (exit 0)
     - 67 min
   * - part-signoff-5
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - about 24 min
   * - top-signoff-5
     - the top's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - about 28 min
   * - part-release-2
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 11 min
   * - top-release-2
     - ``signoff run signoff/cmap_top.toml --release``
     - ``SIGNOFF PASS cmap_top: 32 passed`` (the record check included)
     - 17 min

The partition's release run ran beside the top's layout and whole run, and the
top's release run beside the last steps of ``make signoff``. It ended::

    PASS  mutants      2 of 2 items passed, 941 s
    PASS  faults       9 of 9 items passed, 100 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmap_top: 32 passed; not applicable: frozen, rebuilt

No check
was left out of any of the four runs. The checks that do not apply were frozen
(nothing is frozen), rebuilt (no committed view) and, in the runs with
``--record``, record. The partition has no hardened block (levels) and no
fault.

The top's whole run ended::

    PASS  mutants      2 of 2 items passed, 1556 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 117 s
    SIGNOFF PASS cmap_top: 31 passed; not applicable: frozen, rebuilt, record

Layouts
-------

The final DEFs of both levels are byte for byte those of a rebuild of release
1.0's commit ``1b7147f`` made the same day (SHA-256 ``9d5d6131fb8e`` for the
partition, ``5e8c52a5ea87`` for the top), so the layouts are release 1.0's. The
GDS files differ in 872 bytes (partition) and 1,470 bytes (top), and KLayout's
``strmcmp`` finds no difference between them in cells, layers or shapes. The
differing bytes were not traced one by one; GDS records carry the dates on
which the library and each cell were written. The partition's final netlist is
byte for byte that of the rebuild.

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
     - 86.7% and 70%, against 85% and 70%
   * - coverage, lines and branches
     - 99.2% and 96.8%
     - 99.4% and 98.6%
   * - faults
     - none listed
     - 9 of 9 caught by the bench
   * - DRC, LVS
     - clean
     - clean, partitions as black boxes judged by their own run

Timing, power, drop and outline equal release 1.0's, and ``--record`` left
``runs/signoff.csv`` unchanged. The top's mutant scores rose from 25 of 30 and
13 of 20 because the ``testreset`` run catches mutants 23 and 109
(``runs/test_mode_resets.rst``), and its coverage from 99.2% and 98.4%.

From the project's checks in the same ``make signoff``:

- Flat timing of both levels, each partition copy with its own parasitics: setup
  +0.144 ns (capture), hold +0.045 ns, no failing endpoint in any mode.
- The hand-off SDCs read back with the hand-off netlists and SPEF: every mode
  and corner within 1.4 ps of sign-off's at the partition and 1.8 ps at the top.
- Shift-hold scope: all 96 lockup latches and 23,370 scan inputs keep their
  hold check in shift flat at both corners (worst +0.045 ns), and the old
  pattern fails as it must.
- Peak power: the BIST run draws 1.27 times the workload for the block and 1.39
  times for a partition.

The CI run of the same commit on a clean clone with an empty home folder passed
all 12 steps in 20 minutes, the new four-state run ``netlist-xcheck-scan``
among them.

What failed or stayed unchecked
-------------------------------

- Ten of the top's mutants survive (0, 17, 19 and 31 in the general draw, 92,
  94, 96, 99, 102 and 110 in the control draw). Both scores sit exactly at or
  one above their bars.
- DRC density was not checked at the top (sign-off's note), and the strict
  antenna deck was not run on the merged GDS.
- The top's equivalence and RTL checks compare only with ``scan_en`` and the
  partitions' scan inputs at 0.
- Activity for power comes from simulations without cell delays, so glitch
  power is left out.
- The layout tool's own read-back of the top's hand-off SDC differs from
  sign-off by up to 31.5 ps (hold at ``scan_out[2]``), so only OpenSTA's
  read-back is judged.
