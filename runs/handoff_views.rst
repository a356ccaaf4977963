Hand-off views of both levels
=============================

This record is of the hand-off views of release 1.2's layouts, rebuilt in
``build/`` at commit ``6ab01d2`` on 2026-12-23. The final DEFs of both levels
are byte for byte release 1.2's (SHA-256 ``4ad93f5ba764`` for ``cmap_part``,
``f4aa47fe8cbc`` for ``cmap_top``), and ``flow/views.mk``, ``flow/views/`` and
``constraints/`` are unchanged since release 1.2 (``ea535c2``). The partition's
views were built after its whole sign-off run, and the top's views after the
top's whole run, which read the partition's hand-off Liberty and LEF. ``make
views-top`` took 4 min 20 s and ``make views-check`` 4 min 54 s, both with 3
threads. The work tree also held uncommitted changes of other work, none of
which the views read.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - The level's ``final.gds``, copied after a check. At the top, the finishing
       step already merged the partition's layout (``flow/cmap_top/part_gds.py``),
       so ``flow/views/gds_view.py`` (KLayout) compares each of the 213 cells of
       ``cmap_part`` inside the top with the partition's own GDS, shape counts per
       layer and instances, and counts four instances of it.
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers`` on ``final.odb``.
   * - Netlist
     - ``write_verilog`` from the final DEF without fill, tap and decap cells, in
       the extraction session, so that its names are those of the SPEF.
   * - SPEF
     - ``extract_parasitics`` in OpenROAD with the kit's ``rcx_patterns.rules``
       and the technology LEF's cut resistances, once at nominal. The slow and
       fast files scale every capacitance by 1.12 and 0.88 through ``*C_UNIT``.
   * - Liberty
     - ``write_timing_model``, one session a corner, with that corner's libraries
       and SPEF, the level's own SDC with every test input free, propagated
       clocks, and ``set_driving_cell`` made a no-op. The top reads the
       partition's hand-off Liberty of the same corner.
   * - SDC
     - ``write_sdc`` after the mode's SDC is sourced on ``final.odb`` with
       ``clock_tree_built`` set, propagated clocks and all three corners loaded,
       then ``flow/views/handoff_sdc.py``, which drops the writer's stamp and the
       library named in ``set_driving_cell`` and fails on a path, a sourced file,
       a variable or a budget that is not a number.

Parasitics
----------

The hand-off SPEF equals sign-off's. Below the header, each of the six files is
byte for byte the file under ``build/part-signoff/full/parasitics/`` or
``build/top-signoff/full/parasitics/`` of the same corner, and the ``*C_UNIT``
lines agree (1.12, 1 and 0.88 pF). The netlists are byte for byte sign-off's
``layout/final.v``. Sign-off extracts resistance unscaled at every corner, so
the hand-off SPEF does too.

The layout tool's own ``extract_parasitics`` was tried on release 1.0's
partition and was not kept. Against sign-off's nominal SPEF its total
capacitance was 2.9% higher, and the median net differed by 5.8% (19% at the
95th percentile). With its SPEF, functional setup at the slow corner read
0.310 ns against sign-off's 0.419 ns. Extraction therefore runs in the open
OpenROAD, as sign-off's does. That comparison was not repeated on release 1.2.

Slack against sign-off
----------------------

``make views-check`` reads each mode's hand-off SDC into a fresh OpenSTA session
(``flow/views/check_timing.tcl``) with the hand-off netlist and SPEF, and
compares the worst setup and hold slack of every mode and corner with the
figures of sign-off's ``report.json``. It fails beyond 5 ps. The func, capture
and bist modes give the same figures at both levels, and so does the hold of
shift.

