Final layout checks and the top's equivalence proof
===================================================

The sections after Release 1.3 record the runs of release 1.1, on two sets of
final DEFs named there.

Release 1.3
-----------

``make part-final-check`` on release 1.2's partition, which release 1.3 keeps,
and ``scripts/check_final.py`` on the ECO's top (``build/eco1/top/final.def``),
both built at ``49840c6`` with the ECO stage as committed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Partition
     - Top (ECO 1)
   * - standard cells, fill and decap aside
     -
     - 28,573
     - 25,200 (25,193 in release 1.2)
   * - utilization, cells and macros over the core
     - 66% within 2 points
     - 66.90%
     - not held at the top
   * - channel width, between partitions and at the die edge
     - 20 um
     - not held in a partition
     - 18.90 um and 9.60 um
   * - spine width
     - reported
     -
     - 345.60 um
   * - hold buffers, share of the cell area
     - under 2%
     - 123 cells, 1,667 um2, 0.30%
     - 14 cells, 123 um2, 0.02%
   * - faults
     - 0
     - 0
     - 0

The ECO added no hold buffer and changed neither the channels nor the spine.

The project's checks of the final layouts were run on two sets of final DEFs,
each copied out of ``build/`` into a private build folder first, so every
figure below belongs to the files named here. Set A is the unstitched layout of
commit ``8d8a1d3`` (partition ``final.def`` of 2026-12-22 21:48, top
``final.def`` of 2026-12-22 22:37). Set B is the stitched layout of commit
``e2ef274`` (partition ``final.def`` of 2026-12-23 00:08, top ``final.def`` of
2026-12-23 00:29, ``scan/cmap_part.chains`` of 00:08 and
``scan/cmap_top.chains`` of 00:28). The chain checks need set B, since set A
has no chains.

The scripts are ``scripts/check_final.py`` (utilization, channels, hold
buffers), ``scripts/check_chains.py`` (chain definitions and the layout behind
them) and ``scripts/test_final_checks.sh`` (bad inputs). The proof of the top is
``make top-equiv`` in ``tools/equivalence.mk``. Each script takes 2 to 8 s on
one thread, the bad-input runs 40 s, and every equivalence run was made with two
threads.

Utilization, channels and hold buffers
--------------------------------------

Cell area is the LEF area of every placed standard cell except the kit's
``CORE SPACER`` cells (``sg13g2_fill_*`` and ``sg13g2_decap_*``). The kit has
no tap or end-cap cells, and the check would leave out ``CORE WELLTAP`` and
``ENDCAP`` cells too. Antenna diodes count as cells. The core is the bounding
box of the DEF's rows, which gives the flow's ``CORE_AREA`` of the partition
(1,777,341 um2). A hold buffer is an instance named ``holdN``, the name that the
flow's timing repair gives it, or any ``sg13g2_dlygate*`` cell under another
name (there were none).

The specification states 66% utilization without a band. The check allows
66 +- 2 points, the band that ``check_floorplan.py`` holds the placed partition
to, because the final stage adds the clock tree, hold buffers and antenna
diodes to the placed cells (20,427 um2 or 1.1 points between run
``part-place-7`` and set A). The specification should state the band it means.

The channels are the gaps from each side of each partition to the nearest
partition that faces it, or else to the die edge. The gap between the two
partition columns is the spine, which holds the top's own cells, and is
reported but not held to the channel limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Set A
     - Set B
   * - partition cell area
     - 
     - 597,431 um2
     - 595,842 um2
   * - partition utilization (cells and 600,410 um2 of SRAM)
     - 66 +- 2%
     - 67.40%
     - 67.31%
   * - partition hold buffers
     - 2% of cell area
     - 132, 1,727 um2, 0.29%
     - 128, 1,755 um2, 0.29%
   * - top cell area
     - 
     - 592,993 um2
     - 594,067 um2
   * - top channels
     - 20 um
     - 9.60 um (edges), 18.90 um (between rows and north and south)
     - the same
   * - spine
     - 
     - 360.00 um
     - 360.00 um
   * - top hold buffers
     - 2% of cell area
     - 22, 163 um2, 0.03%
     - 84, 704 um2, 0.12%

All four runs passed.

Scan chains
-----------

