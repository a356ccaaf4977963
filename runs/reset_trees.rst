Reset and scan-enable trees
===========================

In release 1.1 the released resets and ``scan_en`` were buffered by repair
wherever it chose. At the top the core reset reached its 4,564 loads through 6
to 22 buffers, most of them ``sg13g2_buf_1``, and its release into the
partitions' ``rst_n`` was the worst setup path of the routed top::

    Startpoint: u_reset_sync_core.u_release.sync_out$_DFF_PN0_
    Endpoint: u_part_se (rising edge-triggered flip-flop clocked by clk)
         8    0.048    0.162    0.267    6.958 ^ rebuffer5681/X (sg13g2_buf_2)
         9    0.049    0.163    0.285    7.243 ^ rebuffer5677/X (sg13g2_buf_2)
                           -1.418    7.760   library setup time
                                         0.516   slack (MET)

The 1.418 ns of setup at the pin is the partition's own reset distribution, 6 to
15 buffers deep. ``scan_en`` loads saw up to 0.99 ns of transition at the top
and 0.70 ns in the partition.

Fix
---

Both levels now build the trees in ``PRE_RESIZE_TCL`` (``reset_trees.tcl`` of
each level, with the procedures in ``flow/buffer_tree.tcl``), after global
placement and before repair. The hook removes the buffers and inverter pairs
between each source and its loads and builds, from the loads up:

- leaves of ``sg13g2_buf_8``, each driving at most eight registers clustered
  within 50 um, so that they stay within about 60 um once legalized, and one
  leaf for each clock gate;
- branch levels of ``sg13g2_buf_8``, up to eight each and twice the reach of the
  level below, until at most 64 nodes are left;
- trunk taps of ``sg13g2_buf_16`` on the trunk line, 10 um inside the port edge
  of the partition or on the middle of the spine, each taking the branches
  within 150 um of it along the line;
- the root, an ``sg13g2_buf_16`` beside the source (the port, or
  ``u_reset_sync_core.u_bypass`` and ``u_reset_sync_ring.u_bypass``).

The root drives the taps within 1,000 um of it in the partition and 800 um at
the top. A tap farther out is driven by the tap before it, since one buffer
driving the whole spine left 1 to 2 ns of transition at the far taps with
placement parasitics. Each branch buffer is moved halfway between its driver
and its loads, so that the hop from the trunk line to a far cluster is shared
among the branch levels. The nets and buffers are marked dont_touch, so repair
and hold repair leave them.

The tree builder moves the clock gates, so ``POST_CTS_TCL`` moves their leaves
beside them again before legalization. The top's antenna hook lifts dont_touch
while it joins a diode to a tree net, because the database refuses new
connections to such a net (ODB-0373).

Results
-------

``make part-trees`` and ``make top-trees`` (``flow/tree_report.tcl``) read the
layout with both corners' Liberty. The partition is compared after detailed
routing with extracted parasitics, and the top at global routing, the last
stage of which the release database was kept. Transition is the worst at a load
at the slow corner. Release slack is recovery or setup at the slow corner and
removal or hold at the fast corner, over every path through the source.
``scan_en`` is timed as the flow's SDC leaves it, with the partition's half-period
port budget and the top's five-cycle multicycle.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Build
     - Buffers
     - Levels
     - Insertion (ns)
     - Transition (ns)
     - Release or setup (ns)
     - Removal or hold (ns)
   * - ``cmap_part``
     - ``rst_n``
     - 1.1
     - 64
     - 6 to 15
     - 2.616
     - 0.349
     - +0.596
     - +0.223
   * -
     -
     - trees
     - 92
     - 4
     - 0.763
     - 0.074
     - +2.544
     - +0.187
   * - ``cmap_part``
     - ``scan_en``
     - 1.1
     - 987
     - 3 to 14
     - 2.316
     - 0.703
     - +0.443
     - +0.138
   * -
     -
     - trees
     - 796
     - 5
     - 1.042
     - 0.067
     - +1.679
     - +0.257
   * - ``cmap_top``
     - core ``rst_n``
     - 1.1
     - 790
     - 6 to 22
     - 4.927
     - 0.453
     - +0.321
     - +0.586
   * -
     -
     - trees
     - 743
     - 5 to 8
     - 1.514
     - 0.074
     - +3.398
     - +0.502
   * - ``cmap_top``
     - ``ring_rst_n``
     - 1.1
     - 25
     - 0 to 4
     - 1.631
     - 0.360
     - +35.610
     - +0.292
   * -
     -
     - trees
     - 27
     - 4
     - 0.610
     - 0.064
     - +34.830
     - +0.452
   * - ``cmap_top``
     - ``scan_en``
     - 1.1
     - 809
     - 4 to 16
     - 4.350
     - 0.990
     - +28.739
     - +0.176
   * -
     -
     - trees
     - 793
     - 5 to 12
     - 2.006
     - 0.070
     - +31.446
     - +0.225

