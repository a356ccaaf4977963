Release 1.4
===========

Release 1.4 is to be the spare-cell base (``spare_cells.rst``) with ECO 1 made
again on it (``eco1.rst``) and ECO 2, which sets IDCODE to ``0x2C3A0001`` in
metal alone (``eco2.rst``). It is not signed off: its one uninterrupted
``make signoff`` failed on ECO 2's whole run, and the fix was checked
afterwards in the same build folder, not by a new uninterrupted run.

The run
-------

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

After the fix
-------------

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
generator, and the run then passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 runs
     - Release 1.3
   * - partition setup, hold (part-signoff-8)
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

- The release bar of one uninterrupted ``make signoff`` is not met: it stopped
  at ECO 2's whole run. ECO 2's passing whole and release runs, and the
  project's checks after them, ran in the same build folder after the fix,
  outside ``make signoff``, so release 1.4 is not signed off and release 1.3
  stays the signed-off release.
- The top's setup slack fell from +0.372 to +0.211 ns, since the top was
  synthesized and placed again with the partition's new views, and one routed
  repair was needed (``spare_cells.rst``).
- ECO 2's routes of its changed nets are not repeatable from run to run.
- The top's general mutant score is still exactly on its bar (26 of 30).
- The worst ``clk`` arrival (2.63 ns) meets the bar of 2.9 ns and misses the
  aim of 2.6 ns; 139,328 placed cells without the spares miss the aim of
  126,000.
- ECO 2's peak-power run failed: the power simulation reads the base bench,
  whose expected IDCODE is 1, so the BIST run on ECO 2's netlist ended with
  two IDCODE errors (``make eco2-peak-power``). ECO 2's flat timing passed
  (+0.206 ns, +0.070 ns), but its shift-hold scope, hand-off views with
  read-back and tap currents were not run, since that make stopped there. The
  base's and ECO 1's versions of these checks passed.
- DRC density was not checked at the top. The equivalence checker was not run
  on ECO 2's netlist.