``check_chains.py`` reads both definition files and holds them to the rules of
the specification's Test section: six partition segments that differ by at most
one flip-flop and end in a ``sg13g2_dllrq_1`` lockup latch, 24 top chains within
1% of each other, each through segment ``i mod 6`` of partition ``i / 6`` with a
declared length equal to the partition's, a lockup latch on the launching clock
at every change of clock and before every segment, first and last elements that
are flip-flops on ``clk`` or ``ring_clk``, no register of ``u_tap`` and no
flip-flop in two chains. The last flip-flop of a chain or a segment must not be
a synchronizer's first stage. These are the ``stage`` registers of every
``cmap_sync`` instance found in the RTL of ``design.json`` (ten at the top,
such as ``u_ring.u_need_sync.stage$_DFF_PP0_``, none in the partition).

With the DEFs it also finds every element in its level's layout, traces each
clock pin back through buffers, inverters and clock gates to a port (a clock
through any other cell fails), requires a rising edge at each end of a top
chain and lockup latches that are open while their clock is low, and traces
every link back from the scan input (``SCD``, or the latch's ``D``, or the
partition pin) through buffers and inverters to the element before it. A link
that inverts fails. Every flip-flop of the layout on ``clk`` or ``ring_clk``
must be a scan flip-flop in exactly one chain.

The specification gives no figure for "beside the north pins". The pins sit
over the middle of the spine, and the check takes the north end of the spine,
to a depth of half its width, as the region beside them: a chain end must lie
within 180 um of the north edge in set B, from the partition placements and the
abstract's width. The specification should state the figure it means.

.. list-table:: Chains of set B
   :header-rows: 1

   * - Figure
     - Result
   * - partition segments
     - 772, 773, 773, 772, 773, 773 flip-flops
   * - top chains
     - 973 to 974 flip-flops, 0.10% apart
   * - lockup latches
     - 6 in the partition, 72 at the top (48 on ``clk``, 24 on ``ring_clk``)
   * - scan flip-flops in chains
     - 4,636 of 4,636 (partition), 4,826 of 4,826 (top); 276 top
       flip-flops on ``tck`` left out
   * - links traced
     - every one, none inverted
   * - elements resized since stitching
     - 73 (partition), 92 (top), drive strength only
   * - chain ends from the north edge
     - up to 393.1 um, limit 180.0 um

The check fails on set B with four faults::

    FAIL top chain 7: u_ring.cfg_bin_step[6]$_DFFE_PP0P_ lies 370.4 um from the north edge, more than 180.0 um
    FAIL top chain 9: u_ring.cfg_bin_step[1]$_DFFE_PP0P_ lies 389.3 um from the north edge, more than 180.0 um
    FAIL top chain 17: u_interp.g_response[3].u_response_fifo.entry[1][0]$_DFFE_PP0P_ lies 328.9 um from the north edge, more than 180.0 um
    FAIL top chain 18: u_ring.cfg_clear_mean[0]$_DFFE_PP0P_ lies 393.1 um from the north edge, more than 180.0 um

The other 20 chains end within 178 um, and every chain begins within 61 um. In
chains 7, 9, 17 and 18 every flip-flop after the partition segment lies 325 um
or more from the north edge, so no order of that part can end nearer. The
stitching has to give these chains flip-flops near the north edge. This is not
fixed here. ``check_chains.py`` reports such ends as pending, not failed, while
``signoff/pending`` lists the key ``scan-chain-ends``, which it does not now.

Equivalence of the top
----------------------

The reference is written from ``design.json``'s files with ``LANES`` = 1 and
``cmap_part`` as a black box, so the four partitions are compared at their pins
on both sides, as the partition's own proof covers their inside. The scan
outputs are taken off both sides, ``scan_en`` and ``scan_in`` are held at 0,
and the clocks are ``clk``, ``ring_clk`` and ``tck`` with the control rule off.
Two additions to ``tools/equivalence.sh`` were needed:

* The stitching drives each partition's ``scan_in`` pins from a lockup latch,
  where the RTL takes them from the ``scan_in`` ports. With ``scan_en`` low
  these pins carry nothing, so the netlist copy ties them low (``tie=``).
  Without it the stitched netlist of set B was reported unequal at
  ``u_part_sw.scan_in[2]``, with the lockup latches as suspects.
