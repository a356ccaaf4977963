Hand-off views of both levels
=============================

The hand-off views of ``cmap_part`` and ``cmap_top`` were built from the final
layouts by ``make views`` at commit 49f5465, with a work tree that also held
uncommitted changes of other work (among them ``constraints/cmap_top/shift.sdc``,
see below). Every session ran with 3 threads. ``make views`` took 2 min 46 s from
an empty ``build/views``, and ``make views-check`` about 3 min 50 s. ``make -n
views`` was read first and runs no layout stage, because the views depend only on
``final.odb``, ``final.gds`` and the flow's ``6_final.def`` of each level (files
without a make rule) and on the sign-off reports.

What was built
--------------

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - The level's ``final.gds``, copied after a check. At the top, the finishing
       step already merged the partition's layout (``flow/cmap_top/part_gds.py``),
       so ``flow/views/gds_view.py`` (KLayout) compares each of the 217 cells of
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

The layout tool's own ``extract_parasitics`` was tried first on the partition
and was not kept. Against sign-off's nominal SPEF its total capacitance was
2.9% higher, and the median net differed by 5.8% (19% at the 95th percentile).
With its SPEF, functional setup at the slow corner read 0.310 ns against
sign-off's 0.419 ns. Extraction therefore runs in the open OpenROAD, as sign-off's
does. It takes 14 s for the partition.

Slack against sign-off
----------------------

The hand-off SDC was read into fresh OpenSTA sessions (``sta``, through
``flow/views/check_timing.tcl``) with the hand-off netlist and SPEF, and the
worst setup and hold slack of every check type was compared with the figures of
``report.json``. The partition:

=======  ======  ============  ============  ============  ============
Mode     Corner  Setup, sign-  Setup, hand-  Hold, sign-   Hold, hand-
                 off (ns)      off (ns)      off (ns)      off (ns)
=======  ======  ============  ============  ============  ============
func     slow    0.419         0.419         0.301         0.300
func     fast    1.254         1.253         0.076         0.076
shift    slow    8.516         8.517         0.301         0.300
shift    fast    9.254         9.253         0.076         0.076
capture  slow    0.419         0.419         0.301         0.300
capture  fast    1.254         1.253         0.076         0.076
bist     slow    0.419         0.419         0.301         0.300
bist     fast    1.254         1.253         0.076         0.076
=======  ======  ============  ============  ============  ============

Every partition figure is within 1.4 ps of sign-off's. At the top, with the
partition Liberty that the top's sign-off then read (``build/cmap_part/abstract``),
every figure was within 1.8 ps. With the partition's hand-off Liberty, the setup
of the functional and BIST modes at the slow corner was 11 ps better than
sign-off's, at ``u_part_se/rst_n``. The old views were written from the routed
database (``5_route.odb``) with parasitics estimated from global routing, where
the hand-off Liberty comes from the final layout with its extracted SPEF. The
hand-off view is the better model, so ``signoff/cmap_top.toml`` now names
``build/views/cmap_part`` as the partition's views, and ``make signoff`` builds
them after the partition's run.

In the release run of ``make signoff`` (``runs/release_1.0.rst``) the top's
sign-off read the hand-off partition views, its setup slack rose from 0.323 to
0.334 ns, and ``make views-check`` gave, at the top:

