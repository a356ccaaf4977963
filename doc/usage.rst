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
       the final netlists, the checks on bad inputs, both equivalence proofs,
       and ECO 1: its patched copy, its new case on the base RTL, its design,
       bench and coverage checks, the stage on the routed top with its proof
       and frozen check, the spare check after detailed routing, and ECO 2: its
       copy, its case on ECO 1's RTL, its design, bench and coverage checks,
       the metal-only stage with its proof and frozen check (about 35 minutes;
       the ECOs' mutants and faults run in ``make signoff`` only)
   * - ``make signoff``
     - every level to GDS with the spare check, ECO 1 on the routed top and
       ECO 2 on ECO 1's, the four whole sign-off runs with their figures
       recorded, the hand-off views and their read-back, flat timing, peak
       power and the shift-hold scope for the base and for each ECO, and the
       ECOs' netlist runs, test files, trees, tap currents and, for ECO 2, the
       stricter antenna deck (outside CI)
   * - ``signoff run signoff/cmap_part.toml --release``, and the same for
       ``cmap_top_eco2``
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
   * - ``make antenna-strict-base``, ``make antenna-strict-eco1``,
       ``make antenna-strict-eco2``,
       ``make antenna-case``
     - the stricter antenna deck on the merged top GDS of the base and of the
       ECO (about 40 minutes each), and its bad-input case
   * - ``make views``, ``make views-check``
     - the hand-off views of both levels, and their SDC read back
   * - ``make test-files``, ``make test-files-check``
     - the chain definitions and TAP patterns, written again from the final
       netlists or compared with the committed ones
   * - ``make pictures``, ``make pin-table``
     - the routed pictures and the pin table of the integration notes
   * - ``make part-route``, ``make top-route``
     - synthesis to detailed routing of one level under ``build/``
   * - ``make part-final``, ``make top-final``
     - the final database and GDS of one level
   * - ``make netlist-sim``
     - shift, BIST and four-state runs of the final netlists, the last also
       with clockless resets in test mode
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
       base's and ``make eco1-views`` ECO 1's
   * - chain definitions traced from the final netlists
     - ``scan/final/`` (``make test-files`` writes them again)
   * - TAP patterns: scan entry, scan exit and the BIST read-out
     - ``patterns/release_1.4/`` for release 1.4 (IDCODE 0x2C3A0001, ECO 2's
       generator), ``patterns/`` for the base (``scripts/tap_patterns.py``)
   * - integration notes: pins, supply taps, clocks, resets, modes, port
       budgets, scan and BIST
     - ``doc/integration.rst``, pins in ``doc/pins.rst``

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
