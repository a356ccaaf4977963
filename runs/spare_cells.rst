Spare cells
===========

Spare groups were added to both levels' layouts for release 1.4 (specification,
section Spare cells). A stage before the clock tree (``flow/spares.tcl``, the
partition's and the top's ``PRE_CTS_TCL``) puts each group's 17 cells into free
sites of the legal placement near a point of a staggered grid, ties their
inputs low through the group's four tie cells, joins the flip-flop's clock to
``clk`` and fixes them. The RTL is unchanged. The figures below compare the
rebuilt base with release 1.3. Layout figures come from the working build of
commit ``4a580ac`` (check scripts on the final DEFs, the global router's
report, the flow's stage reports), and sign-off figures from the runs named in
each table.

Stage and check
---------------

::

    spares: 35 groups from 53 points, 0 of them beside macros, pitch 145 um
    spares: 595 cells in 35 groups, 6794.9 um2; farthest cell _24383_ at 144.4 um of a group centre
    spares: 26 groups from 41 points, 0 of them beside macros, pitch 145 um
    spares: 442 cells in 26 groups, 5047.7 um2; farthest cell _24667_ at 139.5 um of a group centre

``make spares-check`` measures the final DEFs against ``flow/spares/plan.txt``.
Both levels pass: every count equals the plan, every input but the
flip-flop's clock is on one of its group's tie nets, the clock is on a net of
``clk``'s tree, no output has a load, no spare is in a chain file or on a scan
net, and every spare is fixed.

.. list-table:: Farthest standard cell from the nearest spare of each kind (um, straight line)
   :header-rows: 1

   * - Kind
     - Partition
     - Top (spine)
   * - ``inv``, ``nand2``, ``nor2``
     - 143.6, 146.4, 140.4
     - 141.0, 139.3, 144.1
   * - ``a21oi``, ``a22oi``, ``o21ai``
     - 151.3, 145.2, 154.5
     - 148.5, 145.0, 144.8
   * - ``xor2``, ``mux2``, ``buf4``
     - 148.4, 152.3, 147.9
     - 144.6, 142.3, 146.1
   * - ``dff``, ``tie``
     - 158.6, 139.9
     - 140.5, 136.9

The bound is 160 um. At the top, 39 cells in the channel rows outside the
spine (port buffers and antenna cells) are up to 1,384 um from a spine group
and are not judged. ``make spares-case`` runs the check on five bad copies of
the partition's DEF (a group taken out, a spare output moved onto a loaded
net, a spare left unfixed, the DEF cut short, a plan line the check cannot
read), and each fails with its own message.

Six of the partition's groups stand in the rows north and south of the
C and D macro column and in the far corners, where few cells are placed. They
cover those rows because the grid covers every standard-cell row, not only
the occupied ones.

Cost
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Spare-cell base
   * - partition cells placed, with and without spares
     - 28,573
     - 29,150 and 28,555
   * - partition cell area, with and without spares
     - 550,738 um2
     - 557,650 and 550,855 um2
   * - partition utilization (cells and macros over the core)
     - 66.90%
     - 67.30%
   * - top cells placed, with and without spares
     - 25,193
     - 25,542 and 25,100
   * - top cell area, with and without spares
     - 519,944 um2
     - 522,652 and 517,604 um2
   * - standard cells placed in all (four partitions and the top)
     - 139,485
     - 142,142 with spares, 139,320 without
   * - partition setup and hold, flow's routed report (slow, fast)
     - +0.773 ns, +0.078 ns
     - +0.844 ns, +0.073 ns
   * - top setup and hold, flow's routed report (slow, fast)
     - +0.573 ns, +0.062 ns
     - +0.375 ns, +0.085 ns
   * - hold buffers, partition and top
     - 123 and 14
     - 138 and 91
   * - global route, total overflow and usage, partition
     - 2, 27.10%
     - 3, 27.22%
   * - global route, total overflow and usage, top
     - 20,525, 42.34%
     - 25,928, 45.97%
   * - global route wire length, partition and top
     - 2,462,548 and 2,508,685 um
     - 2,473,589 and 2,641,201 um
   * - router violations after detailed routing, both levels
     - 0
     - 0
   * - scan chains (24, flip-flops per chain)
     - 951 or 952 (0.11%)
     - 951 or 952 (0.11%); 35 and 26 spare flip-flops outside the chains

The spares take 1.2% of the partition's cell area and 1.0% of the top's, and
raise the partition's utilization by 0.4 points, within 66% +/- 2. The
outlines and channel widths are unchanged.

The top's other figures moved for a reason beyond the spares' area. The
partition's new timing views, from its rebuilt layout, changed the top's
synthesis by 36 cells, and that netlist placed and routed differently. The
top first missed setup at sign-off by 0.20 ns on a ray-generator path whose
``nor4_1`` drove a 252 um detour round the crowded west edge of the spine.
One routed repair after detailed routing, with a margin of 0.3 ns
(``tools/route_repair.tcl``), resized and rerouted the late nets. Of the top's
91 hold buffers, 44 came from the repair after the tree (14 in release 1.3)
and 47 from the routed repair. The partition's own figures moved by little:
its netlist is release 1.3's, and its placement before the clock tree is
release 1.3's cell for cell.

Sign-off figures of the rebuilt base (setup and hold at both levels and flat,
IR drop, power, wire length) are in ``release_1.4.rst``.
