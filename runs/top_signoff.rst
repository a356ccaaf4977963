Top final stage and sign-off
============================

The routed top of ``top_route.rst`` (second run) was taken to its final
database and GDS with ``make top-final``. The stage adds no cells and no metal
fill. It writes ``final.def``, ``final.odb`` and ``final.gds`` in 21 s, the
GDS merged from the kit's standard cells and the partition's own GDS, which
holds the SRAMs. The merge adds the shapes of a cell to any cell of the same
name that it has already read, so every standard cell would be drawn twice.
A copy of the partition's GDS is therefore written first with the kit's cells
emptied and the partition's via cells renamed (``flow/cmap_top/part_gds.py``).
A standard cell in the merged GDS has the same 44 shapes as in the kit's. The
two copies placed ``FN`` in the DEF (``u_part_ne``, ``u_part_se``) come out
mirrored about the y axis::

    cmap_part m90 *1 3048.96,1379.7 (1709.28,1379.7;3048.96,2721.6)
    cmap_part r0 *1 9.6,1379.7 (9.6,1379.7;1349.28,2721.6)
    cmap_part r0 *1 9.6,18.9 (9.6,18.9;1349.28,1360.8)
    cmap_part m90 *1 3048.96,18.9 (1709.28,18.9;3048.96,1360.8)

Sign-off then ran on that layout, one group at a time with five threads.
The partitions are timed by the views of the routed partition, so every figure
on a path through a partition pin is an estimate.

.. list-table::
   :header-rows: 1

   * - Command
     - Checks
     - Result
     - Time
   * - ``make top-signoff-timing``
     - slack, electrical, clocks, sdc, constrained, exceptions
     - slack fails (93 of 96 items), the rest pass
     - 4 min 35 s
   * - ``make top-signoff-layout``
     - placement, grid, macros, routing
     - all pass
     - 1 min 40 s
   * - ``signoff run`` with ``--only antenna,power,ir``, then ``power,ir``
     - antenna, power, ir
     - ir fails, the rest pass
     - 2 min 39 s, 2 min 53 s

Timing
------

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Check
     - Routed stage
     - Sign-off, func
     - Sign-off, shift
   * - Setup, slow
     - +0.464
     - +0.282
     - +15.534
   * - Setup, fast
     - +2.493
     - +2.460
     - +18.069
   * - Hold, slow
     - +0.238
     - +0.264
     - -2.332
   * - Hold, fast
     - +0.065
     - +0.082
     - -1.052

Capture and bist gave the same hold slack as func, and setup slack of 0.334
and 0.282 ns. The worst setup path at sign-off is the core reset release into
the partition's ``rst_n``, through a chain of repair buffers whose slew reaches
0.56 ns::

    u_reset_sync_core.u_release.sync_out$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)   3.3948
    rebuffer5597/X (sg13g2_buf_1)                                           7.4013
    u_part_nw/rst_n (cmap_part)                                             7.9718
    library setup time                                          -0.9058     8.2538
    slack (MET)                                                             0.2819

Clock skew was 0.321 ns, port register skew 0.239 ns and clock pin slew 55 ps
at the typical corner. The ``clk`` registers are reached 3.25 ns after the
port at the slow corner, ``ring_clk`` registers 0.51 ns and ``tck`` registers
1.39 ns.

Every slack miss is a hold check in shift mode, at all three corners, on 84
endpoints. All of them are ``D`` pins of ``clk`` registers fed from ``ring_clk``
registers: the two handshake synchronizers' first stages and the 82
configuration registers that the ring node hands to the core::

    fail hold/shift/slow_1p08V_125C: -2.3318 ns (at least 0),
        u_ring.u_status_handshake.acknowledge$_DFF_PP0_/Q to
        u_ring.u_status_handshake.u_acknowledge_sync.stage$_DFF_PP0_/D;
        84 of 10480 endpoints miss, by 178.3 ns in all

.. list-table:: Failing endpoints in shift, slow corner
   :header-rows: 1

   * - Registers
     - Endpoints
     - Worst slack (ns)
   * - ``u_ring.cfg_*`` (bin step, clear values, default threshold, factor, radius, shift)
     - 82
     - -2.23
   * - handshake synchronizer first stages
     - 2
     - -2.33

