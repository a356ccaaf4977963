Release 1.4
===========

Release 1.4 is the spare-cell base (``spare_cells.rst``) with ECO 1 made
again on it (``eco1.rst``) and ECO 2, which sets IDCODE to ``0x2C3A0001`` in
metal alone (``eco2.rst``). It is built from commit ``1aadea7`` in one
uninterrupted ``make signoff`` from a clean checkout, whose four whole runs
give SIGNOFF PASS; the release runs of the partition and of ECO 2's top give
SIGNOFF PASS, and ``signoff lock`` passes. Release 1.4 is signed off. A first
attempt at ``f8d1b3a`` had stopped at ECO 2's whole run (below).

The release run
---------------

``make signoff`` ran at commit ``1aadea7`` in a clean clone with ``build/``
linked to an empty folder and the locked limits beside it, on 2026-12-24 from
10:43 to 13:52 UTC. It rebuilt both levels, ran the partition's whole run with
``--record``, its views and spare check, built the top, proved it equal to its
RTL, ran the spare check and its bad-input cases, made ECO 1's copy, failing
case and stage, and ECO 2's copy, failing case, synthesis and stage. The three
whole runs of the top went side by side with ``--record``. Then came the
base's hand-off views with read-back, flat timing, peak power, shift-hold
scope and its case, ECO 1's checks, the stricter antenna deck on ECO 2's
merged GDS, and ECO 2's checks (TAP patterns, netlist runs, IDCODE replay and
its failing case on ECO 1's netlist, test files, flat timing, peak power,
shift-hold scope, hand-off views with read-back, tap currents and trees). The
partition's release run started once the partition's stage was done, and ECO
2's once the three whole runs were done; both ran beside ``make signoff`` in
the same build folder, each with its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff`` at ``1aadea7``
     - exit 0
     - 189 min
   * - part-signoff-9
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - ended 53 min after ``make signoff`` started
   * - part-release-6
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 23 min
   * - top-signoff-9
     - the base top's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - about 61 min, beside the two ECOs' runs
   * - eco1-signoff-3
     - ECO 1's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco1: 32 passed``, ``frozen`` with
       ``cells_moved`` at 0
     - about 61 min
   * - eco2-signoff-3
     - ECO 2's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco2: 32 passed``, ``frozen`` with
       ``base_layers`` held and every cell figure at 0
     - about 62 min
   * - eco2-release-2
     - ``signoff run signoff/cmap_top_eco2.toml --release``
     - ``SIGNOFF PASS cmap_top_eco2: 33 passed`` (the record check included)
     - 45 min
   * - lock
     - ``signoff lock`` after the runs
     - ``LOCK PASS``: 0 of 40 locked files missing or changed
     - seconds

The ``--record`` runs rewrote ``runs/signoff.csv`` with the same content that
it already held (eco2-signoff-2's figures and those of the first attempt's
runs), so no recorded figure changed. The final DEFs equal those of the first
attempt's build folder: partition ``089eae1a234b``, top ``f270953ba4f8``,
ECO 1 ``534099c0741f``, ECO 2 ``da737be8b696`` (SHA-256, first 12 digits).

The project's checks in the run, with their figures:

- spare check, both levels: ``SPARES PASS``, and each of its five bad-input
  cases fails as it must;
- flat timing of the base, ECO 1 and ECO 2: ``FLAT TIMING PASS`` each,
  +0.206 ns setup and +0.070 ns hold, no failing endpoint in any mode;
- shift-hold scope: every lockup latch and scan input keeps its hold check,
  worst +0.064 ns (partition) and +0.070 ns (flat, fast), at the base and at
  ECO 2;
- peak power: ``PEAK POWER PASS`` at the base, ECO 1 and ECO 2; ECO 2's busy
  BIST span 192.68 mW against the workload's 72.34 mW;
