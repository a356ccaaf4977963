Release 1.2
===========

Release 1.2 was built in a clean checkout with an empty build folder and the
locked limits beside it. It carries the size recovery, the designed clock,
reset and scan-enable networks and the new outlines of the specification
(sections Size recovery, Clock distribution, Reset and scan-enable
distribution, Floorplan). ``make signoff`` started at commit ``4acd41b`` and
rebuilt both levels from the RTL, ran the partition's whole run with
``--record`` and built its hand-off views. The top's whole run then stopped
with an error in its drop check, because ``signoff/cmap_top.toml`` still gave
the supply taps of the old die, which lay on no wire. Commit ``ea535c2``
changes only those twelve coordinates. In the same checkout, updated to
``ea535c2``, ``make top-final top-signoff SIGNOFF_FLAGS=--record`` found the
top's layout up to date and ran the top's whole run, and the remaining steps of
``make signoff`` (the top's views, their read-back, flat timing, peak power
and the shift-hold scope) followed. The partition's steps were not run again,
because none of their inputs differ between the two commits.
``signoff run --release`` then judged each level.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff, first part
     - ``make signoff`` at ``4acd41b``
     - partition steps passed; the top's whole run ended in an error (taps)
     - 46 min
   * - part-signoff-6
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - about 25 min
   * - top-signoff-6
     - ``make top-final top-signoff SIGNOFF_FLAGS=--record`` at ``ea535c2``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - 20 min
   * - the rest of make signoff
     - ``make views-top views-check flat-timing peak-power shift-hold
       shift-hold-case``
     - every step passed (exit 0)
     - 13 min
   * - part-release-3
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 12 min
   * - top-release-3
     - ``signoff run signoff/cmap_top.toml --release``
     - ``SIGNOFF PASS cmap_top: 32 passed`` (the record check included)
     - 16 min

The partition's release run ran beside the top's layout and whole run, and the
top's release run beside the last steps of ``make signoff``. No check was left
out. The checks that do not apply were frozen (nothing is frozen), rebuilt (no
committed view) and, in the runs with ``--record``, record. The partition has
no hardened block (levels) and no fault.

The final DEFs of the release checkout are byte for byte those of the working
build at ``4acd41b`` (SHA-256 ``4ad93f5ba764`` for the partition,
``f4aa47fe8cbc`` for the top).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition 1.2
     - Partition 1.1
     - Top 1.2
     - Top 1.1
   * - setup, hold slack, every mode
     - +0.655 ns, +0.084 ns
     - +0.419 ns, +0.076 ns
     - +0.372 ns, +0.044 ns
     - +0.334 ns, +0.069 ns
   * - power, BIST run
     - 46.0 mW
     - 64.5 mW
     - 199.7 mW
     - 292.0 mW
   * - clock power
     - 5.3 mW
     - 9.0 mW
     - 6.5 mW
     - 9.9 mW
   * - static drop, VDD and VSS
     - 0.071%, 0.125%
     - 0.087%, 0.081%
     - 0.47%, 0.47%
     - 0.68%, 0.67%
   * - mean ``clk`` arrival at the registers, slow
     - 1.684 ns
     - 1.928 ns
     - 2.576 ns
     - 3.341 ns
   * - clock skew, port-register skew
     - 0.117 ns, 0.057 ns
     - 0.236 ns, 0.122 ns
     - 0.160 ns, 0.103 ns
     - 0.115 ns, 0.038 ns
   * - outline
     - 1,740,683 um2
     - 1,797,717 um2
     - 8,081,617 um2
     - 8,381,984 um2
   * - cells, synthesized and placed
     - 23,176 and 28,573
     - 32,361 and 37,290
     - 19,701 and 25,193
     - 30,988 and 35,988
   * - cell area
     - 550,738 um2
     - 595,842 um2
     - 519,944 um2
     - 593,746 um2
   * - mutants
     - 93.3% and 90%
     - 93.3% and 85%
     - 86.7% and 80%
     - 86.7% and 70%
   * - coverage, lines and branches
     - 99.2% and 96.8%
     - 99.2% and 96.8%
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - DRC, LVS
     - clean
     - clean
     - clean
     - clean

The top's power includes the four partitions. Power fell by a third at both
levels, mostly in the flip-flops that no longer load on every cycle and in the
clock, now gated at every FIFO slot and in-flight entry. The top's port-register
skew rose because its registers no longer wait for the partitions' insertion
through delay chains. The four partitions and the top's own logic place 139,485
standard cells against 185,148 (``runs/area_breakdown.rst``).

From the project's checks of the same release:

- Worst ``clk`` arrival at a register across the hierarchy, with sign-off's
  slow parasitics: 2.679 ns at the top's registers and 2.676 ns inside a
  partition (``make flat-timing``). Release 1.1 reached 3.47 ns. The
  partitions' registers arrive 30 to 39 ps after the top's on average at the
  slow corner, and 3 to 9 ps before them at the fast corner, and their port
  registers 1 to 61 ps after the top's.
- Flat timing of both levels, each partition copy with its own parasitics:
  setup +0.326 ns (top, func, capture and bist), hold +0.040 ns (top, fast), no
  failing endpoint in any mode (release 1.1: +0.144 ns and +0.045 ns).
- The hand-off SDCs read back with the hand-off netlists and SPEF: every mode
  and corner within 9.4 ps of sign-off's at the partition and 17.5 ps at the
  top, within the check's tolerance (release 1.1: 1.4 ps and 1.8 ps).
- Peak power from the project's own activity: the BIST run is the larger for
  the block (190.3 mW against 69.8 mW over the busy spans, 2.73 times) and for
  a partition (44.8 mW against 13.5 mW), which sign-off's drop checks take.
  The top's own logic draws more in the workload (15.9 mW against 11.0 mW).
  Release 1.1 gave 1.27 and 1.39 times.
- The shift-hold scope: every lockup latch and scan input keeps its hold check
  at both levels and flat, at both corners (worst +0.040 ns, flat,
  fast), and the broad exception of the failing case still fails.

What failed or went unchecked
-----------------------------

- The first ``make signoff`` ended in an error at the top's drop check, as told
  above. The release is therefore not one uninterrupted ``make signoff``.
- The top's general mutant score is exactly on its bar (26 of 30).
- The worst ``clk`` arrival (2.68 ns) meets the bar of 2.9 ns and misses the
  aim of 2.6 ns.
- DRC density was not checked at the top, and the strict antenna deck was not
  run on the merged GDS.

The top's release run ended::

    PASS  mutants      2 of 2 items passed, 830 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 153 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cmap_top: 32 passed; not applicable: frozen, rebuilt
