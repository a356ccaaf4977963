Release 1.5
===========

Release 1.5 is to be release 1.4's layout with its production scan patterns
(``runs/atpg.rst``). Its first run, release-1.5-1, is recorded here. It is
not one uninterrupted ``make signoff``: ``make signoff`` at ``57588d1``
rebuilt every level, passed the four whole runs and stopped at its own pattern
work, and the rest of its recipe was run by hand in the same clone and build
folder at ``9daf1bf``. Release 1.5 is therefore not signed off, and release
1.4 (``1aadea7``) stays the signed-off release. Every layout figure equals
release 1.4's, the final DEFs among them.

The run
-------

``make signoff`` ran at commit ``57588d1`` in a clean clone with ``build/``
linked to an empty folder and the locked limits beside it, on 2026-12-24 and
25 from 23:09 to 01:43 UTC (154 minutes). It rebuilt both levels, ran the
partition's whole run with ``--record``, its views and spare check, built the
top, proved it equal to its RTL, ran the spare check and its bad-input cases,
made ECO 1's copy, case and stage and ECO 2's copy, case, synthesis and stage,
and started the three whole runs of the top side by side with the pattern work
(``make -j 4 top-signoff eco1-signoff eco2-signoff patterns-signoff``).

The pattern work stopped at once. ``patterns-signoff`` called
``$(MAKE) atpg-patterns atpg-coverage``, and under the parent's ``-j 4`` that
sub-make shared the job slots, so the coverage check started beside the ATPG
run and failed on the summary that did not yet exist. ``make`` then waited for
the three whole runs, which passed, and exited with status 2. Commit
``9daf1bf`` makes each line of ``patterns-signoff`` run its targets one after
another (``-j 1``). The earlier integration runs had called these targets one
by one, so the fault had not been seen.

In the same clone, pulled to ``9daf1bf``, the rest of ``make signoff``'s
recipe then ran by hand. Beside that fix, the commits after ``57588d1``
change the ATPG program's model of a slow fall on a clock pin, the injection
bench, the timed replay of the whole serial sample, the specification's and
the benches' texts and the ATPG cases; none is read by the layout steps or the
whole runs. The rest of the recipe was
``make patterns-signoff`` beside ``make -j 2 signoff-base-checks
antenna-strict-eco2`` followed by ``make eco2-checks``, and then
``make patterns-timed``. ECO 2's release run went beside them, started by
hand when ``make signoff`` stopped; the partition's had started once the
partition's stage was done.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff`` at ``57588d1``
     - stopped at the pattern work (exit 2) after the four whole runs
     - 154 min
   * - part-signoff-10
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - ended 54 min after ``make signoff`` started
   * - part-release-7
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 33 min
   * - top-signoff-10
     - the base top's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - 82 min, beside the two ECOs' runs
   * - eco1-signoff-4
     - ECO 1's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco1: 32 passed``
     - 83 min
   * - eco2-signoff-4
     - ECO 2's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco2: 32 passed``
     - 83 min
   * - eco2-release-3
     - ``signoff run signoff/cmap_top_eco2.toml --release``
     - ``SIGNOFF PASS cmap_top_eco2: 33 passed`` (the record check included)
     - 64 min, from the stop of ``make signoff``
   * - pattern work
     - ``make patterns-signoff`` at ``9daf1bf``
     - exit 0: both coverage bars met, every pattern replayed with no mismatch, the flipped bit failing both benches, the serial sample with no mismatch, 500 of 500 injected stuck-at and 500 of 500 transition faults caught, six redundant faults passing, every pattern of both STIL files through the ideal-chain check
     - 61 min
   * - checks
     - ``make -j 2 signoff-base-checks antenna-strict-eco2``, then
       ``make eco2-checks``, at ``9daf1bf``
     - exit 0
     - 114 min, beside the pattern work, ECO 2's release run and the timed runs
   * - timed runs
     - ``make patterns-timed`` at ``9daf1bf``
     - exit 0: the SDF of both corners with its check, and 24 runs with timing checks (the whole serial sample of both sets in 20, BIST and shift in 4), each with no mismatch and no violation outside the three listed BIST exceptions
     - 71 min, started beside the checks
   * - lock
     - ``signoff lock``, once when ``make signoff`` stopped and again at the
       end
     - ``LOCK PASS`` both times
     - seconds

