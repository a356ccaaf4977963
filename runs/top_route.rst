Top clock tree and routing
==========================

The placed top was taken through the clock tree, global routing, detailed
routing and filler placement with ``make top-route`` at five threads. The four
partitions are the abstract of the routed partition, with its timing views for
the slow and fast corners, so every figure below that crosses a partition pin
is an estimate. The whole layout flow of the top, from the floorplan to the
filled database, took under 2 minutes: 22 s for the tree, 29 s for global
routing and 8 s for detailed routing. Timing is from one session with both
corners loaded and the flow's SDC read with the tree built. Parasitics are
estimated from placement after the tree and from the global routes after
global routing, and extracted after detailed routing.

Clock tree
----------

``clk`` enters on the north edge and runs down the spine on ``sg13g2_inv_16``
stages to a root at (1506, 1368) um, near the die centre. From there one branch
goes to each partition clock gate (``u_gate_*``) and on to the partition's
``clk`` pin, and the rest of the tree goes to the top's registers. The tree
builder takes the partitions' own insertion from the ``max_clock_tree_path``
arcs of their views (1.89 to 1.91 ns at the slow corner, 0.82 to 0.84 ns at
the fast corner) and clocks the partition pins that much earlier than the
top's registers. No delay had to be added by hand. ``ring_clk`` and ``tck``
got trees of their own, so no clock was left without one.

.. list-table:: Clock arrival after detailed routing (ns)
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - top registers on ``clk`` (4,577)
     - 3.121 to 3.469, mean 3.211
     - 1.368 to 1.493, mean 1.410
   * - top registers on partition port paths (509)
     - 3.132 to 3.415, mean 3.213
     - 1.373 to 1.452, mean 1.412
   * - partition ``clk`` pins
     - 1.343 to 1.374
     - 0.627 to 0.643
   * - partition registers (pin and view insertion)
     - 3.23 to 3.28
     - 1.45 to 1.48
   * - ``ring_clk`` registers (249)
     - 0.502 to 0.522
     - 0.220 to 0.230
   * - ``tck`` registers (276)
     - 1.273 to 1.335
     - 0.556 to 0.594

The top's port registers are clocked 0.01 to 0.06 ns ahead of the partitions'
registers at the slow corner and 0.04 to 0.07 ns at the fast corner. A skew
limit of 0.15 ns on the tree builder left the tree unchanged. The tree
has 961 cells on ``clk``, 127 behind the clock gates, 48 on ``ring_clk`` and 73
on ``tck``. The delay that the register tree needs is built partly from
``sg13g2_buf_1`` chains, and some of these stand in the channel between
``u_part_sw`` and ``u_part_nw``.

After the tree the SDC is read again with ``::clock_tree_built`` set, so that
the port delays follow the mean register arrival, and setup and hold are
repaired with a hold margin of 0.1 ns before the cells are legalized. This is
the only timing repair after placement (see below).

.. list-table:: Worst slack on paths through the partition pins, after detailed routing (ns)
   :header-rows: 1

   * - Path
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - top register to partition input
     - 2.894
     - 0.700
     - 0.233
   * - partition output to top register
     - 4.059
     - 0.391
     - 0.144

Routing
-------

Before global routing an ``sg13g2_antennanp`` diode is placed beside every
partition input pin and beside every gate that a partition output drives, 812
in all, because the abstract's pins carry no antenna areas. The layer
adjustments of the floorplan (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4
and Metal5) are set again just before the router runs. Usage was 62% on Metal2,
40% on Metal3, 60% on Metal4 and 19% on Metal5. Global routing ended with
3,383 tracks over the reserved capacity on 1,831 gcell edges, 82 of them short
of real tracks, nearly all in the 18.9 um channel between ``u_part_sw`` and
``u_part_nw``. That channel holds 336 logic cells and 58 clock tree cells
along its whole length, from the video input pins to the spine, and their wires
can only run along it, since the partitions block Metal1 to Metal5::

    violation type: Horizontal congestion
        comment: capacity:22 usage:37 congestion:15
        bbox = (1087.2000, 1368.0000) - (1094.4000, 1375.2000) on Layer -

Antenna repair after global routing added 6 diodes. Detailed routing cleared
the congested channel. Its violations fell from 2,078 to 199, 128, 64, 49 and
1, and the router's antenna step added 46 jumpers. The final antenna check
found no violation. Two violations remain, both shorts between ``VDD`` and
``VSS`` on TopMetal2 over the full height of the die::

    violation type: Short
        srcs: net:VDD net:VSS
        bbox = (220.8400, 2.4000) - (223.5400, 2738.1000) on Layer TopMetal2

They lie in the supply trunks, not in the signal routing. The partition
abstract now has a VDD strap on TopMetal1 at x = 207.84 to 210.04 um in its own
frame, 5.1 um from the VSS strap at 215.14 um. The trunk script lays a 10 um
trunk over each strap, so the two trunks overlap by 2.7 um in both mirrored
columns. The trunk over that strap must be narrowed to the gap or left out.