=========  ===================  ======  =====  =============  ==============  ===============  ============================================================================
Level      Modes                Corner  Check  Sign-off (ns)  Read-back (ns)  Difference (ps)  Worst endpoint (read-back)
=========  ===================  ======  =====  =============  ==============  ===============  ============================================================================
cmap_part  func, capture, bist  slow    setup  0.655          0.655           +0.0             ``u_buffer.g_contents[8].u_sum_gate.u_gate/GATE``
cmap_part  shift                slow    setup  8.779          8.781           +1.7             ``u_arb.write_enable[1]$_DFF_PN0_/SCD``
cmap_part  all four             slow    hold   0.278          0.276           -1.5             ``update_shift[6]$_DFF_P_/D``
cmap_part  func, capture, bist  fast    setup  1.364          1.364           +0.1             ``u_buffer.g_contents[15].stored_swv[18]$_DFF_P_/SCD``
cmap_part  shift                fast    setup  9.364          9.364           +0.1             ``u_buffer.g_contents[15].stored_swv[18]$_DFF_P_/SCD``
cmap_part  all four             fast    hold   0.084          0.084           -0.1             ``update_shift[6]$_DFF_P_/D``
cmap_top   func, capture, bist  slow    setup  0.372          0.371           -0.8             ``u_interp.g_response[3].u_response_fifo.g_slot[0].value[16]$_DFF_PN0_/SCD``
cmap_top   shift                slow    setup  14.516         14.516          +0.0             ``u_ring.clear_mean[8]$_DFFE_PN0P_/SCD``
cmap_top   all four             slow    hold   0.241          0.242           +0.7             ``u_interp.g_response[3].u_response_fifo.g_slot[6].value[8]$_DFF_PN0_/SCD``
cmap_top   func, capture, bist  fast    setup  2.443          2.443           +0.4             ``u_interp.g_response[3].u_response_fifo.g_slot[0].value[16]$_DFF_PN0_/SCD``
cmap_top   shift                fast    setup  17.519         17.519          +0.0             ``u_ring.sweep_count[13]$_DFFE_PN0P_/SCD``
cmap_top   all four             fast    hold   0.044          0.044           -0.4             ``u_interp.g_response[3].u_response_fifo.g_slot[6].value[8]$_DFF_PN0_/SCD``
=========  ===================  ======  =====  =============  ==============  ===============  ============================================================================

The worst endpoint is the same as sign-off's in every row. The full tables stand
in ``build/h-views/LEVEL/slack_sta.rst``, and those of the layout tool's timer
in ``slack_pnr.rst``.

Differences in the read-back
----------------------------

Release 1.2's record gives the largest differences as 9.4 ps at the partition
and 17.5 ps at the top. This rebuild of the same layouts gives at most 1.7 ps
and 0.8 ps in OpenSTA, and 1.6 ps and 2.5 ps in the layout tool's timer. The
release's tables were not kept, so its two figures could not be traced to a
path. Both are above the 5 ps bound of the OpenSTA tables, which would have
stopped ``make views-check``, so they were not OpenSTA figures of a passing
run.

=========  ===========  ===================  ======  =====  =================================================================================================  =============  ==============  ===============
Level      Timer        Modes                Corner  Check  Endpoint, from                                                                                     Sign-off (ns)  Read-back (ns)  Difference (ps)
=========  ===========  ===================  ======  =====  =================================================================================================  =============  ==============  ===============
cmap_part  OpenSTA      shift                slow    setup  ``u_arb.write_enable[1]$_DFF_PN0_/SCD``, from ``scan_in[0]``                                       8.7793         8.7809          +1.7
cmap_part  OpenSTA      all four             slow    hold   ``update_shift[6]$_DFF_P_/D``, from ``cfg_update_shift[6]``                                        0.2777         0.2762          -1.5
cmap_part  layout tool  shift                slow    setup  ``u_arb.write_enable[1]$_DFF_PN0_/SCD``, from ``scan_in[0]``                                       8.7793         8.7808          +1.6
cmap_top   OpenSTA      func, capture, bist  slow    setup  ``u_interp.g_response[3].u_response_fifo.g_slot[0].value[16]$_DFF_PN0_/SCD``, from ``scan_in[1]``  0.3716         0.3708          -0.8
cmap_top   layout tool  func, capture, bist  slow    setup  ``u_interp.g_response[3].u_response_fifo.g_slot[0].value[16]$_DFF_PN0_/SCD``, from ``scan_in[1]``  0.3716         0.3691          -2.5
=========  ===========  ===================  ======  =====  =================================================================================================  =============  ==============  ===============

