Top IR drop in the channel between the partition rows
=====================================================

The sections below Supply currents record the runs of release 1.0, in which the
channel rails were joined to the grid. The section Supply currents records the
tap currents of release 1.2's top, rebuilt at ``49840c6`` with DEFs equal to
release 1.2's, and of release 1.3.

Supply currents
---------------

Release 1.2's closing note gave the top's VDD taps 129.8 mA in all against
166.4 mA for the VSS taps, although every ampere drawn from VDD returns through
VSS. The figures came from ``scripts/tap_current.py``, which summed, for each
tap, the current of the drop check's grid edges that cross the tap's pin box in
the DEF (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of the top's whole
run).

Sign-off does not feed the grid at the pin. Its drop script (``ir/VDD.tcl``)
turns the pins into plain wires and feeds the net over a source box for each
tap, which is the box of the TopMetal2 wire under the tap point: 10 x 10 um at
the trunk ends and 5 x 5 um at the spine straps, against pins of 10 x 6 um and
5 x 6 um. At the four corner taps the vias down from TopMetal2 lie in the 4 um
of the trunk end outside the pin. At the two north corner VDD taps (x = 718.68
and 2331.24 um) about 18 mA each entered the grid there and was not counted.
The VSS pins of the same taps sit 8 um further in, over their vias, and lost
nothing.

.. list-table:: Top taps, release 1.2 rebuilt, BIST run at 199.7 mW (mA)
   :header-rows: 1

   * - Tap (x, y in um)
     - VDD, pin box
     - VDD, source box
   * - 718.68, 5.40
     - 36.45
     - 36.45
   * - 1516.16, 5.40
     - 14.60
     - 14.60
   * - 2331.24, 5.40
     - 36.73
     - 36.73
   * - 718.68, 2644.38
     - 14.05
     - 32.30
   * - 1516.16, 2644.38
     - 13.78
     - 13.78
   * - 2331.24, 2644.38
     - 14.16
     - 32.55
   * - total
     - 129.77
     - 166.41

Across the source boxes VDD sums to 166.41 mA and VSS to 166.42 mA, which is
199.7 mW at 1.20 V. The drop analysis itself fed all of the current through
those boxes, so the VDD drop of 0.47% covers every ampere and stands as
reported. Nothing in the grid or the sign-off configuration was changed.

``scripts/tap_current.py`` now reads the source boxes from the drop script in
the run's ``ir`` folder, and fails when the two rails' totals differ by more
than 1%. ``make eco1-tap-current`` runs it on release 1.3's top, and
``make eco1-tap-current-case`` measures across the pins again, which must fail
with ``rail totals differ``::

    TAP CURRENT FAIL: rail totals differ: VDD 129.77 mA, VSS 166.42 mA


The top's drop check failed on both rails in top-signoff-1
(``runs/top_signoff.rst``)::

    fail drop/VDD: 3.5553 % (at most 1.3), 42.7 mV at input1661 (125.25, 1368.19)
    fail drop/VSS: 4.0644 % (at most 1.3), 48.8 mV at input1663 (108.445, 1372.35)

Cause
-----

The 18.9 um channel between the partition rows holds three rows of cells from
the core edge to the spine on both sides. Their four Metal1 rails had no via to
any metal above them outside the spine, so each 1,340 um half was fed from the
spine straps at one end. Every pin over the limit lay in those rows.

The grid also held 28 short TopMetal1 straps over the channel rows east of the
spine, from x = 1709 to 2050 um. The spine straps were given to the grid
generator as a count of single straps, but it counts VDD and VSS pairs, so it
drew the 28 straps twice over and the partitions cut the second set down to the
channel. Their vias to the rails are why the east half dropped less than the
west.

Fix
---

``flow/cmap_top/pdn.tcl`` now passes the pair count (14), which leaves the 28
spine straps where they were. ``flow/cmap_top/trunks.tcl`` gives each channel
rail a 2 um TopMetal1 strap over it on both sides of the spine, joins it by
five TopVia2 cuts to every trunk of its net that crosses it and takes it down
to the rail by via stacks. The specification (Floorplan, Top) derives the
sizes.

The first run (top-ir-1) placed a stack under every join, one every 75.6 um on
each rail. Global routing then failed in the west channel next to the spine::

    [WARNING GRT-1285] 101 nets must cross the edge of the area from (14.4, 21.6) to
        (1339.2, 1382.4) um, but at these settings the router counts 97 tracks across it,
        so the route can't finish. Macros there: u_part_nw, u_part_sw.
    [ERROR GRT-0116] Global routing finished with congestion.

The channel's wires converge on the spine. On the global routes of the
committed grid, the wires running along the channel rise from 11 at the west
edge to 90 at x = 1100 um, against 45 tracks on each of Metal3 and Metal5, and a
stack takes one Metal3 and three Metal5 tracks. The second run (top-ir-2) kept
the stacks 600 um clear of the spine straps. It routed with no violation and
met the drop limit, but fast-corner hold fell to +0.012 ns from ``vin_data[2]``
into ``u_ray_gen.g_lane[0].video1[2]``, whose clock arrived 0.32 ns later than
in the committed layout at the slow corner. The third run (top-ir-3) places a stack at most every
150 um, which adds under 0.2 mV on the rails, and so takes half as many tracks.

