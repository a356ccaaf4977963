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

Congestion of release 1.4's global route
----------------------------------------

Release 1.4's top ended global routing with an overflow of 25,928 tracks at
45.97% usage (20,525 at 42.34% in release 1.3), and detailed routing then
cleared it. ``make top-congestion`` finds where that overflow lies. It copies
the top's clock-tree database and SDC (``4_cts.odb`` and ``4_cts.sdc``) into
its own build folder, runs the flow's global routing step on them again with
the flow's settings, and writes the routes as segments and the database as
DEF (``flow/route_segments.tcl``). The antenna repair after the route is left
out, so that the saved routes are those of the congestion report.
``scripts/congestion_map.py`` then checks that the report's overflow adds up to
the log's total and that the log equals the copied run's, and writes the
tables and the map. The figures in this section come from run
top-congestion-1, in a build folder of its own, on release 1.4's databases::

    make top-congestion CONGESTION_FROM=<release 1.4>/build/cmap_top PART_BUILD=<release 1.4>/build/cmap_part

The run took 45 s at two threads, of which 18 s were the routing step. It
reproduced release 1.4's log on every layer (resources, demand and overflow),
and its congestion report is the same file byte for byte.

The router's report gives each crowded gcell edge with its capacity, usage and
overflow summed over the layers of one direction. The split between Metal2 and
Metal4 comes from a capacity model in the script. A track of a gcell counts as
taken where a supply shape on that layer comes within half a wire width plus
the minimum spacing of it, in either gcell of the edge, and the layer
adjustment is applied to the tracks left, rounded down. A wire under the clock
tree's wide rule takes three tracks. On 9,202 of the 9,347 reported vertical
edges the model gives the report's capacity, usage and overflow exactly. The
model does not hold on the horizontal layers, whose 43 tracks of overflow are
given by direction alone.

.. image:: ../doc/images/cmap_top_congestion.png
   :width: 700

Left, the overflow of each gcell over the die, all layers. Right, the spine
again, with the overflow on Metal2 and on Metal4 over the gcells where the
supply vias take more than half of the layer's tracks, and the top's cell
density in squares of 21.6 um.