To look past the worst figure, an OpenSTA session on the hand-off views listed
the worst path to every endpoint in every path group, and each was matched by
endpoint and startpoint with the slack list in sign-off's timing folder
(``sta.tsv``). This was done for all four modes at the slow and fast corners,
and for func and shift at the typical corner.

==========================================  =====================  ====================
Paths                                       cmap_part, func, slow  cmap_top, func, slow
==========================================  =====================  ====================
register to register, gated slots included  20,188 paths, 0.0 ps   26,329 paths, 0.0 ps
into or out of a partition instance         none                   1,648 paths, 0.0 ps
from an input or to an output               990 paths, 1.7 ps      382 paths, 1.3 ps
==========================================  =====================  ====================

The other modes and corners give the same picture. The largest difference at any
endpoint is 1.7 ps at the partition and 1.3 ps at the top (``tdi`` and ``tms``
paths into ``u_tap``), and 0.9 ps at the typical corner. Every differing path
starts or ends at a port.

The cause is the register that the port budgets count from. The hand-off SDC is
written in one session with all three corners loaded, so each clock's budgets
name one ``-reference_pin`` for every corner, the register whose largest
distance from the mean arrival over the three corners is least. Sign-off times
each corner in a session of its own and takes the register nearest that
corner's mean. The arrival of the two registers (midway between early and late,
from ``sta.tsv``) differs as below, and every port path of that clock and corner
moves by that amount. A later reference register gives an input less setup slack
and more hold slack, and an output the reverse.

=========  =====  ======  =============================================================  ===============================================================  ============================
Level      Clock  Corner  Sign-off's register                                            Hand-off register                                                Hand-off minus sign-off (ps)
=========  =====  ======  =============================================================  ===============================================================  ============================
cmap_part  clk    slow    ``u_buffer.g_contents[14].stored_value[20]``                   ``u_buffer.g_contents[4].stored_value[18]``                      -1.6
cmap_part  clk    fast    ``u_buffer.g_contents[14].stored_value[28]``                   ``u_buffer.g_contents[4].stored_value[18]``                      -0.1
cmap_top   clk    slow    ``u_interp.g_response[3].u_response_fifo.g_slot[0].value[4]``  ``u_interp.g_response[3].u_response_fifo.g_slot[10].value[13]``  +0.7
cmap_top   clk    fast    ``u_interp.g_response[3].u_response_fifo.g_slot[5].value[7]``  ``u_interp.g_response[3].u_response_fifo.g_slot[10].value[13]``  -0.4
cmap_top   tck    slow    ``u_tap.state[0]``                                             ``u_tap.data_shift[123]``                                        -1.2
cmap_top   tck    fast    ``u_tap.data_shift[91]``                                       ``u_tap.data_shift[123]``                                        +1.2
=========  =====  ======  =============================================================  ===============================================================  ============================