Inside the trees no buffer input sees more than 0.16 ns in the partition or
0.23 ns at the top, and no net drives more than eight loads. After routing every
load lies within 61 um of its leaf in the partition, and within 60 um at the top
but for one leaf beside the north edge, which legalization moved 25 um away from
its loads (74 um, measured along x plus y). The routed top gives the same picture
(core reset 1.477 ns, 0.072 ns, +3.485 ns and +0.503 ns). The partition's
``rst_n`` pin now asks for -0.26 to +0.27 ns of setup in its slow view, against
1.37 to 1.81 ns, and the top's release into the partitions has 4.26 ns of slack::

         7    0.399    0.169    0.244    4.121 ^ core_reset_root/X (sg13g2_buf_16)
         3    0.102    0.065    0.275    4.396 ^ core_reset_trunk_4/X (sg13g2_buf_16)
         9    0.067    0.071    0.181    5.351 ^ core_reset_leaf_124/X (sg13g2_buf_8)
                       0.071    0.001    5.352 ^ u_part_se/rst_n (cmap_part)
                                         4.262   slack (MET)

Whole-design slack from the stage reports:

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Build
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
     - Cell area (um2)
   * - ``cmap_part``, routed
     - 1.1
     - +0.443
     - +0.314
     - +1.238
     - +0.092
     - 595,842
   * -
     - trees
     - +0.714
     - +0.286
     - +1.324
     - +0.080
     - 605,023
   * - ``cmap_top``, global routing
     - 1.1
     - +0.321
     - +0.273
     - +2.380
     - +0.073
     - 593,735
   * -
     - trees
     - +0.469
     - +0.246
     - +2.450
     - +0.070
     - 618,494
   * - ``cmap_top``, routed
     - 1.1
     - +0.516
     - +0.266
     - +2.393
     - +0.071
     - 593,746
   * -
     - trees
     - +0.510
     - +0.284
     - +2.451
     - +0.082
     - 618,500

The top's worst setup path is now in the interpolator
(``u_interp.g_lane[0].x_fraction_y[0]`` to ``mean_result[14]``). The worst hold
paths at the fast corner are port inputs into registers, as before, and no tree
path is among them. The partition's slack and electrical groups of sign-off
pass, with +0.731 ns of setup and +0.052 ns of hold (``cfg_update_shift[1]`` to
``update_shift[1]`` at the fast corner), against +0.419 ns and +0.076 ns at
release 1.1.

Side effects and what was not run
---------------------------------

- The trees' cells take 21,228 um2 in the partition and 37,389 um2 at the top,
  against 7,662 um2 and 11,902 um2 of repair's buffers. The partition's final
  utilization rises from 67.3% to 67.8%, close to the 68% that the floorplan
  allows.
- The new partition views change the top's synthesis and placement, so the
  top's chain order changed. ``scan/cmap_top.chains`` was taken from the placed
  top and ``scan/final`` rewritten by ``make test-files``. The patterns did not
  change.
- Before the clock tree the top's worst setup path, with ideal clocks, is
  -0.351 ns (``vin_valid`` to ``u_ray_gen.vin_ready``), against -0.034 ns. It is
  met from the tree on.
- The layout checks, both route checks, equivalence at both levels, the chain
  and test-file checks and the four netlist simulations pass. Whole sign-off,
  the top's sign-off on new hand-off views, flat timing and the shift-hold scope
  were not run.

On the recovered RTL and the new outlines
-----------------------------------------

The figures above were taken on release 1.1's RTL and outlines, before the size
recovery. With the recovered RTL, the new clock trees and the new outlines
(commit ``b275a00``), ``make part-trees top-trees`` on the routed layouts gives:

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Loads
     - Buffers
     - Levels
     - Insertion (ns)
     - Transition (ns)
     - Release or setup (ns)
     - Removal or hold, fast (ns)
   * - ``cmap_part``
     - ``rst_n``
     - 291
     - 124
     - 4
     - 0.796
     - 0.069
     - +2.577
     - +0.194
   * - ``cmap_part``
     - ``scan_en``
     - 4,726
     - 867
     - 5
     - 1.044
     - 0.071
     - +1.768
     - +0.248
   * - ``cmap_top``
     - core ``rst_n``
     - 4,001
     - 674
     - 5 to 11
     - 1.775
     - 0.072
     - +1.806
     - +0.496
   * - ``cmap_top``
     - ``ring_rst_n``
     - 165
     - 44
     - 4 to 6
     - 1.091
     - 0.066
     - +35.223
     - +0.522
   * - ``cmap_top``
     - ``scan_en``
     - 4,355
     - 786
     - 5 to 11
     - 1.791
     - 0.073
     - +31.385
     - +0.251

Every load stays under the 0.4 ns transition target. The core reset has fewer
loads than before (4,001 against 4,564), because the top's FIFOs are 13 deep in
place of 16.
