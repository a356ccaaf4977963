Scan stitching
==============

The chains were stitched by the hooks ``flow/cmap_part/scan_stitch.tcl`` (after
the partition's first global placement, before its pins are placed) and
``flow/cmap_top/scan_stitch.tcl`` (after the top's global placement). Each level
was then taken again through detailed routing with ``make part-route`` and
``make top-route``. Commit ``e2ef274`` holds the result.

Partition
---------

The first run (scan-part-1) ended the six segments in their lockup latches and
kept the half-period budget of every other port on ``scan_out``. A latch opens
on the falling edge, so that budget left nothing for the path from the latch to
the pin, and all six outputs missed::

    [INFO LPN-0116] The worst path runs from scan_lockup_0/GATE_N to scan_out[0], with slack -0.886.

Both ends of a partition segment have a lockup latch (the top's before
``scan_in``, the partition's own before ``scan_out``), so the half period from
a latch to the next capture is now split evenly across the boundary:
``scan_in`` has an input delay of three quarters of the period and ``scan_out``
an output delay of one quarter. The sign-off port budget of the partition was
changed to match (``signoff/cmap_part.toml``), keeping half the period for
every functional output.

A fresh placement in another folder gave chain definitions equal byte for byte
at both levels, so ``make part-chains top-chains`` can compare a new placement
with the files in ``scan/``.

Top
---

The first top run (scan-top-1) stopped in global routing::

    [WARNING GRT-1285] 138 nets must cross the edge of the area from (338.4, 21.6) to (1339.2, 1382.4) um,
        but at these settings the router counts 108 tracks across it, so the route can't finish.
    [ERROR GRT-0116] Global routing finished with congestion.

The area is the west half of the channel between the partition rows, which
opens only at its two ends. Global placement had put part of the router's beat
FIFO and other logic into it, so every wire of those cells had to leave along
the channel. The same flow without stitching, run at the same time in another
folder, failed the same way with 101 nets against 97 tracks, so the channel was
already at its limit and the scan wires only added to it. A soft placement
blockage now covers the channel on both sides of the spine
(``flow/cmap_top/place_partitions.tcl``). Global placement keeps out of it,
while the video ports' repeaters and legalization may still use it. The next
run (scan-top-2) routed, with the tightest area at 94% of what detailed routing
can fill.

That run missed setup by 8 ps on three paths from ``scan_in`` to ``ring_clk``
flip-flops, because the chains began on their ``ring_clk`` share. ``scan_in``
is timed against ``clk``, whose registers are reached 2.7 ns later than
``ring_clk``'s, and the flow SDC bounds every path between the two clocks at
one ``clk`` period. Every chain now opens on the eight northernmost ``clk``
flip-flops of its strip, with a lockup latch before its ``ring_clk`` share and
another after it (scan-top-4). A run in between (scan-top-3) took the opening
from the part of the strip above the partition pins, which left chain 17 with
none and missed by 0.765 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Setup WNS, routed (ns)
     - Hold WNS fast, routed (ns)
     - Global route
     - Hold buffers
   * - before stitching (``top_route.rst``)
     - top
     - +0.464
     - +0.065
     - passed
     - 0.03%
   * - scan-top-1
     - top
     - -
     - -
     - GRT-0116
     - -
   * - scan-top-2
     - top
     - -0.008
     - +0.071
     - passed
     - 0.10%
   * - scan-top-4
     - top
     - +0.614
     - +0.067
     - passed
     - 0.12%
   * - scan-part-1
     - partition
     - -0.891
     - +0.092
     - passed
     - 0.28%
   * - scan-part-2
     - partition
     - +0.443
     - +0.092
     - passed
     - 0.29%

Figures are the flow's own reports at the routed stage (``routed_timing.txt``),
with 5% OCV. The chains add about 76 mm of wire between flip-flops in each
partition and 159 mm at the top, where each chain runs the height of the spine
twice. Shift timing was not judged here: the sign-off runs time it in the
``shift`` mode.

Later changes
-------------

The project's chain check on the final layouts found four top chains ending
329 to 393 um from the north edge, against the 180 um the specification allows,
because their strips held no flip-flop near the pins. The sign-off crossings
check then found two chains that reached their partition straight from a
``ring_clk`` lockup latch, a crossing into the partition's ``clk`` input. The
48 northernmost ``clk`` flip-flops outside the synchronizers are now taken first,
two for each chain in strip order, as its first and last element, and the
``ring_clk`` share sits on the way back, just before the last flip-flop. Every
chain now begins and ends within 144 um of the north edge, the flip-flop before
each partition is on ``clk``, and the top has 72 lockup latches.
