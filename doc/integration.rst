Integration notes
=================

Bokhtar-CMAP is delivered as one hard macro, ``cmap_top``, of 3049.92 x
2649.78 um in IHP SG13G2. It contains four copies of the partition
``cmap_part`` and its own logic in the spine between them. Release 1.4
(commit ``1aadea7``) is the spare-cell base with ECO 1, which rounds
``vout_data`` to nearest as from release 1.3, and ECO 2, which makes IDCODE
read ``0x2C3A0001`` (``interface.rst``). ECO 2 changed the wiring of five spare
cells in the metal and via layers and nothing else. The pins and outline are
those of release 1.3 (``make pin-table`` gives the same table from release
1.4's top). The currents, drop and clock arrival below come from release
1.4's ``make signoff``; other figures come from release 1.2's final layout
(commit ``ea535c2``) and its whole sign-off run, unless another source is
named.

.. image:: images/cmap_top_routed.png
   :width: 600

Pins
----

Signals use Metal1 to Metal5 and the supply grid reaches TopMetal2. Video in
lies on the west edge and video out on the east edge, both at the height of the
channel between the partition rows. The clocks, resets, ring, TAP and scan pins
lie on the north edge over the spine. The south edge holds supply pins only.
``make pin-table`` writes the tables below from the final DEF
(``build/cmap_top/final.def``).

.. include:: pins.rst

Supply taps
-----------

Each rail must be fed at its six TopMetal2 pins, three near the north edge and
three near the south edge (Supply pins above). The chip grid must join every
pin. The sign-off drop check takes these pins as ideal supplies
(``power.sources`` in ``signoff/cmap_top.toml``), so the drop of the chip grid
up to the pins adds to the block's own.

The currents below are those of the sign-off drop check at the peak power,
which is that of the BIST run (``runs/peak_power.rst``): 199.7 mW at the
typical corner (1.20 V, 25 C) in release 1.3, 202.8 mW in release 1.4. They
were summed by ``make eco2-tap-current`` from the current files of ECO 2's
drop check (release 1.4), across the boxes over which the check feeds each tap
(``runs/top_ir.rst``).

.. list-table::
   :header-rows: 1

   * - Tap (x, y in um)
     - VDD (mA)
     - Tap (x, y in um)
     - VSS (mA)
   * - 718.68, 2644.38
     - 32.83
     - 680.88, 2636.38
     - 32.94
   * - 1516.16, 2644.38
     - 14.31
     - 1528.76, 2636.38
     - 13.53
   * - 2331.24, 2644.38
     - 33.08
     - 2369.04, 2636.38
     - 32.84
   * - 718.68, 5.40
     - 37.03
     - 680.88, 13.40
     - 38.02
   * - 1516.16, 5.40
     - 14.41
     - 1528.76, 13.40
     - 13.73
   * - 2331.24, 5.40
     - 37.31
     - 2369.04, 13.40
     - 37.90

The VDD taps sum to 168.97 mA and the VSS taps to 168.96 mA (166.41 and
166.42 mA in release 1.3). Release 1.2's
notes gave 129.8 mA for VDD, because the currents were then summed across the
pins, and the north corner VDD taps take part of their current through vias
just outside their pins (``runs/top_ir.rst``).

The worst static drop in release 1.4 is 0.480% (5.77 mV) on VDD in
``u_part_ne`` and 0.476% (5.71 mV) on VSS in ``u_part_nw``, against the top's
limit of 1.3%. The
specification's 2% at 1.25 times the peak is 1.6% at the peak, shared as 1.3%
for the top and 0.3% for the partition (``signoff/cmap_top.limits.toml``).
Note that the top's own logic draws about 5 mW more in the river-bank workload
than in the BIST run, which the drop check does not see
(``runs/peak_power.rst``).

Clocks
------

The three clocks come from pins and are asynchronous to each other, except in
scan shift, where ``clk`` and ``ring_clk`` must come from one source. Every
clock has a setup uncertainty of 0.25 ns and a hold uncertainty of 50 ps
(``constraints/cmap_top/cmap_top.sdc``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8 ns in func, capture and bist, 40 ns in shift
     - the chip's core clock, and the tester's shift clock in shift
   * - ``ring_clk``
     - 40 ns
     - the register ring, and the same source as ``clk`` in shift
   * - ``tck``
     - 50 ns
     - the test access port

At the slow corner ``clk`` reaches the top's registers 2.45 to 2.63 ns after
the pin (mean 2.51 ns) and the partitions' registers 4 to 43 ps earlier on
average, up to 2.56 ns (flat timing of release 1.4, ``make flat-timing``). The chip's clock
tree can take the pin as one sink with that insertion, which the timing views
give.

Resets
------

All three resets are active low, asserted asynchronously and released through
a two-flip-flop synchronizer of their own clock (interface page, Resets). Each
can be asserted alone. The port is timed to one period of the clock that it
releases, with no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum low time
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
   * - ``trst_n``
     - ``tck``
     - 2 ``tck`` cycles

After power-up all three resets must be asserted. The SRAMs power up unknown,
and the core clears the map after every core reset. ``rst_n`` alone does not
lose the ring's configuration. The order of release is free, because the core
copies the whole configuration after every core reset, in a transfer that
starts after the core has left reset. In the following order that copy holds
the configuration written before ``rst_n`` is released, which the first sweep
uses.

1. Release ``ring_rst_n`` and write the configuration registers through the
   ring (interface page, Registers). Registers left alone keep their reset
   values.
2. Release ``rst_n``. The core copies the ring's configuration, clears the map
   (512 cycles) and raises ``vin_ready``.
3. Send sweeps as soon as ``vin_ready`` rises. ``STATUS`` bit 0 reads 1 once the
   core is ready, and ``SWEEP_COUNT`` counts the headers taken.

A change of the effective step (``BIN_STEP``, with values below 0x0400 acting
as 0x0400) takes effect at the next header, which then waits for the pipeline
to drain and for a clear-all of the map. Other configuration changes take
effect at the next header after a drain, without a clear.

In capture, the reset synchronizers of ``rst_n`` and ``ring_rst_n`` are
bypassed, so the tester drives the registers' resets directly. The TAP's
synchronizer is never bypassed. A pattern can pulse a reset between two capture
edges with its clock stopped: the pulse needs no clock edge, must last 5 ns, and
must end at least one period before the next edge. The core and ring then work
from the first edge after the release, two edges earlier than after a
functional release (interface page, Resets in test mode).

Modes
-----

``test_mode`` is not a pin. It is high while the TAP's current instruction is
SCAN_MODE (0b0100). The BIST enable of the macros is driven by the BIST
controller during a run.

.. list-table::
   :header-rows: 1

   * - Mode
     - Entered by
     - ``scan_en``
     - ``clk``
   * - func
     - a TAP reset, which selects IDCODE and holds ``test_mode`` low, and no
       BIST run
     - low
     - 125 MHz
   * - shift
     - SCAN_MODE current
     - high
     - 25 MHz, from the same source as ``ring_clk``
   * - capture
     - SCAN_MODE current
     - low
     - 125 MHz
   * - bist
     - BIST_RUN (0b0101) made current at Update-IR, with the core ready; the
       block returns to func when the run ends
     - low
     - 125 MHz

Port budgets
------------

Every input is driven by ``sg13g2_buf_2`` and every output drives 20 fF. The
delays are the chip's share of each period, measured from the clock at the
block's port registers (``at_mean_arrival`` in
``constraints/cmap_top/cmap_top.sdc``). Minimum delays are 0 ns throughout.
In shift the video and scan ports are budgeted at half the 40 ns period of
``clk``, 20 ns (``signoff/cmap_top.limits.toml``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay, max
     - Output delay, max
   * - video in
     - ``vin_valid``, ``vin_first``, ``vin_data`` in, ``vin_ready`` out
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - video out
     - ``vout_ready`` in, ``vout_valid``, ``vout_first``, ``vout_data``,
       ``vout_detect`` out
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - register ring
     - ``ring_in_data``, ``ring_in_frame`` in, ``ring_out_data``,
       ``ring_out_frame`` out
     - ``ring_clk``
     - 18.0 ns
     - 18.0 ns
   * - test access port
     - ``tms``, ``tdi`` in, ``tdo`` out on the falling edge
     - ``tck``
     - 25.0 ns
     - 25.0 ns
   * - scan
     - ``scan_en``, ``scan_in`` in, ``scan_out`` out
     - ``clk``
     - half the period (4.0 ns, 20 ns in shift)
     - half the period
   * - resets
     - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - each its own
     - one period as a maximum delay, no hold
     -

Views
-----

``make views`` builds the views of both levels into ``build/views`` from the final
layouts and sign-off's outputs, and ``make views-part`` or ``make views-top`` builds
one level. These are the base layouts. Release 1.4's views are built by
``make eco2-views`` into ``build/eco2/views``: ECO 2's top beside a copy of
the partition's views, with the same files and names (``make eco1-views``
builds ECO 1's the same way). The views are built, never committed. ``make views-check`` reads each
mode's SDC back with the netlist and SPEF and compares the slack with sign-off's
(``runs/handoff_views.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - View
     - Corner or mode
     - File under ``build/views``
     - Make target
   * - cmap_part
     - GDS
     - none
     - cmap_part/cmap_part.gds
     - views-part
   * - cmap_part
     - LEF abstract
     - none
     - cmap_part/cmap_part.lef
     - views-part
   * - cmap_part
     - Liberty
     - slow
     - cmap_part/cmap_part_slow.lib
     - views-part
   * - cmap_part
     - Liberty
     - typ
     - cmap_part/cmap_part_typ.lib
     - views-part
   * - cmap_part
     - Liberty
     - fast
     - cmap_part/cmap_part_fast.lib
     - views-part
   * - cmap_part
     - Netlist, scan inserted
     - none
     - cmap_part/cmap_part.v
     - views-part
   * - cmap_part
     - SPEF
     - slow
     - cmap_part/cmap_part_slow.spef
     - views-part
   * - cmap_part
     - SPEF
     - typ
     - cmap_part/cmap_part_typ.spef
     - views-part
   * - cmap_part
     - SPEF
     - fast
     - cmap_part/cmap_part_fast.spef
     - views-part
   * - cmap_part
     - SDC
     - func
     - cmap_part/cmap_part_func.sdc
     - views-part
   * - cmap_part
     - SDC
     - shift
     - cmap_part/cmap_part_shift.sdc
     - views-part
   * - cmap_part
     - SDC
     - capture
     - cmap_part/cmap_part_capture.sdc
     - views-part
   * - cmap_part
     - SDC
     - bist
     - cmap_part/cmap_part_bist.sdc
     - views-part
   * - cmap_top
     - GDS
     - none
     - cmap_top/cmap_top.gds
     - views-top
   * - cmap_top
     - LEF abstract
     - none
     - cmap_top/cmap_top.lef
     - views-top
   * - cmap_top
     - Liberty
     - slow
     - cmap_top/cmap_top_slow.lib
     - views-top
   * - cmap_top
     - Liberty
     - typ
     - cmap_top/cmap_top_typ.lib
     - views-top
   * - cmap_top
     - Liberty
     - fast
     - cmap_top/cmap_top_fast.lib
     - views-top
   * - cmap_top
     - Netlist, scan inserted
     - none
     - cmap_top/cmap_top.v
     - views-top
   * - cmap_top
     - SPEF
     - slow
     - cmap_top/cmap_top_slow.spef
     - views-top
   * - cmap_top
     - SPEF
     - typ
     - cmap_top/cmap_top_typ.spef
     - views-top
   * - cmap_top
     - SPEF
     - fast
     - cmap_top/cmap_top_fast.spef
     - views-top
   * - cmap_top
     - SDC
     - func
     - cmap_top/cmap_top_func.sdc
     - views-top
   * - cmap_top
     - SDC
     - shift
     - cmap_top/cmap_top_shift.sdc
     - views-top
   * - cmap_top
     - SDC
     - capture
     - cmap_top/cmap_top_capture.sdc
     - views-top
   * - cmap_top
     - SDC
     - bist
     - cmap_top/cmap_top_bist.sdc
     - views-top

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C). The SRAMs' fast corner is their -55 C view. The slow SPEF carries 1.12
times the nominal capacitance and the fast SPEF 0.88 times. Resistance is the
same at every corner, as in sign-off's extraction.

The top's GDS contains the four partitions and their SRAMs, so it stands alone.
The top's Liberty and its timing at every level above assume the partition's
own Liberty of the same corner, which is in ``build/views/cmap_part``.

Each SDC stands alone. It holds every port budget as a number, counted from one
register's clock pin (``-reference_pin``) whose arrival lies near the mean of the
level's registers at every corner. It sets propagated clocks, so it serves only
after the clock tree, with the SPEF of the corner being timed. Every input is
driven by ``sg13g2_buf_2`` of the corner's own library, and every output carries
20 fF. The Liberty views are written without that driving cell.

Scan and BIST
-------------

The block is tested through 24 scan chains, a memory BIST that runs March C- on
all 16 SRAMs at once, and an IEEE 1149.1 TAP that selects scan mode, starts the
BIST and reads its result. The chain definitions and three TAP patterns are
kept in the repository and are regenerated from the final netlists with one
make target (see Test files below). The netlist simulations replay exactly
these patterns, so a pattern that does not match the netlists fails there.

Clocks assumed by the patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Scan shift
     - Capture
     - BIST
   * - ``tck``
     - 20 MHz, may stop once SCAN_MODE is current
     - 20 MHz, may stop
     - 20 MHz, free running
   * - ``clk``
     - 25 MHz, from the same source as ``ring_clk``
     - 125 MHz pulses
     - 125 MHz, free running
   * - ``ring_clk``
     - 25 MHz, from the same source as ``clk``
     - 25 MHz pulses
     - 25 MHz, free running

The patterns count in ``tck`` cycles. Waits for events on ``clk`` are converted
with 8 ns per ``clk`` cycle and 50 ns per ``tck`` cycle and then lengthened by
1%, so a tester clock may deviate from these rates by up to 1%. A slower
``tck`` only lengthens the waits in time and is always safe.

Scan test
~~~~~~~~~

Scan mode is entered with ``scan_entry.pat``. It pulses ``trst_n``, reads
IDCODE and loads SCAN_MODE, which raises ``test_mode``. ``test_mode`` stays
high while SCAN_MODE is current, so ``tck`` may stop at the end of the
pattern. ``rst_n`` and ``ring_rst_n`` must be held high for the whole scan
test, because test mode takes them past their synchronizers and a low level
resets the flip-flops at once.

A shift cycle is one period of the 25 MHz shift clock with ``scan_en`` high.
``scan_in`` is changed on the falling edge of ``clk`` and ``scan_out`` is
strobed in the last quarter of the period, before the next rising edge. All
24 chains are shifted together. They hold 951 or 952 flip-flops, so a full
load or unload takes 952 shift cycles. The first bit shifted in reaches the
last flip-flop of its chain after as many cycles as the chain has flip-flops.
Lockup latches add no cycle. Every clock gate is forced on by ``scan_en``.

For capture ``scan_en`` is lowered, and it must be stable for one shift
period (40 ns) before the next clock edge in either direction, because it
reaches the flip-flops through a buffer tree that is timed for that period.
At-speed capture gives ``clk`` a launch and a capture pulse 8 ns apart. The
``ring_clk`` flip-flops capture at 25 MHz. Paths between ``clk`` and
``ring_clk`` are crossings through the ring's handshakes and have no hold
check outside shift, so the two clocks must be pulsed in separate capture
procedures, or those flip-flops must be masked. Capture is timed with the BIST enable of
the SRAMs low, so every pattern must load 0 into ``u_bist_ctrl.bist_enable``.

Scan mode is left with ``scan_exit.pat``. It takes the TAP through
Test-Logic-Reset, which lowers ``test_mode`` and selects IDCODE, and then reads
IDCODE. The functional state after a scan test is undefined, so ``rst_n`` and
``ring_rst_n`` must be asserted before functional operation, and the ring
registers must be written again.

Memory BIST
~~~~~~~~~~~

``bist.pat`` runs the BIST from power-up and reads the result:

#. ``trst_n``, ``rst_n`` and ``ring_rst_n`` low for 8 ``tck`` cycles, then
   Test-Logic-Reset.
#. 88 ``tck`` cycles in Run-Test/Idle while the core copies the ring
   configuration and clears the map, which ends 535 to 539 ``clk`` cycles
   after ``rst_n`` rises in the netlist simulation. A BIST_RUN loaded before
   ``vin_ready`` rises starts nothing.
#. IDCODE read (0x2C3A0001 from release 1.4 on, 0x1C3A0001 before).
#. BIST_RUN. The run starts when BIST_RUN becomes current, at the falling
   edge of ``tck`` in Update-IR.
#. 924 ``tck`` cycles in Run-Test/Idle.
#. BIST_STATUS, then a 257-bit data register scan, least significant bit
   first.

``done`` rises at ``clk`` edge 5,699 of the run, counted as in the
specification (section BIST length), which is 45.6 us at 125 MHz, and then
passes a two-stage synchronizer on ``tck``. The wait is therefore 5,699
``clk`` cycles plus 1%, converted to ``tck`` cycles, plus 3 ``tck`` cycles for
the synchronizer. The 1% also covers a request that silicon takes one ``clk``
edge later. The whole pattern takes 1,350 ``tck`` cycles (67.5 us).
``vin_ready`` is low during the run and rises one ``clk`` cycle after ``done``. Functional traffic may follow
at once, starting with a new sweep header, because the clear-all has already
cleared the map.

.. list-table:: BIST_STATUS fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``done``
     - 1 when the last run has ended. It is cleared by a core reset and when
       a run starts. While it is 0 every other bit reads 0.
   * - ``1 + m``
     - fail flag of macro ``m``
     - 1 when macro ``m`` read a wrong bit anywhere in the march
   * - ``17 + 15m`` to ``25 + 15m``
     - first failing word of macro ``m``
     - word address (0 to 511) of the first wrong read, 0 if the macro passed
   * - ``26 + 15m`` to ``31 + 15m``
     - first failing bit of macro ``m``
     - lowest wrong bit (0 to 63) of that word, 0 if the macro passed

The fail flags and first failures are cleared when a run starts and hold
until then. A core reset does not clear them.

Macro ``m`` is macro ``m mod 4`` (A to D) of partition ``m / 4``, in the order
``u_part_sw``, ``u_part_se``, ``u_part_nw`` and ``u_part_ne``.

A passing device reads ``done`` at 1 and the other 256 bits at 0, which is
what ``bist.pat`` expects. For example, a cell of ``u_part_se`` macro C stuck
at 0 in bit 52 of word 0x1C3 reads fail flag 6 set, bits 107 to 115 as 0x1C3
and bits 116 to 121 as 52. The netlist BIST run checks exactly this case with
a pattern written for it (``scripts/tap_patterns.py --fault 6:1c3:52``).

Test files
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``scan/final/cmap_top.chains``
     - the 24 chains of the top, traced from its final netlist
   * - ``scan/final/cmap_part.chains``
     - the six segments of the partition, traced from its final netlist, the
       same for all four instances
   * - ``patterns/scan_entry.pat``
     - TAP reset, IDCODE and SCAN_MODE
   * - ``patterns/scan_exit.pat``
     - Test-Logic-Reset and IDCODE
   * - ``patterns/bist.pat``
     - resets, IDCODE, BIST_RUN, the wait and BIST_STATUS
   * - ``patterns/release_1.4/*.pat``
     - the same three for release 1.4, whose IDCODE reads 0x2C3A0001

``make test-files`` traces the chains from the final netlists of both levels
(``6_final.v`` of the layout flow, the netlists that the netlist simulations
read) with the Liberty of the slow corner, and writes the patterns
(``scripts/trace_chains.py``, ``scripts/tap_patterns.py``). It never rebuilds a
layout. Release 1.4's patterns come from the generator of ECO 2's copy
(``make eco2-patterns``), and ``make eco2-patterns-check`` compares them. ``make test-files-check`` writes both again under the build folder
and fails if they differ from the files in the repository, and
``make final-chains-check`` holds the chain definitions to the scan rules of
the specification against the final netlists and the placed top.

A chain definition is a ``chain`` line (index, scan input, scan output,
length in flip-flops), one line per element from the scan input to the scan
output, and ``end``. Every cell is named as built, after repair, and every
element is in shift order.

.. list-table:: Chain definition lines
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, scan input port, scan output port, flip-flops
   * - ``flop``
     - instance, cell, clock port, active edge (``rise``)
   * - ``lockup``
     - instance, cell, clock port, the level at which the latch is open
       (``low``)
   * - ``segment``
     - partition instance, segment index, flip-flops (top only)

A top chain enters its partition segment at the partition's ``scan_in`` of
that index and leaves at its ``scan_out``. Segment ``k`` of
``cmap_part.chains`` lists the segment's own elements from the partition's
ports, and the full chain is the top's elements before the ``segment`` line,
the segment's elements, and the top's elements after it. Instance names in a
segment are relative to the partition instance.

A pattern file has one line per ``tck`` cycle. A cycle starts with the falling
edge of ``tck``, where the inputs of the line are applied, and ends with the
rising edge, where TMS and TDI are sampled and TDO is strobed. Lines that start
with ``#`` are comments, which name each step. Pins that a pattern does not
list are held at their idle level (``vin_valid`` 0, ``vout_ready`` 1,
``ring_in_frame`` 0, ``scan_in`` 0).

.. list-table:: Pattern columns
   :header-rows: 1

   * - Column
     - Values
   * - ``trst_n``, ``rst_n``, ``ring_rst_n``, ``scan_en``, ``tms``, ``tdi``
     - 0 or 1, driven from the falling edge of ``tck``
   * - ``tdo``
     - ``H`` or ``L`` to compare at the rising edge, ``X`` not compared
   * - state
     - TAP controller state during the cycle, for reading only

TDO is compared in every cycle. Outside Shift-IR and Shift-DR it must read 0.

ECOs and spare cells
--------------------

Both levels carry spare groups for changes in metal alone: 35 in each
partition and 26 in the top's spine, placed on a staggered grid so that every
standard cell lies within about 150 um of each kind (specification, section
Spare cells). A group holds two ``inv_1``, two ``nand2_1``, two ``nor2_1``, an
``a21oi_1``, an ``a22oi_1``, an ``o21ai_1``, an ``xor2_1``, a ``mux2_1``, a
``buf_4``, a ``dfrbpq_1`` and four ``tielo`` cells. Their inputs are tied low,
their outputs are open, and the flip-flop's clock is a sink of ``clk``'s tree.
They are named ``spare_gNN_KIND_K``, fixed in place and marked dont_touch,
and are in no scan chain. ``make spares-check`` measures them on each level's
final DEF.

ECO 1 was made on the routed top by a script (``flow/eco1/``), with new cells
placed in free sites and only the changed nets routed again, so it needed new
base layers. ECO 2 (IDCODE version 2) was made in metal alone: the script
(``flow/eco2/``) rewires two inverters and two ``nor2`` of group
``spare_g03`` and routes the eleven changed nets on Metal2 to Metal4 with every
other net held (``runs/eco2.rst``). A later change in the partitions would use
their own groups and give new partition views.