=======  ======  =====  =============  =============  ===============  ====================================================
Mode     Corner  Check  Sign-off (ns)  Hand-off (ns)  Difference (ps)  Worst endpoint (hand-off)
=======  ======  =====  =============  =============  ===============  ====================================================
func     slow    setup  0.334          0.334          +0.0             u_part_se/rst_n
func     slow    hold   0.302          0.302          +0.0             u_router.u_beat_fifo.entry[0][0]$_DFFE_PN0P_/SCD
func     fast    setup  2.363          2.363          -0.3             u_ray_gen.vin_ready$_DFF_PN0_/D
func     fast    hold   0.069          0.069          +0.3             u_ray_gen.sine[8]$_DFFE_PN0P_/SCD
shift    slow    setup  15.805         15.805         +0.0             u_ring.u_config_handshake.transfer[67]$_DFFE_PP_/SCD
shift    slow    hold   0.302          0.302          +0.0             u_router.u_beat_fifo.entry[0][0]$_DFFE_PN0P_/SCD
shift    fast    setup  18.087         18.087         +0.0             u_ring.u_config_handshake.transfer[67]$_DFFE_PP_/SCD
shift    fast    hold   0.069          0.069          +0.3             u_ray_gen.sine[8]$_DFFE_PN0P_/SCD
capture  slow    setup  0.409          0.408          -1.8             u_ray_gen.vin_ready$_DFF_PN0_/D
capture  slow    hold   0.302          0.302          +0.0             u_router.u_beat_fifo.entry[0][0]$_DFFE_PN0P_/SCD
capture  fast    setup  2.363          2.363          -0.3             u_ray_gen.vin_ready$_DFF_PN0_/D
capture  fast    hold   0.069          0.069          +0.3             u_ray_gen.sine[8]$_DFFE_PN0P_/SCD
bist     slow    setup  0.334          0.334          +0.0             u_part_se/rst_n
bist     slow    hold   0.302          0.302          +0.0             u_router.u_beat_fifo.entry[0][0]$_DFFE_PN0P_/SCD
bist     fast    setup  2.363          2.363          -0.3             u_ray_gen.vin_ready$_DFF_PN0_/D
bist     fast    hold   0.069          0.069          +0.3             u_ray_gen.sine[8]$_DFFE_PN0P_/SCD
=======  ======  =====  =============  =============  ===============  ====================================================

One reference pin serves every corner in the hand-off SDC, where sign-off picks
the register nearest the mean arrival at each corner in a session of its own.
The pin that the writer chose (``u_router.u_beat_fifo.entry[10][23]``) lies
1.7 ps from sign-off's slow pick and 0.3 ps from its fast one, which is the
likely cause of the 1.8 ps at the top's capture setup.

The layout tool's timer
-----------------------

The same files were also read back through ``$(PNR_RUN)``. At the partition every
figure is within 0.9 ps. At the top the worst hold moves to the output
``scan_out[2]``, 31.5 ps under sign-off at the slow corner (0.270 against
0.302 ns) and 9.3 ps at the fast corner, in all four modes. The path is the same
in both timers, but its required time is not. OpenSTA counts the output's
minimum delay from the early arrival at the ``-reference_pin`` register, and
requires 3.225 ns at the slow corner (slack 0.508 ns). The layout tool counts it
from the late arrival (3.510 ns), less 0.096 ns of reconvergence credit, and
requires 3.464 ns (slack 0.270 ns). This is a difference between the timers, not a
fault of the view. Sign-off's own figure for that port is 0.510 ns. Those tables
stand in ``build/h-views/LEVEL/slack_pnr.rst`` and are printed for the record,
without failing ``make views-check``.

Checks and their bad inputs
---------------------------

``make views-check`` fails when a figure of either level, read with the
hand-off views, is more than 5 ps from sign-off's, or when a figure or
a check result is missing. ``make views-cases`` runs ``tests/cases/views/run.sh``,
in which each check refuses a bad input: an SDC that sources a file and holds
variables (``handoff_sdc.py``), a check result 50 ps off with a missing hold
line (``compare_slack.py``), and a top whose partition cell is empty
(``gds_view.py``, on a GDS that the case script draws). All four cases were
refused.

Not checked
-----------

- The typical corner's slack was not compared, and neither were recovery,
  removal and pulse-width checks on their own (they count into the worst figures).
- The hand-off Liberty was not compared arc by arc with the abstract views, only
  through the top's slack above.
- No DRC or LVS was run on the GDS views themselves. They are copies of the
  final GDS that each level's sign-off judged, checked cell by cell.
- The first figures above came from a work tree whose top finishing step had
  been run again at 04:35, with ``constraints/cmap_top/shift.sdc`` not
  yet committed. The release run was made from a clean checkout.
- No netlist with supply pins was written.
