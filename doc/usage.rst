Building and checking
=====================

Bokhtar-CMAP is built with make at two levels, the partition ``cmap_part`` and
the top ``cmap_top``, and ECO 1 is a scripted stage on the routed top. The
build needs the IHP SG13G2 PDK in ``$PDK_ROOT``, OpenROAD-flow-scripts in
``$FLOW_HOME``, OpenROAD, OpenSTA, Yosys, Verilator, KLayout, Python 3, and the
sign-off command ``signoff``, which judges every result. The synthesis, layout,
simulation and equivalence tools and their versions are listed in
``tools/README.rst``.

Commands
--------

``make test`` is what CI runs. ``make signoff`` runs outside CI, and a release
is judged by ``signoff run --release`` at each level after it. The other
targets build or check one part of the flow.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make test``
     - the CI's checks: model tests, generated cases, sign-off's lock, design,
       bench, coverage and mutant checks at both levels and the top's faults,
       both flows through detailed routing with the floorplan, chain,
       early-constraint and route checks, the partition's hand-off views, the
       netlist simulations, the final layout checks, the test files against
       the final netlists, the STIL writer and expander on their cases, the
       checks on bad inputs, both equivalence proofs,
       and ECO 1: its patched copy, its new case on the base RTL, its design,
       bench and coverage checks, the stage on the routed top with its proof
       and frozen check, the spare check after detailed routing, and ECO 2: its
       copy, its case on ECO 1's RTL, its design, bench and coverage checks,
       the metal-only stage with its proof and frozen check, and ECO 3: its
       copy, its four cases on release 1.4's RTL, its design, bench and
       coverage checks, the stage with its frozen check and its netlist runs
       (the ECOs' mutants and faults, and ECO 3's proof, run in
       ``make signoff`` only)
   * - ``make signoff``
     - every level to GDS with the spare check, ECO 1 on the routed top,
       ECO 2 on ECO 1's and ECO 3 on ECO 2's, the five whole sign-off runs with
       their figures recorded, the hand-off views and their read-back, flat
       timing, peak power and the shift-hold scope for the base and for each
       ECO, and the ECOs' netlist runs, test files, trees, tap currents and,
       for ECO 2 and ECO 3, the stricter antenna deck, the timed runs and ECO
       3's stand-in proof (outside CI)
   * - ``signoff run signoff/cmap_part.toml --release``, and the same for
       ``cmap_top_eco2`` and ``cmap_top_eco3``
     - the release bars, after ``make signoff``
   * - ``signoff lock``
     - the limits files against their locked copies
   * - ``make eco1-source``, ``make eco1-case-fails``
     - the patched copy of the RTL, model and cases in ``build/eco1/source``,
       and the new case run on the base RTL, where it must fail
   * - ``make eco1-plan``, ``make eco1-final``
     - the query of the old cone with the changed paths' slack, and the ECO
       stage from the routed top to GDS (``build/eco1/top``)
   * - ``make eco1-checks``, ``make eco1-views``, ``make eco1-pictures``
     - the project's checks on the ECO's top, ECO 1's hand-off views,
       and the pictures of the ECO
   * - ``make spares-check``, ``make spares-case``
     - the spare check on each level's final DEF (counts, reach, ties, clock,
       open outputs, chains, fixed placement), and five bad-input copies of
       the partition's DEF that it must refuse
   * - ``make eco2-source``, ``make eco2-case-fails``
     - the copy with ECO 1's and ECO 2's patches in ``build/eco2/source``, with
       release 1.4's TAP patterns, and the ``idcode`` case with ECO 2's bench
       on ECO 1's RTL, where it must fail
   * - ``make eco2-plan``, ``make eco2-final``
     - the query of the capture logic, the select net and the spares with the
       changed paths' slack, and the metal-only stage from ECO 1's routed top
       to GDS (``build/eco2/top``)
   * - ``make eco2-checks``, ``make eco2-netlist-idcode``,
       ``make eco2-netlist-idcode-fails``, ``make eco2-pictures``
     - the project's checks on ECO 2's top, the IDCODE read through the TAP on
       its netlist and, where it must fail, on ECO 1's, and the pictures
   * - ``make eco3-source``, ``make eco3-case-fails``
     - the copy with all three patches in ``build/eco3/source``, and the four
       new cases with ECO 3's bench on release 1.4's RTL, where each must fail
   * - ``make eco3-plan``, ``make eco3-final``
     - the query of the TAP registers, the handshakes and the BIST result
       registers in ECO 2's final DEF, and the stage from ECO 2's routed top
       to GDS (``build/eco3/top``)
   * - ``make eco3-checks``, ``make eco3-chains``, ``make eco3-cones``,
       ``make eco3-cones-fault``, ``make eco3-equiv``, ``make eco3-pictures``
     - the project's checks on ECO 3's top, its chain definitions with the
       renamed registers, the stand-in for sign-off's undecided proof and its
       bad-input case, the equivalence checker's run, and the picture
   * - ``make antenna-strict-base``, ``make antenna-strict-eco1``,
       ``make antenna-strict-eco2``, ``make antenna-strict-eco3``,
       ``make antenna-case``
     - the stricter antenna deck on the merged top GDS of the base and of the
       ECO (about 40 minutes each), and its bad-input case
   * - ``make views``, ``make views-check``
     - the hand-off views of both levels, and their SDC read back
   * - ``make test-files``, ``make test-files-check``
     - the chain definitions and TAP patterns, written again from the final
       netlists or compared with the committed ones
   * - ``make patterns``, ``make patterns-excerpt``, ``make patterns-cycles``,
       ``make patterns-check``
     - the STIL files of both pattern sets from the ATPG program's pattern
       files, their release excerpts, tester cycles of a subset, and every
       pattern expanded and checked against its pattern file (section
       Production scan test)
   * - ``make atpg-patterns``, ``make atpg-coverage``
     - the stuck-at and transition sets of ECO 2's final top from the ATPG
       program (``atpg/README.rst``) into ``build/patterns``, and their
       coverage against the specification's bars and ``patterns/known_misses.txt``
       (``make atpg-patterns-part`` for the partition alone)
   * - ``make patterns-replay-stuck``, ``make patterns-replay-transition``,
       ``make patterns-replay-flip``, ``make patterns-serial``,
       ``make patterns-inject``, ``make patterns-inject-transition``,
       ``make patterns-redundant``
     - every pattern replayed on the netlist, the flipped-bit case, the
       serial replay of the tester cycles, and the fault-injection samples
       (``tb/patterns/README.rst``); ``make patterns-signoff`` runs them all
       after the generation, as ``make signoff`` does
   * - ``make stil-test``
     - the STIL writer and expander on the toy design and their bad inputs
   * - ``make pictures``, ``make pin-table``
     - the routed pictures and the pin table of the integration notes
   * - ``make part-route``, ``make top-route``
     - synthesis to detailed routing of one level under ``build/``
   * - ``make part-final``, ``make top-final``
     - the final database and GDS of one level
   * - ``make netlist-sim``
     - shift, BIST and four-state runs of the final netlists, the last also
       with clockless resets in test mode
   * - ``make sdf``
     - the SDF of ECO 2's top with the four partitions at the slow and fast
       corners, from sign-off's netlists and parasitics, with its check
   * - ``make timed-sim``
     - the shift and BIST runs of ECO 2's netlist at both corners with those
       delays and the cell models' timing checks (``runs/timed_sim.rst``);
       ``make timed-sample`` replays the whole serial sample of both sets the
       same way, in 20 runs side by side (``make timed-replay`` only the first
       pattern of each capture kind), and
       ``make timed-xcheck-scan-slow`` (or ``-fast``) tries the reset pulse in
       test mode, which the bench's strobes fail with delays
   * - ``make timed-checks-test``
     - the SDF check and the timing-check report check on their bad inputs
   * - ``make final-chains-check``, ``make part-final-check``,
       ``make top-final-check``
     - the project's checks of the chains and the final layouts
   * - ``make part-equiv``, ``make top-equiv``
     - equivalence of each level's last netlist with its RTL
   * - ``make flat-timing``, ``make peak-power``, ``make shift-hold``
     - flat timing, the power of both runs and the shift-mode hold checks, from
       the sign-off runs' outputs
   * - ``make model``
     - the Murphi protocol models (outside CI)
   * - ``python3 scripts/gen_cases.py``
     - regenerates the benches' cases in ``tests/cases`` from the reference
       model