The partition's shift setup shows it. Sign-off
(``build/part-signoff/full/timing/shift/slow_1p08V_125C/setup.rpt``)::

    0.0396    0.0012    1.7681 ^ u_buffer.g_contents[14].stored_value[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
             30.0000   31.7681 ^ input external delay
                        8.7793   slack (MET)

The read-back (``build/h-views/cmap_part/check_sta/shift_slow.txt.setup``)::

    0.0018    1.7665 ^ u_buffer.g_contents[4].stored_value[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   30.0000   31.7665 ^ input external delay
              8.7809   slack (MET)

Everything after the input delay agrees to 0.1 ps. The other suspects were
ruled out by the endpoint lists. Paths launched or captured behind the FIFOs'
new per-slot clock gates and the in-flight buffer's gated entries agree, so
clock latency, reconvergence credit, the 5% derates and the parasitics are read
alike. Paths through a partition's Liberty arcs agree, because the top's sign-off
reads the same hand-off Liberty (``signoff/cmap_top.toml``). OpenSTA times the
inputs' ``set_driving_cell`` as sign-off does (``scan_in[1] (in)`` 0.1789 ns in
both).

At the top, the layout tool's timer adds 1.7 ps to the 0.8 ps of the reference
register, because it times the input drivers differently. In the same path it
gives 0.1650 ns at ``scan_in[1] (in)`` against 0.1789 ns, then 0.8075 ns at
``rebuffer22257/X`` against 0.7931 ns, since the driver's output slew differs,
and 0.0494 ns against 0.0523 ns at ``clk (in)``.

The layout tool's timer
-----------------------

Its tables are kept for the record and do not fail ``make views-check``. The
worst figures agree within 2.5 ps, but the endpoint lists of the func mode show
that every output is timed apart from OpenSTA and sign-off. Output setup and
hold slack are both lower at both levels, by 24 to 124 ps at the slow corner and
11 to 56 ps at the fast one. The layout tool counts an output's setup from
the early arrival at its reference register and its hold from the late arrival,
and then gives reconvergence credit for the clock path that the launching
register shares with that register. OpenSTA counts setup from the late arrival
and hold from the early one, without credit. For ``vout_data[1]`` at the slow
corner, OpenSTA gives::

    0.0026   10.7056 ^ u_interp.g_response[3].u_response_fifo.g_slot[10].value[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.2500   10.4556   clock uncertainty
    0.0000   10.4556   clock reconvergence pessimism
    1.0700   slack (MET)

and the layout tool::

    0.0024   10.4485 ^ u_interp.g_response[3].u_response_fifo.g_slot[10].value[13]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   -0.2500   10.1985   clock uncertainty
    0.1347   10.3333   clock reconvergence pessimism
    0.9461   slack (MET)

Sign-off's figure for that output is 1.0693 ns. The amount depends on how much
clock path the launching register shares with the reference register. The
lowest output slack in the layout tool is a hold of 0.103 ns at the partition's
fast corner, 19 ps above the worst hold figure (0.084 ns), so no output sets a
worst figure here. A small change of the layout could make one do so, and
``slack_pnr.rst`` would then show an output about 47 ps from sign-off.

Checks and their bad inputs
---------------------------

``make views-check`` fails when a figure of either level, read with the
hand-off views, is more than 5 ps from sign-off's, or when a figure or
a check result is missing. ``make views-cases`` runs ``tests/cases/views/run.sh``,
in which each check refuses a bad input: an SDC that sources a file and holds
variables (``handoff_sdc.py``), a check result 50 ps off with a missing hold
line (``compare_slack.py``), and a top whose partition cell is empty
(``gds_view.py``, on a GDS that the case script draws). It was run on this
build, and all four cases were refused.

Not checked
-----------

- Release 1.2's own read-back tables were not kept, so its 9.4 ps and 17.5 ps
  could neither be reproduced nor matched to a path. What in the release's run
  differed from this rebuild is not known.
- ``make views`` was not run again for this record. The views are those that
  the build's own ``make views-part`` and ``make views-top`` wrote.
- The endpoint lists of the layout tool's timer were made for the func mode
  only. The typical corner was compared only in the endpoint lists, since
  ``make views-check`` reads the slow and fast corners.
- Pulse-width checks were not compared.
- The hand-off Liberty was not compared arc by arc with the partition's
  netlist, only through the top's paths above.
- No DRC or LVS was run on the GDS views themselves. They are copies of the
  final GDS that each level's sign-off judged, checked cell by cell.
- No netlist with supply pins was written.