Runs
----

Every run started from the same partition views and synthesized netlist. The
committed scripts were rebuilt alongside and gave the figures of top-route-2
exactly. A run with the pdn.tcl change alone moved 95% of the placed cells and
changed slack by up to 0.06 ns, so changes of that size come from the
placement, not from the grid. In every run the worst hold path, and in
top-ir-3 also the worst setup path, runs from a video input port into a
register in the west channel, whose clock arrival against the port budget moves
with the tree there.

.. list-table:: Routed stage, slow corner unless noted (ns)
   :header-rows: 1

   * - Run
     - Channel stacks
     - Setup WNS
     - Hold WNS
     - Hold WNS, fast
     - Router violations
     - Drop, VDD and VSS
   * - top-route-2, rebuilt
     - none
     - +0.464
     - +0.238
     - +0.065
     - 0
     - 3.56%, 4.06% (top-signoff-1)
   * - pdn.tcl change alone
     - none
     - +0.486
     - +0.296
     - +0.093
     - 0
     - not run
   * - top-ir-1
     - every join
     - -
     - -
     - -
     - -
     - global routing failed
   * - top-ir-2
     - every join, 600 um from the spine
     - +0.594
     - +0.094
     - +0.012
     - 0
     - 0.72%, 0.70%
   * - top-ir-3
     - at most every 150 um, 600 um from the spine
     - +0.328
     - +0.309
     - +0.089
     - 0
     - 0.77%, 0.72%

Results
-------

Top-ir-3 was taken to its final database and through power, ir, the timing
groups, placement, grid, macros, routing and antenna, all of which pass. The
six taps of each rail are now given as ``power.sources`` in
``signoff/cmap_top.toml``. Fed there, the drop is the same as over the pin
shapes to within 0.001%::

    drop/VDD: 0.76733 % (at most 1.3), 9.21 mV at load_slew8026 (835.751, 1368.64)
    drop/VSS: 0.72225 % (at most 1.3), 8.67 mV at _35912_ (883.68, 1371.85)
    note: static, with ideal supplies: VDD at the 6 points of power.sources;
        VSS at the 6 points of power.sources

Both worst pins lie in the stack-free 600 um west of the spine. Outside the
channel the worst drop is 5.3 mV. The partitions are counted at 33.3 mW each,
as before, so the drop is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-2 and top-signoff-1
     - top-ir-3
   * - drop, VDD
     - 3.56% (42.7 mV)
     - 0.77% (9.21 mV)
   * - drop, VSS
     - 4.06% (48.8 mV)
     - 0.72% (8.67 mV)
   * - worst drop outside the channel
     - 5.4 mV
     - 5.3 mV
   * - power
     - 172.2 mW
     - 172.3 mW
   * - setup and hold WNS, sign-off, every mode
     - +0.282 ns, +0.082 ns
     - +0.228 ns, +0.079 ns
   * - router violations
     - 0
     - 0
   * - cell area, hold buffers
     - 592,993 um2, 22
     - 593,623 um2, 15
   * - signal wire length
     - 1.96 m
     - 1.97 m

.. list-table:: Worst drop along the channel, within 50 um of each x (mV)
   :header-rows: 1

   * - Run and rail
     - x = 0 um
     - 600
     - 900
     - 1200
     - 1500 (spine)
     - 1800
     - 2100
     - 2400
     - 3000
   * - top-signoff-1, ``VDD``
     - 42.7
     - 40.4
     - 31.2
     - 15.6
     - 5.5
     - 15.8
     - 27.0
     - 32.8
     - 38.5
   * - top-signoff-1, ``VSS``
     - 48.8
     - 47.5
     - 37.5
     - 20.1
     - 5.6
     - 10.3
     - 19.2
     - 25.0
     - 31.0
   * - top-ir-3, ``VDD``
     - 4.8
     - 6.3
     - 9.2
     - 7.6
     - 5.3
     - 6.6
     - 8.3
     - 6.7
     - 5.5
   * - top-ir-3, ``VSS``
     - 4.9
     - 6.4
     - 8.7
     - 7.6
     - 5.1
     - 6.6
     - 8.3
     - 6.2
     - 5.5

Not checked
-----------

DRC and LVS were not run on the top, so the new straps and stacks were checked
only by the router's checker in the routing group. The function and logic
groups, corners, parasitics, levels, record and the stricter antenna deck were
not run either. The sources in ``signoff/cmap_top.toml`` are fixed
coordinates and must follow the taps if the floorplan moves them. Setup slack
at sign-off is 0.054 ns below top-signoff-1's, on ``vin_valid`` into
``u_ray_gen.vin_ready``.