- hand-off views of ECO 2's top read back within 1.0 ps (OpenSTA) and 4.9 ps
  (the layout tool's timer) of sign-off's slack;
- tap currents of ECO 2's top: VDD 168.97 mA against VSS 168.96 mA;
- reset and scan-enable trees of ECO 2's top: load transition 0.068 to
  0.072 ns;
- ECO 2's netlist runs: shift, BIST (with its fault pattern), X checks and the
  TAP patterns of ``patterns/release_1.4`` give ``BENCH PASS``; the IDCODE
  replay on ECO 1's netlist fails with ``IDCODE read 1c3a0001, expected
  2c3a0001`` only, as it must;
- stricter antenna deck on ECO 2's merged GDS: 0 markers;
- test files equal a fresh run, at ECO 1 and ECO 2.

The CI's checks (``make test``) passed on a clean clone of ``1aadea7`` with an
empty HOME, 16 of 16 in 49 minutes, beside the release run.

First attempt
-------------

``make signoff`` ran at commit ``f8d1b3a`` in a clean clone with an empty
build folder and the locked limits beside it. It rebuilt both levels, ran the
partition's whole run with ``--record`` and its views and spare check, built
the top, proved it equal to its RTL, ran the spare check and its bad-input
cases, made ECO 1's copy, case and stage, and ECO 2's copy, failing case,
synthesis and stage. The three whole runs of the top went side by side with
``--record``. ECO 2's failed, so ``make signoff`` stopped there, after
127 minutes with exit 2, before the base's and the ECOs' project checks. The
partition's release run had started beside it once the partition's stage was
done.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff`` at ``f8d1b3a``
     - stopped at ECO 2's whole run (exit 2)
     - 127 min
   * - part-signoff-8
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - ended 50 min after ``make signoff`` started
   * - part-release-5
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 26 min
   * - top-signoff-8
     - the base top's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - 59 min, beside the two ECOs' runs
   * - eco1-signoff-2
     - ECO 1's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco1: 32 passed``
     - 61 min
   * - eco2-signoff-1
     - ECO 2's whole run, within ``make signoff``
     - ``SIGNOFF FAIL cmap_top_eco2: 31 passed; failed: electrical``
     - 61 min

ECO 2's run failed on the fanout of the capture-select net's driver,
``_28723_/Y``, at 10 loads against the library's 8, in every mode and corner.
Every other check of that run passed, DRC, LVS, ``equiv``, ``frozen`` and the
mutants among them. The plan had put two new loads on a net that already had
8. Commit ``3438fae`` buffers the select net through a spare ``buf_4`` of the
same group (``eco2.rst``), so ECO 2 now changes 12 nets, and its
``nets_rerouted`` bound went from 11 to 12 with that reason.

The final DEFs of the release build equal those of the working build from
which the records were written: partition ``089eae1a234b``, top
``f270953ba4f8``, ECO 1 ``534099c0741f`` (SHA-256, first 12 digits).

After the fix in the first attempt's folder
--------------------------------------------

In the same build folder, at ``3438fae`` and later commits that change only
the project's checks, ECO 2's stage was run again and then judged. These runs
share ``make signoff``'s partition, top and ECO 1, but they are not one
uninterrupted run from a clean checkout, so they do not meet the release bar.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - eco2-signoff-2
     - ECO 2's whole run with ``--record``
     - ``SIGNOFF PASS cmap_top_eco2: 32 passed``
     - 55 min
   * - eco2-release-1
     - ``signoff run signoff/cmap_top_eco2.toml --release``
     - ``SIGNOFF PASS cmap_top_eco2: 33 passed`` (the record check included)
     - 47 min, beside eco2-signoff-2

The release run started beside the whole run, so its record check compared
with the figures that the failed run eco2-signoff-1 had recorded. The fixed
stage adds no cell, and every recorded figure of the two runs lies within 0.1%
(wire length 1,968,218 against 1,968,978 um). ``runs/signoff.csv`` now holds
eco2-signoff-2's figures. ``signoff lock`` passes.

The project's checks that ``make signoff`` had not reached were then run in
the same folder with their make targets: the base's hand-off views and
read-back, flat timing, peak power and shift-hold scope, ECO 1's checks, and
ECO 2's netlist runs, IDCODE replay and its failing case on ECO 1's netlist,
test files, trees and stricter antenna deck, and ECO 2's flat timing. Flat
timing first failed on the
spare cells' 2,158 open outputs, which it counted as drivers without
parasitics. Commit ``135eb25`` counts an output with no net as unloaded, and
the run then passed. ECO 2's netlist BIST run first replayed a fault pattern
written with the base IDCODE; commit ``79e7a62`` writes it with the copy's
generator, and the run then passed. ECO 2's peak-power run then failed: the
power simulation read the base bench, whose expected IDCODE is 1, so the BIST
run on ECO 2's netlist ended with two IDCODE errors. Commit ``1aadea7`` gives
it the copy's bench (``POWER_TB``); in the same folder ECO 2's peak power,
shift-hold scope, hand-off views, tap currents and trees then passed, and
release 1.4 was built again from ``1aadea7`` as above.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.3
   * - partition setup, hold (part-signoff-9)
     - +0.759 ns, +0.064 ns
     - +0.655 ns, +0.084 ns
   * - top setup, hold: base, ECO 1, ECO 2
     - +0.211 ns, +0.070 ns at all three
     - +0.372 ns, +0.044 ns
   * - flat, base (every mode but shift)
     - +0.206 ns, +0.070 ns, no failing endpoint
     - +0.326 ns, +0.040 ns
   * - worst ``clk`` arrival at a register, slow corner, base
     - 2.63 ns (top registers; partitions up to 2.56 ns)
     - 2.68 ns
   * - shift-hold scope, worst hold of lockup latches and scan inputs, fast
     - +0.064 ns (partition), +0.070 ns (flat); every one keeps its check
     - +0.040 ns
   * - static drop at peak power, partition (VDD, VSS)
     - 0.085%, 0.110% at 46.7 mW
     - 0.071%, 0.125% at 46.0 mW
   * - static drop at peak power, ECO 2's top (VDD, VSS)
     - 0.480%, 0.476% at 202.8 mW
     - 0.473%, 0.468% at 199.7 mW
   * - peak power, project's runs, busy spans
     - BIST 192.7 mW against workload 72.3 mW
     - 190.3 mW against 69.8 mW
   * - cells synthesized: partition, base top, ECO 1, ECO 2
     - 23,176; 19,665; 19,728; 19,694
     - 23,176; 19,701; 19,856
   * - cells placed: partition, ECO 2's top (spares included)
     - 29,150 (595 spares); 25,550 (442 spares)
     - 28,573; 25,200
   * - cell area: partition, ECO 2's top
     - 557,650 and 522,700 um2
     - 550,738 and 519,998 um2
   * - wire length: partition, ECO 2's top
     - 1,889,873 and 1,968,978 um
     - 1,881,489 and 1,931,930 um
   * - mutants: partition; ECO 2's top (patched copy)
     - 93.3% and 90%; 86.7% and 80%
     - 93.3% and 90%; 86.7% and 80%
   * - coverage: partition; ECO 2's top
     - 99.2% and 96.8%; 99.4% and 98.6%
     - the same
   * - sweep ratio, latency
     - 1.035 (4,238 cycles), 12 cycles
     - the same
   * - ECO 1: moved, added, removed, resized; nets rerouted
     - 0, 69, 61, 0; 187
     - 0, 70, 63, 0; 240
   * - ECO 2: moved, added, removed, resized; nets rerouted
     - 0, 0, 0, 0; 12 (base layers and Via4 to TopMetal2 held)
     -
   * - spare check, both levels
     - SPARES PASS
     -
   * - stricter antenna deck, ECO 2's merged GDS
     - no marker
     - no marker (ECO 1's)
   * - reset and scan-enable load transition
     - 0.068 to 0.072 ns (ECO 2's top), 0.070 to 0.072 ns (partition)
     - 0.071 to 0.072 ns
   * - DRC, LVS
     - clean at both levels and on every top
     - clean

What failed or went unchecked
-----------------------------

- Every bar of release 1.4 is met in the one run above. The first attempt's
  ``make signoff`` (``f8d1b3a``) stopped on ECO 2's fanout, and its checks
  after the fix ran outside ``make signoff``; that attempt is kept above as
  history.
- The top's setup slack fell from +0.372 to +0.211 ns, since the top was
  synthesized and placed again with the partition's new views, and one routed
  repair was needed (``spare_cells.rst``).
- ECO 2's first plan gave different routes in two runs on the same edited
  DEF; the fixed plan gave the same DEF in both folders that ran it, which is
  two runs, not a proof of repeatability.
- The top's general mutant score is still exactly on its bar (26 of 30).
- The worst ``clk`` arrival (2.63 ns) meets the bar of 2.9 ns and misses the
  aim of 2.6 ns; 139,328 placed cells without the spares miss the aim of
  126,000.
- DRC density was not checked at the top. The equivalence checker was not run
  on ECO 2's netlist; sign-off's ``equiv`` against the doubly patched synthesis
  is its proof.