Repair at global routing
------------------------

The first runs repaired setup and hold again after global routing, as the
stock flow does. Global routing detours the clock nets that run along the
crowded channel, and the estimate from those routes put the registers there up
to 0.9 ns late (``clk`` registers 3.26 to 4.15 ns at the slow corner, against
3.12 to 3.47 ns once routed). Repair on that estimate added 277 hold cells,
among them two ``sg13g2_dlygate4sd3_1`` (1.27 ns) in front of
``u_router.room``. After detailed routing that register's clock was back in
line and the cells only cost setup::

    vin_valid (in), input external delay                           6.562
    ...
    hold10318/X (sg13g2_dlygate4sd3_1)                             10.425
    hold10319/X (sg13g2_dlygate4sd3_1)                             11.079
    u_router.room$_DFF_PP0_/D (sg13g2_sdfrbpq_2)                    11.079
    clock 11.285, uncertainty -0.250, setup -0.343                 10.691
    slack (VIOLATED)                                               -0.388

A run with the diodes in slightly other places gave +0.147 ns on the same
flow, so the result hung on where the detours fell. The flow now skips the
repair after global routing (``SKIP_INCREMENTAL_REPAIR``). The estimate at
global routing then shows small hold misses that routing does not keep.

.. list-table:: After detailed routing, slow corner unless noted (ns)
   :header-rows: 1

   * - Repair after global routing
     - Setup WNS of ``clk``
     - Hold WNS, slow
     - Hold WNS, fast
     - Hold buffers
   * - yes
     - -0.388
     - +0.315
     - +0.101
     - 304 (0.50%)
   * - no
     - +0.346
     - +0.238
     - +0.075
     - 27 (0.04%)

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Setup WNS of ``clk``, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Hold buffers (share of cell area)
   * - clock tree
     - -0.281
     - -64.390
     - +0.873
     - +0.318
     - +0.103
     - 27 (0.04%)
   * - global routing
     - -0.384
     - -90.615
     - +0.214
     - -0.013
     - -0.037
     - 27 (0.04%)
   * - detailed routing
     - -0.193
     - -42.672
     - +0.346
     - +0.238
     - +0.075
     - 27 (0.04%)

Cell area after routing is 597,941 um2 without the partitions. The worst
``clk`` path after detailed routing runs inside the ray generator (24 cells
elided)::

    u_ray_gen.header[18]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)         3.395
    u_ray_gen.header[18]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)           3.820
    ...
    _41055_/Y (sg13g2_nor3_1), slew 1.053                           8.300
    ...
    u_ray_gen.cosine[11]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)          10.173
    clock 11.014, uncertainty -0.250, CRPR 0.088, setup             10.519
    slack (MET)                                                      0.346

Every negative setup slack is in one group, ``scan_en`` into the scan enables
of the 249 ``ring_clk`` registers::

    scan_en (in), input external delay 4.000                       7.411
    u_ring.sweep_count[6]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_2)       7.843
    max_delay 8.000, library setup time -0.350                     7.650
    slack (VIOLATED)                                              -0.193

The crossing from ``clk`` to ``ring_clk`` is bounded by a ``set_max_delay
-ignore_clock_latency`` of 8 ns, which takes precedence over the five-cycle
multicycle on ``scan_en``. The input delay of ``scan_en`` counts from the mean
register arrival on ``clk``, which is now 3.4 ns, so only 0.2 ns is left for
the port buffer and the fan-out. At placement, with ideal clocks, the same path
had 3.6 ns. Every sign-off mode holds ``scan_en`` by case analysis, and shift
times the two clocks as one, so the miss is in the flow's SDC alone. It needs a
change to the constraints, for example a flow-mode bound on ``scan_en`` to
``ring_clk`` of one shift period.

Fix and second run
------------------

The two shorts came from a short VDD strap that the partition's grid draws over
the turned macros and that the routed abstract lists as a pin shape.
``flow/cmap_top/trunks.tcl`` now lays trunks only over straps that run the full
height of the partition. The flow's SDC gives ``scan_en`` into ``ring_clk``
registers a bound of one shift period (40 ns), since in shift both clocks come
from one source and every sign-off mode holds ``scan_en`` by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup WNS / TNS, slow (ns)
     - -0.193 / -42.7
     - +0.464 / 0
   * - hold WNS, fast (ns)
     - +0.075
     - +0.065
   * - router violations
     - 2
     - 0
   * - hold buffers
     - 27
     - 22 (0.03% of cell area)

``make top-route-check`` passes on the second run, which took 2 min 18 s from
the floorplan to the filled database.

Open items
----------

Sign-off, the final stage, GDS, DRC and LVS were not run on the routed top,
and the shift, capture and bist modes were not timed. The antenna diodes at the
partitions have not been checked against a stricter antenna deck on the GDS.
