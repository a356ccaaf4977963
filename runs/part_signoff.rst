Partition sign-off
==================

The routed partition (``LANES`` = 1, the database of ``part_route.rst``) was
taken through the flow's final stage with ``make part-final``. The stage adds no
cells. It writes ``final.def`` and the GDS, merged with the kit's cell and SRAM
layouts, in 10 s. The whole sign-off then ran once on that layout, with the
command that ``make part-signoff`` runs (five threads), in 25 min 46 s. The
drc check took most of that time.

Verdict
-------

The run ended in ``SIGNOFF FAIL``. Of 29 checks that applied, 26 passed, two
failed (structure and record) and mutants stayed open under its existing
pending row. Both structure misses come from the scan chains, which are not yet
stitched::

    FAIL  structure    5 of 7 items passed, 18 s
        fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
        fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for cmap_part: run once with --record, and commit it
    OPEN  mutants      1 of 2 items passed, 1502 s
        fail all: 70 % (at least 85), 21 of 30 caught (3 others proved equivalent, 1 set aside)

Every scan flip-flop's ``SCD`` still takes its own ``Q``, so the six
``scan_in`` ports read nothing and the six ``scan_out`` ports are driven by tie
cells. These two items and the missing record row are listed in
``signoff/pending``. ``test_mode`` is also unread, because the partition holds
no test-mode logic, so it is allowed with that reason in the configuration.

Timing and layout
-----------------

Sign-off extracts its own parasitics and times each mode alone at the slow,
typical and fast corners. Its figures stay close to the router's own report
from the end of ``part-route``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed stage
     - Sign-off
   * - Setup WNS, slow (ns)
     - +0.975
     - +0.933
   * - Setup WNS, fast (ns)
     - +2.658
     - +2.670
   * - Hold WNS, slow (ns)
     - +0.301
     - +0.337
   * - Hold WNS, fast (ns)
     - +0.091
     - +0.079
   * - Register clock latency, slow (ns)
     - 1.898
     - 1.960

The worst setup path is the same deviation sum into ``u_buffer.swd``. The
worst hold path at the fast corner runs from the ``req_cell[11]`` port to
``in_cell[11]``, with 0.079 ns of slack. The shift, capture and bist modes gave
the same slack as func, or more. Other figures of the run are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, slow corner
     - 128 ps
   * - Port register skew, slow corner
     - 63 ps (limit 500)
   * - Clock pin slew, typical corner
     - 61 ps (limit 150)
   * - Power, workload at typical corner
     - 33.3 mW, 9.2 mW of it in the clock
   * - Static IR drop
     - 0.087% on VSS, 0.062% on VDD (limit 0.3%)
   * - Router violations, opens, shorts
     - 0
   * - DRC markers (862 rules)
     - 0
   * - LVS opens, shorts, port faults
     - 0
   * - Utilization
     - 67.4%

Equivalence
-----------

``make part-equiv`` compares the routed netlist (``6_final.v``) with the RTL in
functional mode, with ``scan_en`` held at 0 and ``scan_out`` taken off both
sides. It proved them equivalent in 11 s. The four SRAMs are compared at their
pins. The check was also run on a copy of the netlist with one NAND gate
changed to an AND gate, and that copy was reported as not equivalent.

Constraints and entries
-----------------------

The SRAM Liberty states an ``A_DOUT`` limit of 6.4e-14 in pF units. The layout
tool's repair reads that value as given, but sign-off reads it as 64 fF, and the
largest ``A_DOUT`` load is 6.8 fF. The pins therefore need no
``[[timing.macro_pin]]`` entry. Such an entry would also change nothing unless
the SDC set its own ``set_max_capacitance``.

The partition's ``rst_n`` comes from the top's reset synchronizer and is timed
as a synchronous input (recovery slack 1.10 ns, removal 0.67 ns at the slow
corner). The crossings check found no crossing in any mode, so the partition
has no ``[[crossing]]`` entry for it. A ``reset`` entry would make the port
asynchronous and then fail, since every flip-flop takes it directly.

Not checked
-----------

The chains were not traced or shifted, and the shift mode was not searched
for crossings. Metal density was not checked. The rtl check settled 172 of
15,098 compare points (``g_lane[0].p_deviation`` bits) by random cycles
instead of by proof. The SRAMs are black boxes in drc and lvs. The IR drop
assumes ideal supplies on the TopMetal1 pins.

A second whole run with ``--record`` on the same layout wrote the partition's
figures to ``runs/signoff.csv`` (setup slack 0.933 ns, hold slack 0.079 ns,
33.3 mW, die 1.798 mm2) and gave the same 26 passes. With the record in place
the verdict is open only on structure (the unstitched scan ports) and mutants.
