Flat timing across the hierarchy
================================

The method below was first run for release 1.0, whose figures the later
sections keep. In release 1.3, ``make eco1-flat-timing`` timed the ECO's top
with release 1.2's partitions: setup +0.328 ns (top, func, capture and bist),
hold +0.040 ns (top, fast), no failing endpoint, and a worst ``clk`` arrival
of 2.679 ns at a register (``runs/release_1.3.rst``). The base gave +0.326 ns
and +0.040 ns.

Sign-off times the top with the partition's Liberty views, so no path inside a
partition and no clock skew across its boundary is seen at the top.
``make flat-timing`` (``flow/flat.mk``) times ``cmap_top`` and its four
``cmap_part`` copies as one design. ``scripts/flat_timing.tcl`` links the
top's final netlist with the partition's, reads the top's parasitics and then
the partition's on each copy with ``read_spef -path``, and reads
``constraints/cmap_top/MODE.sdc`` from the project root. One timing analysis
session is made for each of the four modes at the slow and the fast corner,
each with the cell and SRAM Liberty of its corner alone.
``scripts/flat_timing.py`` tables the sessions against both levels' sign-off
figures.

The check fails (exit 1) on negative setup or hold slack at an endpoint that
no ``flat_timing`` row of ``signoff/pending`` lists, on a ``flat_timing`` row
that covers no failing endpoint, on an unconstrained endpoint, on a driver
without parasitics, on an SDC object that matches nothing, and on any error.
A pending row is ``flat_timing``, an endpoint pin pattern (``*`` allowed) and
the reason. Recovery and removal count as setup and hold. A missing input
stops make before any session starts, and a session that ends early leaves
no report, which the table then refuses.

Inputs
------

The netlists and parasitics are those that sign-off writes for its own timing
runs, ``OUT/layout/final.v`` and ``OUT/parasitics/CORNER.spef`` of each level,
copied with their dates into ``build/flat/inputs`` before the sessions start.
Their extraction is made per corner. The flow's ``6_final.spef`` was not used,
because the flow's ``6_final.v`` lacks the antenna diodes that its SPEF names
(848 at the top), and because it holds one nominal extraction for all corners.

.. list-table::
   :header-rows: 1

   * - Set
     - Level
     - Sign-off run
     - Netlist written
     - Parasitics written
   * - unstitched
     - top
     - ``top-signoff/timing`` (timing groups)
     - 2026-12-22 23:04:28, SHA-256 ``4e1f11c53a5c``
     - 23:04:42
   * - unstitched
     - partition
     - ``part-signoff/record`` (whole run)
     - 2026-12-22 22:34:30, SHA-256 ``2393c1d7bb6c``
     - 22:34:58 to 22:35:10
   * - stitched
     - top
     - ``signoff run signoff/cmap_top.toml --only slack``
     - 2026-12-23 00:57:50, SHA-256 ``021987b7cb91``
     - 00:58:06
   * - stitched
     - partition
     - ``part-signoff/full`` (whole run)
     - 2026-12-23 00:29:00, SHA-256 ``631ce1b36ace``
     - 00:29:13

The unstitched set comes from the top's final layout of 2026-12-22 22:37 and
the partition's of 21:48. The stitched set comes from the top's final layout
of 2026-12-23 00:55, built on the partition views of 00:08, and the
partition's final layout of 00:08, with the scan chains stitched at both
levels. No whole or timing sign-off run of the stitched top existed, so its
netlist, parasitics and slack figures come from a run of the slack check
alone in a folder of its own (3 min 37 s with three jobs)::

    signoff run signoff/cmap_top.toml -j 3 --only slack --out /var/cache/cmap/flat/signoff/top-stitched
    PASS  slack        96 of 96 items passed, 216 s
    figures: period_ns=8 setup_slack_ns=0.44373 hold_slack_ns=0.04467

The stitched set was timed with::

    make flat-timing FLAT_TOP_RUN=/var/cache/cmap/flat/signoff/top-stitched

