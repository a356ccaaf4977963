Top placement
=============

The top was synthesized with the four partitions as black boxes, taken from
the placed partition's abstract (LEF, and Liberty for each corner written in a
session of its own), and placed on a 3058.56 x 2740.50 um die at the slow
corner with ideal clocks.

The first placement of this run timed ``scan_en`` at 8 ns in the flow's own
SDC, which leaves ``scan_en`` free so that the flow repairs shift paths. The
path from ``scan_en`` into each partition failed by up to 0.43 ns, because the
partition abstract gives its ``scan_en`` pin about 2.3 ns of setup (the pin fans
out to every scan flip-flop inside). In every sign-off mode ``scan_en`` is held
by case analysis except shift, where ``clk`` has 40 ns, so the flow SDC gives
``scan_en`` five ``clk`` cycles, one shift period. After that the placed WNS was
+0.120 ns with TNS 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - own cells at synthesis
     - 30,917 (480,492 um2)
   * - flip-flops, scan flip-flops
     - 5,102, 4,826 (the 276 on ``tck`` stay plain)
   * - placed instances, partitions included
     - 34,124
   * - WNS, TNS at placement
     - +0.120 ns, 0
   * - worst hold at placement (fast corner)
     - +0.069 ns

The floorplan check (``scripts/check_floorplan_top.py``) and ``signoff run
--early`` passed (lock, exceptions 3 of 3, constrained 33 of 33, sdc 40 of 40).
Global routing, the clock tree and everything after were not run.

Worst path of the clk group after the change (the worst slack of all groups is +0.120 ns), from the placed timing report::

    vin_valid (in), input external delay                           3.200
    ... ray generator input logic ...
    u_ray_gen.vin_ready$_DFF_PP0_ (sg13g2_sdfrbpq_2), arrival      7.243
    clock uncertainty -0.250, library setup time -0.351            7.399
    slack (MET)                                                    0.156

``scripts/check_floorplan_top.py`` was seen to fail on a copy of the placed DEF
with ``u_part_ne`` placed N instead of MY, and on the 1.26 aspect ratio of an
earlier ``LANES`` = 2 outline.
