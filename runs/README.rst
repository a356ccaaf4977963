Runs
====

Each row is one flow run that decided something. Slack is at the slow corner
with 5% OCV; before the clock tree it is taken with ideal clocks. A dash is a
figure that the run did not reach. The records beside this page give the
paths, the diagnosis and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-lanes-2
     - partition
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 633,956
     - ``synth_lanes.rst``
   * - synth-lanes-1
     - partition
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 488,398
     - ``synth_lanes.rst``
   * - part-place-1 to 5
     - partition, ``LANES`` = 2
     - placement
     - +0.175 to -0.254
     - 0 to -12.1
     - -
     - -
     - -
     - -
     - ``part_place.rst``
   * - part-place-6
     - partition, ``LANES`` = 2
     - placement
     - +0.463
     - 0
     - -0.587
     - 1 edge (trial global route)
     - -
     - 744,022
     - ``part_place.rst``
   * - part-place-7
     - partition
     - placement
     - +0.461
     - 0
     - -0.585
     - -
     - -
     - 577,004
     - ``part_place.rst``
   * - top-place-1
     - top
     - placement
     - +0.120
     - 0
     - +0.069
     - -
     - -
     - 570,751
     - ``top_place.rst``
   * - part-route-1
     - partition
     - detailed routing
     - +0.975
     - 0
     - +0.091 (fast)
     - 0
     - 0
     - -
     - ``part_route.rst``
   * - part-signoff-1
     - partition
     - sign-off, every mode
     - +0.933
     - 0
     - +0.079 (fast)
     - 0
     - 0 (kit deck)
     - -
     - ``part_signoff.rst``
   * - top-route-1
     - top
     - detailed routing
     - -0.193
     - -42.7
     - +0.075 (fast)
     - 82 edges
     - 2
     - -
     - ``top_route.rst``
   * - top-route-2
     - top
     - detailed routing
     - +0.464
     - 0
     - +0.065 (fast)
     - -
     - 0
     - 592,993
     - ``top_route.rst``
   * - top-signoff-1
     - top
     - sign-off groups
     - +0.282
     - 0
     - -2.332 (shift)
     - -
     - 0
     - 593,000
     - ``top_signoff.rst``
   * - top-signoff-2
     - top
     - sign-off timing groups
     - +0.282
     - 0
     - +0.082 (fast)
     - -
     - -
     - -
     - ``top_signoff.rst``
   * - top-ir-1
     - top
     - global routing (failed)
     - -
     - -
     - -
     - 101 nets against 97 tracks
     - -
     - -
     - ``top_ir.rst``
   * - top-ir-2
     - top
     - sign-off power and ir
     - +0.594 (routed)
     - 0
     - +0.012 (fast, routed)
     - -
     - 0
     - 590,302
     - ``top_ir.rst``
   * - top-ir-3
     - top
     - sign-off groups
     - +0.228
     - 0
     - +0.079 (fast)
     - -
     - 0
     - 593,623
     - ``top_ir.rst``
   * - scan-part-1
     - partition
     - detailed routing
     - -0.891
     - -
     - +0.092 (fast)
     - -
     - 0
     - 590,809
     - ``scan_stitch.rst``
   * - scan-part-2
     - partition
     - detailed routing
     - +0.443
     - 0
     - +0.092 (fast)
     - -
     - 0
     - 595,842
     - ``scan_stitch.rst``
   * - scan-top-1
     - top
     - global routing (failed)
     - -
     - -
     - -
     - 138 nets against 108 tracks
     - -
     - -
     - ``scan_stitch.rst``
   * - scan-top-2
     - top
     - detailed routing
     - -0.008
     - -0.012
     - +0.071 (fast)
     - -
     - 0
     - 593,797
     - ``scan_stitch.rst``
   * - scan-top-4
     - top
     - detailed routing
     - +0.614
     - 0
     - +0.067 (fast)
     - -
     - 0
     - 594,067
     - ``scan_stitch.rst``
   * - part-signoff-3
     - partition
     - whole sign-off, SIGNOFF PASS
     - +0.419
     - 0
     - +0.076 (fast)
     - -
     - 0
     - 595,842
     - ``signoff_full.rst``
   * - top-signoff-3
     - top
     - whole sign-off, SIGNOFF OPEN (mutants)
     - +0.323
     - 0
     - +0.069 (fast)
     - -
     - 0
     - 593,746
     - ``signoff_full.rst``
   * - part-signoff-4
     - partition
     - whole sign-off, SIGNOFF PASS, release 1.0
     - +0.419
     - 0
     - +0.076 (fast)
     - -
     - 0
     - 595,842
     - ``release_1.0.rst``
   * - top-signoff-4
     - top
     - whole sign-off, SIGNOFF OPEN (mutants), release 1.0
     - +0.334
     - 0
     - +0.069 (fast)
     - -
     - 0
     - 593,746
     - ``release_1.0.rst``
   * - part-release-1
     - partition
     - release bars, SIGNOFF PASS
     - +0.419
     - 0
     - +0.076 (fast)
     - -
     - 0
     - 595,842
     - ``release_1.0.rst``
   * - top-release-1
     - top
     - release bars, SIGNOFF FAIL (mutants)
     - +0.334
     - 0
     - +0.069 (fast)
     - -
     - 0
     - 593,746
     - ``release_1.0.rst``
   * - part-signoff-5
     - partition
     - whole sign-off, SIGNOFF PASS, release 1.1
     - +0.419
     - 0
     - +0.076 (fast)
     - -
     - 0
     - 595,842
     - ``release_1.1.rst``
   * - top-signoff-5
     - top
     - whole sign-off, SIGNOFF PASS, release 1.1
     - +0.334
     - 0
     - +0.069 (fast)
     - -
     - 0
     - 593,746
     - ``release_1.1.rst``
   * - part-release-2
     - partition
     - release bars, SIGNOFF PASS
     - +0.419
     - 0
     - +0.076 (fast)
     - -
     - 0
     - 595,842
     - ``release_1.1.rst``
   * - top-release-2
     - top
     - release bars, SIGNOFF PASS
     - +0.334
     - 0
     - +0.069 (fast)
     - -
     - 0
     - 593,746
     - ``release_1.1.rst``
   * - area-breakdown
     - both levels
     - synthesis with every module kept; release 1.1's stage DEFs counted
     - -
     - -
     - -
     - -
     - -
     - 490,463 and 482,687 (kept hierarchy)
     - ``area_breakdown.rst``
   * - reset-trees-part
     - partition
     - detailed routing
     - +0.714
     - 0
     - +0.080 (fast)
     - -
     - 0
     - 605,023
     - ``reset_trees.rst``
   * - reset-trees-top
     - top
     - detailed routing
     - +0.510
     - 0
     - +0.082 (fast)
     - -
     - 0
     - 618,500
     - ``reset_trees.rst``
   * - part-signoff-6
     - partition
     - whole sign-off, SIGNOFF PASS, release 1.2
     - +0.655
     - 0
     - +0.084 (fast)
     - -
     - 0
     - 550,738
     - ``release_1.2.rst``
   * - part-release-3
     - partition
     - ``signoff run --release``, SIGNOFF PASS, release 1.2
     - +0.655
     - 0
     - +0.084 (fast)
     - -
     - 0
     - 550,738
     - ``release_1.2.rst``
   * - top-signoff-6
     - top
     - whole sign-off, SIGNOFF PASS, release 1.2
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,944
     - ``release_1.2.rst``
   * - top-release-3
     - top
     - ``signoff run --release``, SIGNOFF PASS, release 1.2
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,944
     - ``release_1.2.rst``
   * - eco1-stage
     - top
     - ECO 1 on the routed top, router violations 0
     - +1.522 (changed paths)
     - 0
     - +0.328 (fast, changed paths)
     - -
     - 0
     - 519,998
     - ``eco1.rst``
   * - antenna-strict-1
     - top
     - stricter antenna deck on the merged GDS, base and ECO, no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``antenna_strict.rst``
   * - part-release-4
     - partition
     - ``signoff run --release``, SIGNOFF PASS, release 1.3
     - +0.655
     - 0
     - +0.084 (fast)
     - -
     - 0
     - 550,738
     - ``release_1.3.rst``
   * - top-signoff-7
     - top
     - whole sign-off, SIGNOFF PASS, release 1.3 base
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,944
     - ``release_1.3.rst``
   * - eco1-signoff-1
     - top (ECO 1)
     - whole sign-off, SIGNOFF PASS, release 1.3
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,998
     - ``release_1.3.rst``
   * - top-release-4
     - top
     - ``signoff run --release``, SIGNOFF PASS, release 1.3 base
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,944
     - ``release_1.3.rst``
   * - eco1-release-1
     - top (ECO 1)
     - ``signoff run --release``, SIGNOFF PASS, release 1.3
     - +0.372
     - 0
     - +0.044 (fast)
     - -
     - 0
     - 519,998
     - ``release_1.3.rst``
   * - spares-1
     - partition
     - spare groups before the clock tree, routed and finished; spare check passes
     - +0.844 (flow)
     - 0
     - +0.073 (fast, flow)
     - 3
     - 0
     - 557,650
     - ``spare_cells.rst``
   * - top-spares-1
     - top
     - spare groups in the spine; sign-off slack FAIL, 11 endpoints on a ray-generator detour
     - -0.202
     - -0.719
     - -
     - 25,928
     - 0
     - -
     - ``spare_cells.rst``
   * - top-spares-2
     - top
     - the same with one routed repair (margin 0.3 ns); slack, electrical and clocks pass
     - +0.211
     - 0
     - +0.070 (fast)
     - 25,928
     - 0
     - 522,652
     - ``spare_cells.rst``
   * - eco1-stage-2
     - top (ECO 1)
     - ECO 1 on the spare-cell base; equiv and frozen pass, 187 nets rerouted
     - +2.370 (changed paths)
     - 0
     - +0.361 (fast, changed paths)
     - -
     - 0
     - -
     - ``eco1.rst``
   * - eco2-frozen-1
     - top (ECO 2)
     - ECO 2's frozen check FAIL on Metal1 to Metal4, which ``layers`` named as held
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``eco2.rst``
   * - eco2-stage-1
     - top (ECO 2)
     - ECO 2 in metal alone, 11 nets rerouted and no other; equiv and frozen pass
     - +6.424 (changed paths)
     - 0
     - +0.355 (fast, changed paths)
     - -
     - 0
     - -
     - ``eco2.rst``
   * - part-signoff-8, part-release-5
     - partition
     - whole and release runs within release 1.4's make signoff, SIGNOFF PASS (29 and 30)
     - +0.759
     - 0
     - +0.064 (fast)
     - 3
     - 0
     - 557,650
     - ``release_1.4.rst``
   * - top-signoff-8, eco1-signoff-2
     - top, top (ECO 1)
     - whole runs within release 1.4's make signoff, SIGNOFF PASS (31 and 32)
     - +0.211
     - 0
     - +0.070 (fast)
     - 25,928
     - 0
     - 522,652 and 522,700
     - ``release_1.4.rst``
   * - eco2-signoff-1
     - top (ECO 2)
     - whole run within release 1.4's make signoff, SIGNOFF FAIL on the select net's fanout (10 of 8); make signoff stopped
     - +0.211
     - 0
     - +0.070 (fast)
     - -
     - 0
     - 522,700
     - ``release_1.4.rst``
   * - eco2-signoff-2, eco2-release-1
     - top (ECO 2)
     - the buffered plan, whole and release runs in the same folder, SIGNOFF PASS (32 and 33)
     - +0.211
     - 0
     - +0.070 (fast)
     - -
     - 0
     - 522,700
     - ``release_1.4.rst``
   * - part-signoff-9, part-release-6
     - partition
     - release 1.4's make signoff at 1aadea7, whole and release runs, SIGNOFF PASS (29 and 30)
     - +0.759
     - 0
     - +0.064 (fast)
     - -
     - 0
     - 557,650
     - ``release_1.4.rst``
   * - top-signoff-9, eco1-signoff-3, eco2-signoff-3, eco2-release-2
     - top, top (ECO 1), top (ECO 2)
     - release 1.4's make signoff at 1aadea7, whole runs SIGNOFF PASS (31, 32, 32), ECO 2's release run SIGNOFF PASS (33)
     - +0.211
     - 0
     - +0.070 (fast)
     - -
     - 0
     - 522,652 and 522,700
     - ``release_1.4.rst``
   * - top-congestion-1
     - top
     - global routing run again on release 1.4's clock-tree database, log reproduced; all overflow in the spine, 25,885 of it vertical
     - -
     - -
     - -
     - 25,928
     - -
     - -
     - ``top_route.rst``
   * - patterns-1.4-1
     - flat top
     - production patterns on release 1.4's netlists: 96.588% stuck-at (3,758 patterns), 86.250% transition (8,119), every pattern replayed without a mismatch
     - -
     - -
     - -
     - -
     - -
     - -
     - ``atpg.rst``
   * - patterns-1.4-2
     - flat top
     - the ATPG program with the slow-fall fix on release 1.4's netlists: transition 84.952% (8,047 patterns), 500 of 500 injected transition faults caught; stuck-at unchanged
     - -
     - -
     - -
     - -
     - -
     - -
     - ``atpg.rst``
   * - timed-sample-1.4-1
     - flat top
     - the whole serial sample (34 stuck-at and 33 transition patterns) with sign-off's delays at both corners, 20 runs: 0 mismatches, 0 timing-check violations
     - -
     - -
     - -
     - -
     - -
     - -
     - ``atpg.rst``
   * - part-signoff-10, part-release-7
     - partition
     - release-1.5-1's make signoff at 57588d1, whole and release runs, SIGNOFF PASS (29 and 30); final DEF equal to release 1.4's
     - +0.759
     - 0
     - +0.064 (fast)
     - -
     - 0
     - 557,650
     - ``release_1.5.rst``
   * - top-signoff-10, eco1-signoff-4, eco2-signoff-4, eco2-release-3
     - top, top (ECO 1), top (ECO 2)
     - release-1.5-1's make signoff at 57588d1, whole runs SIGNOFF PASS (31, 32, 32), ECO 2's release run SIGNOFF PASS (33); make signoff then stopped at its pattern work
     - +0.211
     - 0
     - +0.070 (fast)
     - -
     - 0
     - 522,652 and 522,700
     - ``release_1.5.rst``
   * - release-1.5-1 patterns
     - flat top
     - pattern work and timed runs at 9daf1bf in release-1.5-1's folder: 96.588% stuck-at (3,758), 84.952% transition (8,047), every pattern replayed without a mismatch, 500 of 500 injected faults of each set caught, the whole serial sample timed at both corners with no mismatch or violation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``atpg.rst``
   * - eco3-try-1 to eco3-try-5
     - top (ECO 3)
     - working runs of the stage: equiv leaves 57 interpolator registers undecided, rtl fails without the registers' rename, grid fails on supply pins of new cells, faults fails on the planted TAP fault's build; each mended (``eco3.rst``)
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``eco3.rst``
   * - eco3-stage-1
     - top (ECO 3)
     - ECO 3 on ECO 2's routed top: 50 cells added, 31 removed, 82 nets rerouted, 0 routing violations; changed registers' slack with the layout tool's extraction
     - +2.469 (changed registers)
     - 0
     - +0.129 (fast, changed registers)
     - -
     - 0
     - 522,320
     - ``eco3.rst``
   * - part-signoff-11
     - partition
     - whole run on the partition rebuilt at 7a2c0cb, final DEF equal to release 1.4's, SIGNOFF PASS (30)
     - +0.759
     - 0
     - +0.064 (fast)
     - -
     - 0
     - 557,650
     - ``eco3.rst``
   * - eco3-signoff-1, eco3-release-1, eco3-release-2
     - top (ECO 3)
     - whole run at ee03583 SIGNOFF OPEN (31 passed, equiv open on the pending list); release runs SIGNOFF FAIL on equiv alone (eco3-release-2: 32 passed; eco3-release-1 also failed record, run before the row was written)
     - +0.211
     - 0
     - +0.070 (fast)
     - -
     - 0
     - 522,320
     - ``eco3.rst``