* The top's synthesis stages instantiate ``cmap_part`` undeclared, so the
  checker read none of them as hints. The declarations of the boxes are added
  to each copied stage.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Checker wall time
   * - top, set A
     - equivalent (22 outputs, 596 partition pins)
     - 11.7 s
   * - top, set B
     - equivalent (22 outputs, 596 partition pins)
     - 10.3 s, 11.4 s on a second run
   * - top, set B, partition scan inputs not tied
     - not equivalent, ``u_part_sw.scan_in[2]``
     - 75 s
   * - top, set A, first ``sg13g2_nand2_1`` made ``sg13g2_nor2_1``
     - not equivalent, suspect ``_25966_`` (``make top-equiv-fault``)
     - 81 s
   * - top, set B, the same change
     - not equivalent, suspect ``_26121_``
     - 127 s
   * - top of the spare-cell base (release 1.4), first ``sg13g2_nand2_1`` made
       ``sg13g2_nor2_1``
     - undecided (exit 2), so the case no longer showed a failure
     -
   * - the same top, port buffer of ``vout_data[0]`` made an inverter (the
       case as it now stands, ``make top-equiv-fault``)
     - not equivalent (exit 1)
     -
   * - partition, set B (``make part-equiv``)
     - equivalent
     - 14.2 s

The proof holds in functional mode only. Shift and capture, the scan outputs,
glitches and clock-domain crossings (control rule off) are not covered by it.

Bad inputs
----------

``scripts/test_final_checks.sh`` applies each edit in
``tests/cases/final_checks/`` to its file and requires the check to exit 1
with the text on the edit's ``expect`` line. The hand-made ``part.chains`` and
``top.chains`` must pass as written. They did, and all 28 cases failed as
expected on set B.

.. list-table::
   :header-rows: 1

   * - Case
     - Applied to
     - Seen
   * - ``part_unequal``, ``part_no_lockup``, ``part_length``,
       ``part_unread``, ``part_no_end``
     - ``part.chains``
     - segments 3 to 5 long; last element not a lockup latch; declared
       length wrong; unread line; chain started inside another
   * - ``top_unbalanced``, ``top_missing_chain``, ``top_wrong_segment``,
       ``top_segment_length``, ``top_duplicate``
     - ``top.chains``
     - chains 12.5% apart; chain 23 missing; wrong segment; segment length
       not the partition's; flip-flop in two chains
   * - ``top_no_segment_lockup``, ``top_no_clock_lockup``,
       ``top_lockup_clock``, ``top_lockup_cell``
     - ``top.chains``
     - no lockup before a segment; none between ``ring_clk`` and ``clk``;
       lockup on the capturing clock; lockup of the wrong cell
   * - ``top_tap``, ``top_tck_end``, ``top_sync_end``, ``top_lockup_end``,
       ``top_ring_start``
     - ``top.chains``
     - TAP register; last flip-flop on ``tck``; last flip-flop a
       synchronizer's first stage; chain ending or starting on a latch
   * - ``layout_part_macros``
     - partition ``final.def``
     - utilization 33.52% without the SRAMs
   * - ``layout_top_channel``, ``layout_top_hold``, ``layout_top_truncated``
     - top ``final.def``
     - 37.80 um channel; hold buffers 5.57% of cell area; no ``END DESIGN``
       line
   * - ``layout_top_plain_flop``
     - top ``final.def``
     - a flip-flop on ``clk`` that is not a scan flip-flop
   * - ``layout_part_link``, ``layout_part_lockup``
     - ``scan/cmap_part.chains``
     - links traced to the wrong flip-flops; ``scan_out[0]`` driven from a
       latch that the file leaves out
   * - ``layout_top_missing``, ``layout_top_clock``
     - ``scan/cmap_top.chains``
     - scan flip-flop in no chain; flip-flop on ``clk`` listed on
       ``ring_clk``
   * - ``equiv_fault``
     - top ``6_final.v``
     - not equivalent (table above)

Not run
-------

The make targets and CI steps for these checks are not in the ``Makefile`` or
``scripts/ci_test.sh`` yet, and CI does not build the top's final stage, which
they need. The chain checks were not run on set A, which has no chains. A clock
that passes through a cell other than a buffer, an inverter or a clock gate
cannot be traced and fails the check, and none was found.