The whole runs were slower than release 1.4's (61 to 62 minutes) because
runs of the pattern fixes and a CI pre-check went beside them at low
priority. The ``--record`` runs rewrote ``runs/signoff.csv`` with the content
that it already held, so no recorded figure changed.

The final DEFs equal release 1.4's (SHA-256, first 12 digits): partition
``089eae1a234b``, top ``f270953ba4f8``, ECO 1 ``534099c0741f``, ECO 2
``da737be8b696``. The netlists that the ATPG program and the timed runs read
(the final netlists and sign-off's) equal release 1.4's byte for byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release-1.5-1
     - Release 1.4
   * - partition setup, hold
     - +0.759 ns, +0.064 ns
     - the same
   * - top setup, hold: base, ECO 1, ECO 2
     - +0.211 ns, +0.070 ns at all three
     - the same
   * - cell area, wire length: partition, ECO 2's top
     - 557,650 and 522,700 um2; 1,889,873 and 1,968,978 um
     - the same
   * - power (sign-off): partition, ECO 2's top
     - 46.67 mW, 202.78 mW
     - the same
   * - flat timing, base, ECO 1 and ECO 2
     - ``FLAT TIMING PASS`` each, no failing endpoint in any mode
     - the same
   * - worst ``clk`` arrival at a register, slow corner
     - 2.625 ns (top registers)
     - 2.63 ns
   * - shift-hold scope, worst hold of scan inputs, fast
     - +0.064 ns (partition), +0.070 ns (flat); every lockup latch and scan
       input keeps its hold check
     - the same
   * - peak power, busy spans of the project's runs
     - BIST 192.68 mW against workload 72.34 mW
     - the same
   * - tap currents of ECO 2's top
     - VDD 168.97 mA against VSS 168.96 mA
     - the same
   * - stricter antenna deck on ECO 2's merged GDS
     - 0 markers
     - the same
   * - stuck-at set
     - 3,758 patterns, 96.588% test coverage (92.955% fault)
     - none shipped
   * - transition set
     - 8,047 patterns, 84.952% test coverage (74.098% fault)
     - none shipped
   * - tester time
     - 143.2 ms and 306.7 ms
     - none shipped
   * - replays
     - every pattern of both sets with 0 mismatches; serial sample of 34 and
       33 patterns with 0 mismatches; flipped bit fails both benches
     - none
   * - fault injection
     - 500 of 500 stuck-at and 500 of 500 transition faults caught
     - none
   * - timed runs, both corners
     - whole serial sample (34 and 33 patterns, 762,974 and 720,509 strobes
       a corner), BIST and shift: no mismatch, no violation outside the three
       BIST exceptions
     - BIST and shift only

The checks step also ran, and passed: the base's and ECO 1's hand-off
views with read-back, ECO 1's checks, ECO 2's netlist runs (shift, BIST with
its fault pattern, X checks and the TAP patterns give ``BENCH PASS``), the
IDCODE replay's failing case on ECO 1's netlist (it fails at the four IDCODE
bits only, as it must), the test files against a fresh run, ECO 2's
hand-off views, tap currents and trees, each with the figures of release 1.4.

What failed or went unchecked
-----------------------------

- ``make signoff`` was not uninterrupted: it stopped at the pattern work
  (above), and the rest of its recipe ran by hand at a later commit in the
  same folder. The release bar of one uninterrupted ``make signoff`` is not
  met, so release 1.5 is not signed off. A new clean run of ``make signoff``
  at the present commit is the next step.
- The pattern files of this run name each netlist by its absolute path in
  their first line, so their SHA-256, and the STIL files' that carry them,
  depend on where the clone lay. ``75279d2`` writes the path relative to the
  checkout; ``patterns/release_1.5`` holds the excerpts and hashes of the
  files that this commit's ``make patterns`` writes from the same netlists
  (``runs/atpg.rst``).
- The equivalence checker was not run on ECO 2's netlist, as in release 1.4
  (``tools/README.rst``).
- The weaknesses of the production patterns are listed in ``runs/atpg.rst``.
