ECO 2: IDCODE version 2
=======================

ECO 2 sets IDCODE's version field to 2, so that IDCODE reads ``0x2C3A0001``
from release 1.4 on. It is made on ECO 1's routed top of the spare-cell base
by rewiring five cells of one spare group, in the metal and via layers alone
(specification, section ECO 2). The figures below come from ``make eco2-final``
at commit ``3438fae``, run in the build folder of release 1.4's ``make signoff``
(whose base and ECO 1 are those of ``f8d1b3a``), with the sign-off checks named
in each section, unless a section names another run (``release_1.4.rst``).

Patch and case
--------------

``eco/eco2.patch`` changes the TAP's constant, the model, the TAP pattern
generator and the bench's expected IDCODE in the copy, and adds the
``idcode`` case. ``make eco2-source`` applies it after ECO 1's patch. With
ECO 2's bench and case on ECO 1's RTL the bench fails on the IDCODE reads
alone (``make eco2-case-fails``)::

    ERROR at ...: IDCODE read 1c3a0001, expected 2c3a0001
    ERROR at ...: IDCODE through Pause-DR read 1c3a0001, expected 2c3a0001
    BENCH FAIL 4 errors

On the netlist side, the shift run replays the copy's ``scan_entry`` and
``scan_exit`` patterns, which read IDCODE. On ECO 1's routed netlist it fails at
exactly the four ``tdo`` lines of bits 28 and 29 and nowhere else
(``make eco2-netlist-idcode-fails``), and the same run with the base patterns
passes. On the patched copy the function checks pass: lock, design, bench (17
runs), coverage (99.37% of lines, 98.56% of branches), and mutants (26 of 30
and 16 of 20, with the base top's survivors), in a working run on the copy.

Plan
----

``make eco2-plan`` found the D nets of ``u_tap.data_shift[28]`` (``_13831_``,
from a ``nand2``) and ``[29]`` (``_13834_``, from an ``o21ai``), and the
capture-select net ``_13711_`` (a ``nor2b``) as the nearest net in bit 28's
fan-in whose function over the TAP state and instruction registers is
Capture-DR with IDCODE. Group ``spare_g03`` lies 115 to 142 um from the nearest
of the three, 153 um from the farthest. The select net has 8 loads.

Stage
-----

The stage (``flow/eco2/``) works in four steps, each saving its result:

#. ``edit.tcl`` on ECO 1's final database: the spares' inputs leave their
   tie nets, the spares are joined as planned, and the nets whose pins
   change lose their wires (``1_edit.odb``, ``edit.def``).
#. ``route.tcl`` in a scratch session from ``edit.def``: every other net
   becomes a special net whose segments and vias are fixed shapes, and global
   and detailed routing reach the changed nets on Metal2 to Metal4 around them,
   with antennas cured by layer jumps (``2_route.odb``, ``scratch.def``).
#. ``scripts/def_splice.py`` puts the changed nets' wiring into ``edit.def``
   and compares every other net with ECO 1's final DEF.
#. ``finish.tcl`` reads the spliced DEF whole and checks it with the detailed
   router's rule check and ``check_antennas`` (``6_1_fill.odb``), and the flow
   writes the final report and the merged GDS.

::

    ECO edit: 12 nets change their pins: _13711_ _13831_ _13834_ eco2_bit28 eco2_bit28_inverted eco2_bit29 eco2_bit29_inverted eco2_select spare_g03_low_0 spare_g03_low_1 spare_g03_low_2 spare_g03_low_3
    ECO route: 24636 nets held as 567566 fixed shapes, 12 to route
    ECO splice: 12 changed nets routed, 0 other nets with other wires, 0 other new nets
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The first form of the scratch session also saved its database with the held
nets still special, which failed on a held patch narrower than a DEF path can
carry. The held shapes are now taken off again before the database and DEF are
written, since only the changed nets' wiring leaves the session.

In the stage as committed (the fixed plan below, run in the release's build
folder after ``make signoff`` stopped) the twelve nets' wiring grew from
326 um to 2,639 um. The select net now runs from the TAP to the group's buffer
and on to its other loads (101 to 571 um), the buffered select net runs from
the group back to ``_28835_`` (633 um), and the tie nets detour round the held
wires (136 to 234 um each). Every other net keeps its wires, where ECO 1's
routers had moved 126 neighbours on release 1.3. The routes of the changed
nets were not repeatable with the first plan: two runs of it on the same
edited DEF gave 1,690 and 1,880 um, for a cause that was not found. The fixed
plan's stage ran in two build folders from clean checkouts (the first attempt
at release 1.4 after its fix, and release 1.4's ``make signoff`` at
``1aadea7``), and both wrote the same final DEF (SHA-256 ``da737be8b696``,
first 12 digits). The counts do not change.

The close-up in ``doc/images/eco2_spares.png`` (``make eco2-pictures``) is
drawn from release 1.4's final GDS. It shows the five rewired spares in red,
the two registers as outlines, and the wires and vias of the twelve changed
nets from the final DEF in cyan over dimmed metal. The picture script adds up
the nets' wire length from the DEF, and it gives the same 2,639 um. A list
that names a net without wiring in the DEF stops the script
(``make eco2-pictures-case``).

Fanout of the select net
------------------------

The first plan put the two ``nor2`` inputs straight on the capture-select net.
Release 1.4's ``make signoff`` then failed ECO 2's whole run on
``electrical`` alone, in every mode and corner::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst _28723_/Y 10 (at most 8)

The select net already had 8 loads, the library's limit. The plan now counts
them, and past the limit a spare ``buf_4`` of the same group takes the two new
loads and the select net's nearest existing load (``_28835_/C1``), so the
select net stays at 8 and the buffer drives 3. The stage then changes 12 nets
(``eco2_select`` is new), and the ``nets_rerouted`` bound went from 11 to 12
with that reason. No cell is added: the buffer is a spare.

Frozen check and proof
----------------------

Sign-off's ``frozen`` check against ECO 1's final DEF keeps ports, pins, pin
order, outline, clock tree, placement and base layers, and holds Via4 to
TopMetal2 as well. It passes with:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
     - 0
   * - ``nets_rerouted``
     - 12
     - 12 (11 in the first plan)

The first judged run of the check failed on Metal1 to Metal4, because
``layers`` names the layers that must stay as they were, not those that may
change. The configuration now names Via4 to TopMetal2, and the stage routes on
Metal2 to Metal4 so that this holds by construction. ``equiv`` proves the
final netlist against the synthesis of the doubly patched RTL (6 of 6 items).

Timing of the changed paths
---------------------------

Slack into the two D pins, ``tck`` domain, layout tool's extraction, before
(ECO 1's top) and after (ECO 2's top, the stage as committed):

.. list-table::
   :header-rows: 1

   * - Check
     - Before (ns)
     - After (ns)
   * - setup, slow
     - +7.201
     - +6.423
   * - setup, fast
     - +7.676
     - +7.368
   * - hold, slow
     - +0.441
     - +0.953
   * - hold, fast
     - +0.154
     - +0.354

Not checked here
----------------

The whole sign-off run and the project's checks on ECO 2's top (netlist runs,
flat timing, peak power, shift-hold scope, views with read-back, tap
currents, trees and the stricter antenna deck) run in ``make signoff``, and
their figures are in ``release_1.4.rst``.