and the unstitched set with ``FLAT_TOP_RUN`` and ``FLAT_PART_RUN`` set to
copies of the two runs named above. ``FLAT_BUILD`` placed the results outside
the shared build folder. The eight sessions took 28 to 36 s each with three
threads, 4 min 10 s in all.

Constraints
-----------

The mode files name only the top's ports, nets of the top and leaf pins, and
every object matched in every flat session. The only constraint warning is
the one that sign-off also gives, from the shift mode's hold cut::

    [WARNING STA-1551] constraints/cmap_top/shift.sdc line 15, set_false_path: no path can end at '_25964_/D' or at 104 more of the list.

``get_pins */D`` there matches the top's own flip-flops only, not those inside
a copy. No ``ring_clk`` path ends in a partition, so the cut means the same
flat as with the views. The port budgets count from the mean ``clk`` arrival,
which in the flat sessions includes the partitions' registers, whereas
the views leave them out. The means differ by 11 to 57 ps (see below).
``check_setup`` reports the three reset inputs without an input delay, which
``set_max_delay`` bounds instead. No endpoint is unconstrained.

Results
-------

Every mode passes at both corners, with no failing endpoint and no pending
row. The table gives the stitched set, beside the slack of the top's sign-off,
which times the copies by their views, and of the partition's own sign-off.

.. list-table:: Worst slack, stitched set (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Flat setup
     - Flat hold
     - Top sign-off setup
     - Top sign-off hold
     - Partition sign-off setup
     - Partition sign-off hold
   * - func, capture, bist
     - slow
     - +0.418
     - +0.202
     - +0.444
     - +0.272
     - +0.419
     - +0.301
   * - func, capture, bist
     - fast
     - +2.484
     - +0.038
     - +2.477
     - +0.045
     - +1.254
     - +0.076
   * - shift
     - slow
     - +15.746
     - +0.202
     - +15.745
     - +0.272
     - +8.516
     - +0.301
   * - shift
     - fast
     - +18.101
     - +0.038
     - +18.101
     - +0.045
     - +9.254
     - +0.076

TNS is 0 everywhere. The worst flat setup path lies inside each copy, from
``u_update.deviation_mean_3`` to ``u_update.done_value[31]``, with the
+0.418 ns that the partition's own sign-off reports. The worst flat hold path lies in the top, from ``scan_in[17]``
into the ``SCD`` pin of a response FIFO entry at the fast corner::

    1.325   clock network delay (propagated)
    1.473 v u_interp.g_response[3].u_response_fifo.entry[12][18]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)
    1.474   clock network delay (propagated)
    0.038   slack (MET)

Paths that start in one level and end in the other have more slack than
either level's own. Their worst is a setup of +0.683 ns at the slow corner,
the core reset release into the recovery check of
``u_part_se/u_buffer.pending``, and a hold of +0.226 ns at the fast corner,
from ``u_core_bist.part_bist_select`` to ``u_part_nw/bist_select_q``. In shift, the chains that enter a copy start at
a lockup latch and have +19.0 ns of setup, and no scan path across a boundary
is among the worst hold paths.

.. list-table:: Worst slack by where the path runs, func mode (ns)
   :header-rows: 1

   * - Check
     - Top alone
     - Inside a copy
     - Across the boundary
   * - setup, slow
     - +0.443
     - +0.418
     - +0.683
   * - hold, slow
     - +0.202
     - +0.306
     - +0.625
   * - hold, fast
     - +0.038
     - +0.085
     - +0.226

The unstitched set gave the same picture. Its flat setup slack was +0.328 ns
(the ``vin_valid`` input path) against +0.282 ns with the views, whose worst
path ended at the copies' ``rst_n`` pin with the view's setup time and went on
flat to the collars' recovery check with +0.368 ns. Its flat hold slack was
+0.089 ns at the fast corner against +0.082 ns with the views.

Clock arrival across the hierarchy
----------------------------------

