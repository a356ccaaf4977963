ECO 3: reset copy, BIST results and the TAP's update edge
==========================================================

ECO 3 mends three faults of the top's own logic on ECO 2's routed top, which is
release 1.4's (specification, section ECO 3). The figures below come from the
build folder in which ``make eco2-final`` rebuilt release 1.4 with final DEFs
equal to release 1.4's by SHA-256 (089eae1a234b, f270953ba4f8, 534099c0741f,
da737be8b696), and then ``make eco3-final``, ``make eco3-signoff`` and the
project's checks at the commits named in each section.

Faults and cases
----------------

Each fault has a case in the patch's bench. ``make eco3-case-fails`` runs the
four cases alone with ECO 3's bench on release 1.4's RTL, and each fails on its
own wrong value::

    ERROR at 6997000: map macro 0 word 0 is 0000000000000000, expected 0800f0000800f000
    ERROR at 38643000: ring read of register 11 at the fourth ring_clk edge after the release gave 0001, expected 0002 or 0000
    ERROR at 71101000: BIST_STATUS done 1 fail 0000000000000000, expected done 1 fail 0000000001000000
    ERROR at 10609000: vin_ready still 1 at clk edge 400 after the falling edge of tck in Update-IR of BIST_RUN, expected 0 by edge 8

With the mended RTL the bench passes, 17 of 17 items, in the sign-off runs
below. The target itself fails when it is given the mended RTL in place of
release 1.4's (exit 1 expected, 0 seen).

- Configuration copy. While ``rst_n`` was low the ring side took a transfer
  at once (``pending`` after a ring reset, ``core_need`` during the core
  reset) and raised a request that the core, in reset, never acknowledged.
  At release the core strobed that old transfer as its reset copy. The same
  happened in the status crossing after a ring reset. The target side now
  holds its synchronized request and acknowledge inverted, so that both read 1
  in a target reset: the source starts nothing, and a request still high at
  the release is acknowledged without a strobe.
- BIST results. ``result_fail`` and ``result_first`` cleared on the core reset
  with ``done``, while the TAP's copy of ``done`` took two ``tck`` edges to
  fall, so a capture in those edges read ``done`` 1 over cleared results. The
  results now leave the core reset and clear only as a run starts.
- TAP. The instruction register, ``test_mode`` and ``bist_run`` loaded on the
  rising edge that leaves Update-IR, so with ``tck`` stopped low after the
  falling edge no instruction became current. They now change on the falling
  edge.

Timing after the change, from the bench (RTL) and the netlist runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - ECO 3
   * - ``vin_ready`` after ``rst_n`` with all three resets released together (netlist BIST run)
     - 535 ``clk`` cycles
     - 535
   * - ``vin_ready`` after a core reset alone (bench, ring idle)
     - 533
     - 543
   * - BIST run, from the update edge of BIST_RUN to ``vin_ready`` (bench)
     - 5,700 from the rising edge
     - 5,700 from the falling edge
   * - BIST run as the netlist bench counts it, from the rising edge after
       Update-IR
     - 5,700
     - 5,697

``bist.pat`` waits 88 ``tck`` cycles for the reset copy and clear-all and 924
for the run, so both waits still hold, and the TAP patterns are release 1.4's
unchanged (``make eco3-patterns-check``).

Stage
-----

``make eco3-plan`` reads ECO 2's final DEF (``scripts/eco3_plan.py``)::

    tap clknet_leaf_16_tck: 4 registers to the falling edge through eco3_tck_inv_0
    tap clknet_leaf_31_tck: 1 registers to the falling edge through eco3_tck_inv_1
    tap clknet_leaf_35_tck: 1 registers to the falling edge through eco3_tck_inv_2
    config handshake: 2 inverters, 1 + 1 strobe loads swapped
    status handshake: 2 inverters, 2 + 1 strobe loads swapped
    results: 256 registers on 43 reset leaves, 43 tie cells, 29 leaf buffers and 2 buffers above them left without loads

``flow/eco3/edit.tcl`` adds the cells in the fill beside the registers they
serve, moves the pins, removes the buffers, renames the two acknowledge
registers, routes the touched nets incrementally and saves a database after
each step. ``finish.tcl`` fills the gaps, checks the wiring and the antennas
and times the changed registers::

    ECO edit: 50 cells added, 31 removed, 278 pins moved
    ECO place: 1779 fill cells out
    ECO place: 111 fill cells stay out
    ECO route: 82 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The changed registers' worst slack after the change, with the layout tool's