The SDC times ``clk`` and ``ring_clk`` as one domain in shift and leaves out
the crossing bounds there. The ``clk`` tree was built to match the partitions'
insertion, so it arrives 2.7 ns after ``ring_clk`` at the slow corner, and
every path from ``ring_clk`` to ``clk`` has that much hold against it. In shift
``scan_en`` is held at 1, so these ``D`` pins are not selected, but the hold
check on ``D`` of ``sg13g2_sdfrbpq`` does not depend on ``SCE``. The
constraints need a shift-mode hold exception from ``ring_clk`` to the ``D``
pins of ``clk`` registers, which keeps the check on ``SCD``. The chains are not
stitched at the top yet, so no ``SCD`` path crosses between the two clocks.
Once they are, a chain that crosses will need a lockup latch that covers the
2.7 ns.

Layout
------

Placement, grid, macros and routing passed. The router's checker found no
violation, and the trace found no open, short or wire outside the die. The
SRAMs are not placed at this level, so their views were only compared in the
partition's run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 3058.56 x 2740.5 um
   * - Cell area, without fill
     - 592,993 um2
   * - Placed cells
     - 35,671
   * - Utilization, with the partitions
     - 94.8%
   * - Signal wire length
     - 1.96 m (Metal2 0.44, Metal3 0.56, Metal4 0.71, Metal5 0.26)
   * - Vias
     - 289,308
   * - Router violations
     - 0

Power and drop
--------------

Antenna, power and ir ran last, and power and ir again once the partitions'
power was entered. The top's workload gave 39.0 mW of its own,
10.8 mW of it in the clock. The partition views carry no power, so each copy
is given the 33.3 mW of the partition's own run under ``[power]``, which
makes 172.2 mW in all. The antenna check passed. The drop check failed on
both rails, with the feed at the six TopMetal2 pin shapes of each rail::

    fail drop/VDD: 3.5553 % (at most 1.3), 42.7 mV at input1661 (125.25, 1368.19)
    fail drop/VSS: 4.0644 % (at most 1.3), 48.8 mV at input1663 (108.445, 1372.35)

Every pin over 1.3% lies in the rows of the horizontal channel between the
partitions (y = 1364 to 1376 um), 695 cell pins on ``VDD`` and 612 on ``VSS``
besides fill. Those rows get only their Metal1 rails, fed from the spine
straps at one end, so the west half runs 1,340 um from its nearest via and the
east half 1,340 um the other way. Outside the channel the worst drop is
0.45%. Without the partitions' power the figures were 3.41% and 3.94%.

.. list-table:: Worst drop along the channel (mV)
   :header-rows: 1

   * - Rail
     - x = 0 um
     - 600
     - 1200
     - 1500 (spine)
     - 1800
     - 2400
     - 3000
   * - ``VDD``
     - 42.7
     - 39.7
     - 12.7
     - 12.3
     - 25.0
     - 36.9
     - 38.5
   * - ``VSS``
     - 48.8
     - 46.6
     - 18.6
     - 9.3
     - 17.7
     - 28.6
     - 31.0

The channel needs supply straps of its own along its length, for example a
pair on TopMetal1 over the rails, joined to the trunks that cross it on
TopMetal2. The final stage's own drop report also puts its worst point in
this channel.

Not checked
-----------

The function and logic groups, drc, lvs, corners, parasitics, levels and
record were not run on the top, and neither was the stricter antenna deck. The shift
mode has no scan paths yet, since the chains are not stitched.

Shift hold
----------

The 84 shift-mode hold misses were on functional inputs, which no scan
flip-flop captures while ``scan_en`` is high. ``constraints/cmap_top/shift.sdc``
now cuts the hold check from ``ring_clk`` registers to ``D`` pins in shift
alone; the scan inputs and the ring node's ports keep theirs. A first version
that cut every path from the ``ring_clk`` clock also took the hold check off
nine ring input ports, which the constrained check failed. With the second
version the timing groups pass in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Group
     - Before
     - After
   * - slack
     - 93 of 96 (shift hold -2.332 ns slow)
     - 96 of 96 (setup +0.282 ns, hold +0.082 ns)
   * - electrical, clocks, sdc, constrained, exceptions
     - pass
     - pass