The top's ``clk`` tree was built to reach its registers when the partitions'
own trees reach theirs. The arrival at each ``clk`` register, midway between
early and late, was taken in the func sessions. Port registers are those that
capture from or launch to a copy's data pins, on either side of the boundary;
``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` are left out because they
reach every register.

.. list-table:: Mean ``clk`` arrival, stitched set (ns)
   :header-rows: 1

   * - Registers
     - Slow
     - Fast
   * - top, 4,577 sinks
     - 3.198 (3.155 to 3.288)
     - 1.401 (1.378 to 1.429)
   * - ``u_part_nw``, 4,640 sinks
     - 3.255 (2.016 to 3.370)
     - 1.412 (0.900 to 1.453)
   * - ``u_part_ne``
     - 3.218
     - 1.393
   * - ``u_part_sw``
     - 3.223
     - 1.382
   * - ``u_part_se``
     - 3.242
     - 1.384
   * - SRAM ``A_CLK``, all copies
     - 1.984 to 2.022
     - 0.874 to 0.905

The partitions' registers arrive 20 to 57 ps after the top's at the slow
corner and between 20 ps before and 11 ps after at the fast corner. Between
the port registers on the two sides of a boundary the skew is +42 to +77 ps
at the slow corner and -18 to +14 ps at the fast corner, positive where the
partition's side is the later. The earliest registers of a copy (about 2.0 ns slow) are those
beside the SRAMs, whose clock is advanced by design. In the unstitched set
the skews were -14 to +21 ps (slow) and +26 to +37 ps (fast), and the port
registers -17 to +4 ps and +19 to +28 ps.

Failure runs
------------

Each check was seen to fail on a bad input, with one session (func, slow)
unless stated.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - top SPEF with ``*C_UNIT 11.2 PF`` in place of 1.12
     - FAIL, 10,234 failing endpoints not listed (setup -53.7 ns, hold
       -1.40 ns), exit 1
   * - the same, with a pending row ``flat_timing *``
     - PASS with 10,234 endpoints listed in ``signoff/pending``, exit 0
   * - a pending row ``flat_timing u_nothing/*``, stitched set, all sessions
     - FAIL, the row matches no failing endpoint
   * - partition SPEF without one internal net (``*20003``)
     - FAIL, 4 drivers without parasitics (one in each copy)
   * - ``unset_output_delay`` on ``vout_data[0]`` after ``func.sdc``
     - FAIL, 1 unconstrained endpoint (``vout_data[0]``)
   * - a case analysis on ``get_nets u_tap.no_such_net``
     - FAIL on ``[WARNING STA-0361] net 'u_tap.no_such_net' not found``
   * - ``FLAT_PART_RUN`` without ``layout/final.v``
     - make stops with ``No rule to make target``, exit 2

Not checked
-----------

The typical corner was not timed flat. A partition SPEF without the net of
one of its input ports (``*3``, ``bist_addr[0]``) still passed, because the
top's SPEF annotates the same net up to the pin, so a port net missing from
the partition's extraction is not found. Slew, capacitance and fanout limits,
pulse widths and crosstalk were not checked flat. The stitched top's figures
rest on a slack-only sign-off run, not on a whole or timing-group run.

Run on the signed-off layouts
-----------------------------

``make flat-timing`` was run again on the outputs of part-signoff-3 and
top-signoff-3 (commit ``1bed86a``). It passed every mode at both
corners:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func, bist
     - +0.328
     - +0.045
   * - capture
     - +0.144
     - +0.045
   * - shift
     - +15.804
     - +0.045

Capture's worst setup path crosses the boundary and is 0.265 ns worse flat than
in the top's own run with the partition's views. One inverter of the top
(``_37805_``) drives a net with no load and so has no extracted wire; the script
now lists such drivers apart instead of counting them as missing parasitics.
Partition registers are reached 24 to 72 ps ahead of the top's at the slow
corner and 24 to 36 ps ahead at the fast corner.