.. list-table:: Overflow by layer (log of top-congestion-1, the same as release 1.4's)
   :header-rows: 1

   * - Layer
     - Direction
     - Resources (tracks)
     - Demand (tracks)
     - Usage
     - Overflow (tracks)
   * - Metal2
     - vertical
     - 64,629
     - 59,197
     - 91.60%
     - 18,106
   * - Metal3
     - horizontal
     - 167,320
     - 70,468
     - 42.12%
     - 40
   * - Metal4
     - vertical
     - 167,117
     - 113,347
     - 67.82%
     - 7,779
   * - Metal5
     - horizontal
     - 245,356
     - 53,260
     - 21.71%
     - 3

Every track of overflow lies in the spine, and 25,885 of the 25,928 are
vertical. The edges of the spine are its first and last five gcell columns
(36 um), and a gcell that a partition edge cuts belongs to the open side.

.. list-table:: Overflow by region (top-congestion-1, with Metal2 and Metal4 split by the model)
   :header-rows: 1

   * - Region
     - Vertical overflow
     - Metal2
     - Metal4
     - Horizontal overflow
     - Vertical usage
     - Cell density
   * - spine, west edge
     - 2,123
     - 1,632
     - 491
     - 3
     - 101%
     - 38%
   * - spine, middle (39 columns)
     - 21,648
     - 14,838
     - 6,810
     - 39
     - 103%
     - 61%
   * - spine, east edge
     - 2,114
     - 1,629
     - 485
     - 1
     - 89%
     - 45%
   * - channel between the partition rows, west and east of the spine
     - 0
     - 0
     - 0
     - 0
     - 1%
     - 1% and 0%
   * - north and south supply channels
     - 0
     - 0
     - 0
     - 0
     - 2% and 0%
     - 0%
   * - west and east edge channels
     - 0
     - 0
     - 0
     - 0
     - 0%
     - 0%
   * - ``u_part_sw``, ``u_part_se``, ``u_part_nw``, ``u_part_ne``
     - 0
     - 0
     - 0
     - 0
     - no tracks
     - no top cells

The model's totals by layer are 18,162 on Metal2 and 7,754 on Metal4, against
the log's 18,106 and 7,779. Horizontal usage in the spine is 28% to 42%, so
its horizontal layers have room to spare.

.. list-table:: The spine by height (top-congestion-1)
   :header-rows: 1

   * - y (um)
     - Overflow
     - Vertical usage
     - Cell density
   * - 0 to 216
     - 0
     - 14%
     - 21%
   * - 216 to 432
     - 6
     - 59%
     - 58%
   * - 432 to 648
     - 1,171
     - 97%
     - 70%
   * - 648 to 864
     - 1,930
     - 110%
     - 67%
   * - 864 to 1080
     - 3,280
     - 123%
     - 62%
   * - 1080 to 1296
     - 4,384
     - 131%
     - 56%
   * - 1296 to 1512
     - 6,484
     - 146%
     - 57%
   * - 1512 to 1728
     - 2,745
     - 119%
     - 56%
   * - 1728 to 1944
     - 2,385
     - 116%
     - 60%
   * - 1944 to 2160
     - 492
     - 97%
     - 49%
   * - 2160 to 2376
     - 1,879
     - 111%
     - 57%
   * - 2376 to 2592
     - 1,172
     - 96%
     - 71%
   * - 2592 to 2650
     - 0
     - 21%
     - 15%

Cause
~~~~~

The top's cells sit in the spine alone, because the partitions block Metal1 to
Metal5 and the channel between the partition rows has a soft placement
blockage. Every vertical wire of the top therefore runs in the spine, which is
2,650 um long and 345.6 um wide, and only Metal2 and Metal4 run that way. Its
26 TopMetal1 straps (5 um every 12.6 um) reach every second Metal1 rail through
a via stack of 12 cuts, 8,996 stacks in all, with a 4.7 um pad on each of
Metal2 to Metal5. The pads lie 7.56 um apart along each strap, so no vertical
wire can pass under a strap, and each strap closes about 11 tracks on both
vertical layers over the whole height. Across a gcell row the spine has
1,470 vertical tracks drawn, 866 left beside the stacks, and 470 after the
layer adjustments of 0.65 on Metal2 and 0.15 on Metal4. The map's columns
follow the straps. A gcell column that holds a whole strap has a capacity of 4
tracks, and one between straps has 17.

The demand peaks where the spine crosses the channel between the partition
rows, not where cells are densest. The two bands with 70% and 71% cell density
carry 97% and 96% vertical usage, while the band from 1296 to 1512 um, at 57%,
carries 146%. The busiest row of vertical edges, at y = 1468.8 um, is crossed
by 762 nets on 470 tracks:

.. list-table:: Nets across the spine at y = 1468.8 um (top-congestion-1)
   :header-rows: 1

   * - Nets
     - Count
   * - top logic
     - 547
   * - partition pins
     - 136
   * - scan links (one flip-flop to the next one's scan input)
     - 34
   * - reset and scan-enable trees
     - 26
   * - clock
     - 19

Most of the partition nets join the north partitions. There are 64
``cfg_clear_value`` nets, each of which joins both, 20 and 22 BIST ports of
``u_part_ne`` and ``u_part_nw`` (``bist_fail_addr``, ``bist_fail_bit``,
``bist_fail`` and ``bist_addr``), and 11 ``cfg_threshold_factor`` ports of each.
The clear value and BIST pins lie in the lower pin group of the north
partitions, at 1,550 to 1,630 um. The other cells on these nets, the
configuration registers and their buffers among them, sit south of the channel
(median y = 998 um), so every one of these nets crosses the channel and the
busiest rows. The spare cells' nets use only 247 of the spine's 159,055
vertical gcell edges.

The west edge is not more crowded than the rest of the spine. Its vertical
usage is 101%, against 103% in the middle and 89% at the east edge, and the
partition pins enter on Metal3, which has room. The 252 um detour of release
1.4's setup miss was not traced in this run.

What a later change would try
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason from the data
   * - Lighter via stacks under the spine straps, for example one row of six
       cuts (2.3 um) as in the channel, or half as many straps
     - The stacks take 604 of the 1,470 vertical tracks. A 2.3 um pad closes
       about 6 tracks instead of 11, which returns about 260 drawn tracks and
       raises the capacity from 470 to about 610. IR drop in the spine must be
       checked again (``top_ir.rst``).
   * - The configuration registers and BIST result logic that serve the north
       partitions placed north of the channel, by a placement region
     - The clear value and BIST nets of the north partitions cross the busiest
       row from cells at a median of 998 um to pins at 1,550 to 1,630 um.
   * - A Metal2 adjustment for the spine of its own, below the die's 0.65
     - Metal2 keeps 35% of its tracks and carries 70% of the spine's vertical
       overflow. Pin access on Metal2 must be watched in detailed routing.
   * - Cell padding or a density limit in the spine
     - Not first. Overflow does not follow cell density (70% bands at 96% and
       97% usage, a 57% band at 146%), and spreading the cells lengthens the
       vertical nets that cross the middle.
   * - A wider spine
     - Capacity grows with width, but the busiest row needs 1.6 times its
       tracks, about 215 um more, or 7% of the die's width.
   * - Partition pin edges or channel width
     - Not indicated. The channel between the partition rows and the supply
       and edge channels have no overflow, and the partition pins enter on
       Metal3 at 28% horizontal usage. The four partitions share one abstract,
       so a pin moved for the north row moves in the south row too.

Not checked
~~~~~~~~~~~

The capacity model was checked against the router's report only on the
reported vertical edges. The horizontal split by layer, the gains estimated
above and the effect of any of these changes on detailed routing, timing or IR
drop were not run. Release 1.3's databases were not read, so the rise from
20,525 to 25,928 is not located. Detailed routing's own congestion (its
violations per iteration) was not mapped.
