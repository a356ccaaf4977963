Release 1.3
===========

Release 1.3 is release 1.2 with ECO 1, which rounds ``vout_data`` to nearest
(specification, section ECO 1; ``runs/eco1.rst``). It was built by one
uninterrupted ``make signoff`` at commit ``178e395``, in a clean clone with an
empty build folder and the locked limits beside it. ``make signoff`` rebuilt
both levels from the RTL and ran the partition's whole run with ``--record``
and its hand-off views. It then built the top, proved it equal to its RTL,
applied the ECO's patch to a copy, ran the new case on the base RTL (which
failed on its data, as it must), and ran the ECO stage on the routed top. The
top's and the ECO's whole runs went side by side with ``--record``, followed
by the base's views, read-back, flat timing, peak power and shift-hold scope,
and by the ECO's checks (``make eco1-checks``). ``signoff run --release`` then
judged the partition, the base top and the ECO's top, each beside the later
steps of ``make signoff``.

Later commits change only records, documents, the pictures and the CI
script's list of folders that its comparison of generated cases leaves out.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Verdict
     - Duration
   * - make signoff
     - ``make signoff`` at ``178e395``
     - every step passed (exit 0)
     - 184 min
   * - part-signoff-7
     - the partition's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_part: 29 passed``
     - ended 44 min after ``make signoff`` started
   * - top-signoff-7
     - the base top's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top: 31 passed``
     - 61 min, beside the ECO's
   * - eco1-signoff-1
     - the ECO's whole run, within ``make signoff``
     - ``SIGNOFF PASS cmap_top_eco1: 32 passed``
     - 63 min, beside the top's
   * - part-release-4
     - ``signoff run signoff/cmap_part.toml --release``
     - ``SIGNOFF PASS cmap_part: 30 passed`` (the record check included)
     - 28 min
   * - top-release-4
     - ``signoff run signoff/cmap_top.toml --release``
     - ``SIGNOFF PASS cmap_top: 32 passed`` (the record check included)
     - 53 min
   * - eco1-release-1
     - ``signoff run signoff/cmap_top_eco1.toml --release``
     - ``SIGNOFF PASS cmap_top_eco1: 33 passed`` (the record check included)
     - 54 min

No check was left out. The checks that did not apply were ``frozen`` at the
partition and the base top (nothing is frozen there), ``rebuilt`` (no
committed view) and, in the runs with ``--record``, ``record``. The partition
has no hardened block (``levels``) and no fault. ``signoff lock`` passes.

The final DEFs of the release checkout are byte for byte release 1.2's
(SHA-256 ``4ad93f5ba764`` for the partition and ``f4aa47fe8cbc`` for the top),
so ``make`` rebuilds release 1.2's databases. The ECO's final DEF
(``35919e154907``) equals the one of the working build from which the plan
and the ECO's record were written. The GDS files differ from the working
build's only in their time stamps (``strmcmp`` finds no difference).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO's top 1.3
     - Top 1.2
   * - setup, hold slack, every mode
     - +0.372 ns, +0.044 ns
     - +0.372 ns, +0.044 ns
   * - power, BIST run
     - 199.7 mW
     - 199.7 mW
   * - static drop, VDD and VSS
     - 0.473%, 0.468%
     - 0.47%, 0.47%
   * - cells, synthesized and placed
     - 19,856 and 25,200
     - 19,701 and 25,193
   * - cell area
     - 519,998 um2
     - 519,944 um2
   * - wire length
     - 1,931,930 um
     - 1,929,501 um
   * - mutants
     - 86.7% and 80%
     - 86.7% and 80%
   * - coverage, lines and branches
     - 99.4% and 98.6%
     - 99.4% and 98.6%
   * - sweep ratio, latency
     - 1.035, 12 cycles
     - 1.035, 12 cycles
   * - ECO: cells moved, added, removed, resized; nets rerouted
     - 0, 70, 63, 0; 240
     -
   * - DRC, LVS
     - clean
     - clean

The partition's figures equal release 1.2's: setup +0.655 ns, hold +0.084 ns,
46.0 mW, drop 0.071% and 0.125%, 23,176 synthesized and 28,573 placed cells,
mutants 93.3% and 90%, coverage 99.2% and 96.8%. The patched synthesis has
155 more cells than the base's, but only the 70 cells of its cone enter the
layout. The worst setup and hold paths of the top lie outside the ECO's cone,
so its slack is release 1.2's.

From the project's checks of the same release:

- Flat timing with the ECO's top and release 1.2's partitions: setup +0.328 ns
  (top, func, capture and bist), hold +0.040 ns (top, fast), no failing
  endpoint. The base gives +0.326 ns and +0.040 ns. The worst ``clk`` arrival
  at a register is 2.679 ns at the top's registers and 2.676 ns inside a
  partition, as in release 1.2.
- The shift-hold scope on the ECO's top: every lockup latch and scan input
  keeps its hold check at both levels and flat, at both corners (worst
  +0.040 ns, flat, fast), and the broad exception of the failing case still
  fails.
- The shift, BIST and four-state netlist runs pass on the ECO's netlist, and
  the chain definitions traced from it equal ``scan/final/``.
- Peak power with the patched copy's cases: the BIST run is the larger for the
  block (190.3 mW against 69.8 mW over the busy spans) and for a partition,
  which sign-off's drop checks take. The top's own logic draws 15.8 mW in the
  workload against 11.6 mW in the BIST run.
- The ECO's hand-off SDCs read back with its netlist and SPEF within 0.8 ps of
  sign-off's slack in the open timer (``make eco1-views``).
- Supply taps of the ECO's top: VDD 166.41 mA and VSS 166.42 mA in all
  (``make eco1-tap-current``), and the measurement across the pins fails as it
  must.
- Reset and scan-enable trees of the ECO's top: worst load transition 0.071 to
  0.072 ns (``make eco1-trees``).

What failed or went unchecked
-----------------------------

- The equivalence checker did not decide the ECO's netlist (``tools/README.rst``);
  sign-off's ``equiv`` and ``rtl`` checks prove it.
- The top's general mutant score is still exactly on its bar (26 of 30), at
  the base and at the ECO's top, with the same survivors.
- The worst ``clk`` arrival meets the bar of 2.9 ns and misses the aim of
  2.6 ns, and the block's 139,492 placed cells miss the aim of 126,000.
- DRC density was not checked at the top.
- The ECO's changed paths were timed by sign-off in every mode, but the
  before-and-after table of ``runs/eco1.rst`` comes from the layout tool's own
  extraction.