Hand-over
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - GDS, LEF abstract, Liberty (slow, typical, fast), scan-inserted netlist,
       SPEF per corner and a stand-alone SDC per mode, for both levels: ECO 2's
       top and the partition
     - ``make eco2-views``, into ``build/eco2/views`` (built, not committed;
       ``doc/integration.rst``, section Views); ``make views`` builds the
       base's, ``make eco1-views`` ECO 1's and ``make eco3-views`` ECO 3's
   * - chain definitions traced from the final netlists
     - ``scan/final/`` (``make test-files`` writes them again); for ECO 3's
       top, the same with its two renamed registers (``make eco3-chains``,
       into ``build/eco3/chains``)
   * - TAP patterns: scan entry, scan exit and the BIST read-out
     - ``patterns/release_1.4/`` for release 1.4 and, unchanged, release 1.6
       (IDCODE 0x2C3A0001, ECO 2's generator), ``patterns/`` for the base
       (``scripts/tap_patterns.py``)
   * - scan patterns, stuck-at and transition, as STIL
     - ``make patterns`` into ``build/patterns`` (not committed), excerpts and
       the full files' sizes and SHA-256 in ``patterns/release_1.5/``
   * - integration notes: pins, supply taps, clocks, resets, modes, port
       budgets, scan and BIST
     - ``doc/integration.rst``, pins in ``doc/pins.rst``

Production scan test
--------------------

The stuck-at and transition patterns of ECO 2's final top are delivered as STIL
(IEEE 1450-1999), one file per set. ``scripts/stil_write.py`` writes each file
from the ATPG program's pattern file, the chain definitions in ``scan/final/``
and the TAP set-up ``patterns/release_1.4/scan_entry.pat``, which reads ECO 2's
IDCODE. ``make patterns`` writes ``build/patterns/stuck.stil`` and
``build/patterns/transition.stil`` and prints the size and SHA-256 of each.
The full files are too large to commit. ``make patterns-excerpt`` writes an
excerpt of each into ``patterns/release_1.5/`` (header, signals, timing,
procedures, set-up and the first pattern, without the chains' cell lists) and
``files.txt`` with the size and SHA-256 of the full files. The comment lines at
the top of every STIL file name its generator and give the SHA-256 of each
input.

Sequence
~~~~~~~~

The Pattern block runs the set-up macro, then each pattern in turn, then one
final unload:

.. list-table::
   :header-rows: 1

   * - Step
     - STIL
     - Waveform table
     - Cycles
   * - TAP reset, IDCODE compared on ``tdo``, SCAN_MODE loaded
     - ``Macro "test_setup"``
     - ``tap``
     - 64
   * - load of pattern n, unload of pattern n - 1
     - ``Call "load_unload"``
     - ``shift``
     - 952
   * - capture of a ``clk`` pattern
     - ``Call "capture_clk"``
     - ``capture``
     - 2 (stuck-at), 3 (transition)
   * - capture of a ``ring_clk`` pattern
     - ``Call "capture_ring_clk"``
     - ``ring_capture``
     - 2 (stuck-at), 3 (transition)
   * - capture of a ``reset`` pattern (stuck-at only)
     - ``Call "capture_reset"``
     - ``reset``
     - 3
   * - unload of the last pattern
     - ``Call "load_unload"``, label ``final unload``
     - ``shift``
     - 952

The set-up applies one line of ``scan_entry.pat`` in each ``tap`` cycle with
``clk`` and ``ring_clk`` stopped low, ``rst_n`` and ``ring_rst_n`` high and
every other input low. From then on SCAN_MODE holds ``test_mode`` at 1.

The first cycle of every capture procedure applies the pattern's primary
inputs with ``scan_en`` low and no pulse, and strobes the outputs (stuck-at
set only). A ``clk`` or ``ring_clk`` capture then pulses its clock once for
stuck-at, and twice for transition, where the first pulse launches and the
second captures, 8 ns apart on ``clk`` and 40 ns apart on ``ring_clk``. A
``reset`` capture pulses ``rst_n`` and ``ring_rst_n`` low together from 10 to
30 ns of its second cycle with both clocks stopped. Its third cycle is quiet,
so that the release comes at least one ``ring_clk`` period (40 ns) before the
next shift edge, as the interface requires of a reset in test mode. A pattern
of kind ``chain`` has no capture, and its unload must equal its load.

Scan data
~~~~~~~~~

Each ``load_unload`` call carries one string per ``scan_in`` and per
``scan_out``, 952 characters each, and all 24 chains shift together. The first
character of a ``scan_in`` string is shifted in first, so it ends in the
flip-flop nearest ``scan_out``. The ScanCells of each chain are listed from
``scan_in`` to ``scan_out``. Chain 23 holds 951 flip-flops. Its ``scan_in``
string starts with a pad bit of 0, which falls off the end, and its
``scan_out`` string ends with an X. The first strobe of an unload, at 15 ns of
the first shift cycle, is before the first shift edge and sees the flip-flop
nearest ``scan_out``. The unload of a pattern is the load of the next one, and
the file ends with an unload that loads zeros.

Waveforms are those of the specification (section Waveforms). In the STIL
files ``1`` on ``clk``, ``ring_clk`` or ``tck`` is a pulse in the table's
window and ``0`` keeps the clock low. On ``rst_n`` and ``ring_rst_n`` in the
``reset`` table, ``0`` is the low pulse and ``1`` keeps them high. Outputs
take ``L``, ``H`` or ``X`` at the table's strobe time.

Tester constraints
~~~~~~~~~~~~~~~~~~

After the set-up, and for the whole set, the tester must keep these levels:

- ``tck`` stopped low, ``trst_n`` high and ``tms`` low, so the TAP stays in
  Run-Test/Idle with SCAN_MODE current.
- ``clk`` and ``ring_clk`` from one source in shift, with the same edges.
- ``rst_n`` and ``ring_rst_n`` high, except in a ``reset`` capture.
- ``scan_en`` high in every shift cycle and low from the first capture cycle
  until the next shift cycle.

No clock pulses in a capture other than the capture's own. The files contain
no other pulse, so the levels above hold when every vector is applied as
written.

Tester time
~~~~~~~~~~~

A set of N patterns takes

.. code-block:: text

   T = 64 x 50 ns + (N + 1) x 952 x 40 ns + sum of the capture times

that is 3.2 us of set-up, 38.08 us of shift for every pattern and another
38.08 us for the final unload, and the capture times below.

.. list-table::
   :header-rows: 1

   * - Capture
     - Stuck-at
     - Transition
   * - ``clk``
     - 16 ns
     - 24 ns
   * - ``ring_clk``
     - 80 ns
     - 120 ns
   * - ``reset``
     - 120 ns
     -
   * - ``chain``
     - 0
     - 0

The pattern counts of each set by kind, and so the tester time of each set,
come from the run in ``runs/atpg.rst``.

Cycle files and checks
~~~~~~~~~~~~~~~~~~~~~~

``scripts/stil_cycles.py`` reads a STIL file as a tester would and writes one
line per tester cycle for the netlist replay. It reads the Signals,
SignalGroups, WaveformTables, Procedures, MacroDefs and Pattern statements,
expands Call, Macro, Shift, Loop, V, C and W, checks every waveform against the
specification's tables, and stops on any statement it does not handle. It
shares no code with the writer. ``make patterns-cycles`` writes
``build/patterns/stuck.cycles`` and ``transition.cycles`` for the first 16
patterns and a sample of 16 more drawn with seed 1, after the set-up. Every
selected pattern is followed by its unload. Where the pattern before it is not
selected, its load does not compare ``scan_out``.

``scripts/check_cycles.py`` applies a cycle file to ideal shift registers, one
for each chain, and compares it with the pattern file. Each chain must hold the
pattern's load at the end of the load, the first capture cycle must apply the
pattern's ``pi`` and strobe its ``po``, and every ``scan_out`` strobe must
equal the unload. ``make patterns-cycles`` runs it on the selection, and
``make patterns-check`` expands every pattern of both files and runs it on all
of them.

``make stil-test`` (``scripts/test_stil.sh``) runs the writer and the expander
on a toy design of two chains in ``tests/cases/stil/``, whose cycles were
worked out by hand, and checks that the writer repeats its output byte for
byte. Each edit of the STIL file in ``tests/cases/stil/same/`` (a Loop,
unquoted names, annotations) must give the same cycles, and each edit in
``tests/cases/stil/bad/`` must fail with the message that it names.

Folders
-------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of both levels
   * - ``eco/``
     - the patches of ECO 1 and ECO 2, which make applies to copies
   * - ``tb/``, ``tests/cases/``
     - the testbenches, the netlist benches and the generated cases
   * - ``model/``
     - the reference model and the protocol models
   * - ``constraints/``, ``flow/``
     - SDC by level and mode, and the layout flow of each level
   * - ``scan/``, ``patterns/``
     - the chain order from stitching, the chain definitions traced from the
       final netlists (``scan/final/``), and the TAP patterns
   * - ``signoff/``, ``designs/``, ``design.json``
     - sign-off configurations, the locked limits and the pending list
   * - ``doc/``
     - specification, interface, integration notes, design review
   * - ``runs/``
     - the run table and run records
   * - ``tools/``
     - everything that names a particular tool