extraction, is +2.469 ns setup and +0.398 ns hold at the slow corner, and
+3.211 ns and +0.129 ns at the fast one. Two runs of the stage from ECO 2's
database gave the same final DEF, and the stage as committed gives
8c113a0feb89. The close-up is ``doc/images/eco3_cells.png``.

The plan and stage failed five times before that, each caught and mended at
its cause:

- A buffer on the configuration acknowledge net fed both the strobe gate and
  the scan input of the next register in chain 14. Moving the buffer's input
  cut 53 flip-flops out of the chain, and the netlist shift run failed (943
  wrong bits of 969). The plan now looks through buffers and moves only their
  functional loads.
- Without the rename, sign-off's ``rtl`` check paired each acknowledge
  register with the RTL's ``acknowledge``, its complement, and failed 109
  registers downstream. With the rename it passes, and the chain definitions
  of ECO 3's netlist carry the new names (``make eco3-chains``).
- The first finish left 3,892 supply pins of the new and restored cells on no
  net (sign-off's grid check), because ECO 2's database was written from DEF
  and kept no supply rules. The stage now states them.
- Two branch buffers of the core reset tree were left driving an empty net
  once their four leaves went. The close-up's wiring check found it, not
  sign-off. The plan now removes a buffer whose every load goes.
- The patch's TAP hunk had three lines of context that the planted fault
  ``tap_reset_bypass`` edits, so that fault's build failed in the whole run's
  ``faults`` check. The hunk now carries one line on each side.

Sign-off
--------

The whole run eco3-signoff-1 ran at ``ee03583`` on the stage's final DEF
(8c113a0feb89) with ``--record``, which wrote ECO 3's row of
``runs/signoff.csv``::

    OPEN  equiv        5 of 6 items passed, 1346 s
            error registers: 31 of 4547 registers' next states are undecided: u_interp.g_lane[0].mean_even[10], ...
    PASS  rtl          7 of 7 items passed, 1425 s
    PASS  frozen       7 of 7 items passed
    PASS  faults       9 of 9 items passed
    SIGNOFF OPEN cmap_top_eco3 (not signed off): 31 passed; open: equiv; not applicable: rebuilt, record

Every other check passed: lock, design, bench (17 items), coverage (99.37% of
lines, 98.55% of branches), mutants (86.7% and 80%), gatesim, size, rtl,
structure, crossings, frozen, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions, levels, goals and faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 2 (release 1.4, ``runs/signoff.csv``)
     - ECO 3
   * - setup and hold slack, every mode and corner (ns)
     - +0.211, +0.070
     - +0.211, +0.070
   * - power of the BIST run (mW)
     - 202.78
     - 202.78
   * - static IR drop at that power
     - 0.48%
     - 0.48%
   * - cell area (um2)
     - 522,700
     - 522,320
   * - wire length (um)
     - 1,968,980
     - 1,968,200
   * - timed endpoints, of them excepted
     - 56,137, 20,052
     - 55,113, 19,028
   * - synthesized cells
     - 19,694
     - 19,854
   * - cells added, removed, moved, resized; nets rerouted
     - 0, 0, 0, 0; 12
     - 52, 33, 0, 0; 129

The worst paths are those of release 1.4, away from the changed registers.
There are 1,024 fewer timed and excepted endpoints, as many as the 256 result
registers' reset pins in the four modes, since those pins now sit on tie
cells.

The release run, whose bars allow nothing open, fails on ``equiv`` alone. Its
first form (eco3-release-1) ran beside the whole run and also failed
``record``, because the whole run had not yet written ECO 3's row. Run again
once the row was committed (eco3-release-2)::

    ERROR equiv        5 of 6 items passed, 1599 s
            error registers: 57 of 4547 registers' next states are undecided: u_interp.g_lane[0].mean_even[10], ...
    SIGNOFF FAIL cmap_top_eco3 (not signed off): 32 passed; failed: equiv; not applicable: rebuilt


The project's checks on ECO 3's netlist (``make eco3-checks`` at ``7e1f35b``
after that run, exit 0):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - netlist shift, BIST and four-state runs, with ECO 3's chain definitions
     - pass; chains of 951 and 952 flip-flops; ``ready_cycles`` 535,
       ``bist_cycles`` 5,697 (5,700 on ECO 2's netlist), test-mode core ready
       539 (534)
   * - test files: chains traced from the netlist against ECO 3's definitions,
       TAP patterns
     - equal to a fresh run
   * - flat timing, every mode
     - +0.206 ns setup, +0.070 ns hold (release 1.4: the same); worst ``clk``
       arrival 2.625 ns
   * - shift-hold scope, and its bad-input case
     - pass, and the case fails as it must
   * - hand-off views read back
     - within 1.0 ps (STA) and 4.9 ps (layout tool) of sign-off
   * - supply current, VDD taps against VSS taps
     - 168.97 against 168.96 mA
   * - reset and scan-enable trees
     - transition 0.068 to 0.072 ns at every load; the core reset tree has
       620 buffers (622 on ECO 2)
   * - peak power, top's own logic
     - workload 16.12 mW, BIST run 11.72 mW
   * - stricter antenna deck on the merged GDS
     - 0 markers, none over a ratio of 220
   * - ``make eco3-cones``, ``make eco3-cones-fault``
     - 31 of 31 cones the same (the whole run's list); the changed copy fails
       on every cone through its gate

``signoff lock`` gives LOCK PASS: 41 locked files equal, and the pending row is
a ``tool:`` row, which the locked list allows.

Proof of the ECO
----------------

Sign-off's ``equiv`` proves every register of ECO 3's netlist against the
patched synthesis but 31 to 57 of the interpolator (``mean_even``, ``mean_odd``,
``threshold_even``, ``threshold_odd`` of ``g_lane[0]``, the registers behind
its multipliers), which end undecided at its limit after about 20 minutes.
The number varies between runs of the same netlist: 31 in the whole run, 57 in
the release run and in the working runs. The same check passes on ECO 2's
netlist in 16 s. Syntheses of
parts of the patch, each checked against ECO 3's netlist (registers that the
omitted parts change then differ, as they must):

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Synthesis's own estimate at 8 ns
     - Interpolator registers
   * - ECO 2's RTL (as release 1.4)
     - met, 0.11 ns to spare
     - proved
   * - handshakes only, BIST results only, both
     - met
     - proved
   * - ``test_mode`` alone or ``bist_run`` alone on the falling edge
     - met
     - proved
   * - the instruction register alone on the falling edge
     - missed by 2.15 ns
     - 76 undecided (interpolator and ``u_ray_gen.product``)
   * - all of ECO 3, at medium, high and low effort, with the TAP, the
       interpolator or every module kept as a hierarchy, or with the clock
       inverter as an instance
     - missed, by 0.22 to 2.22 ns
     - undecided

With the instruction register on the falling edge, synthesis maps the
multipliers otherwise, and the ECO keeps release 1.4's cells for them. The same
synthesis laid out anew by the top's flow is proved in 16 s, so a new layout
would pass, but it would change every chain definition, the pattern sets and
the spare groups of the hand-off. The faults' own registers and every other
register are proved.

The row in ``signoff/pending`` names the check as the tool's limit, and the
stand-in is ``make eco3-cones``: each undecided register's fan-in cone in ECO
3's netlist equals its cone in ECO 2's netlist cell by cell and net by net
(31 of 31 from the whole run's list, and 57 of 57 from a working run's), and
sign-off proves ECO 2's netlist against
the synthesis of the same interpolator RTL. A copy with one gate of such a cone
changed fails (``make eco3-cones-fault``, every cone through that gate
reported). Sign-off's ``rtl`` check, which compares ECO 3's netlist with the
patched RTL by proof and random runs, passes. The equivalence checker
(``make eco3-equiv``) ran on the stage's netlist before the two registers were
renamed and ended inconclusive, its budget of 3,600 s spent with 37 points of
the interpolator undecided, as on ECO 1's netlist (``tools/README.rst``).

Not run or not met
------------------

- ``make signoff`` was not run whole with ECO 3 in it. This record's builds
  came from its targets one by one: the partition's whole run (part-signoff-11,
  SIGNOFF PASS with 30 checks, on the partition rebuilt at ``7a2c0cb``), the
  base top, ECO 1 and ECO 2 rebuilt with final DEFs equal to release 1.4's,
  and sign-off's ``equiv`` on ECO 2's netlist (passed in 16 s). The whole runs
  of the base top, ECO 1 and ECO 2 were not run again here.
- Sign-off's proof of ECO 3 is open (above), so ECO 3's release run fails and
  release 1.6 is not signed off.
- The production scan patterns, their replays and the timed runs were not
  made again for ECO 3's netlist, whose result registers lost their reset
  and whose TAP registers changed edge.
- The equivalence checker's run ended inconclusive and was made on the netlist
  before the rename.
