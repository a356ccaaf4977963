Resets in test mode
===================

With SCAN_MODE current, ``rst_n`` and ``ring_rst_n`` reach their registers past
the release synchronizers, so a scan tester can reset the core between two
capture edges with the clocks stopped (interface page, Resets in test mode).
Four mutants of the top's draw had survived as lost resets: 0
(``u_part_nw.r_fill``), 19 (``u_core_bist.bist_fail_addr``), 23
(``u_ring.u_status_handshake.u_request_sync.sync_out``) and 109
(``u_ray_gen.stage1_valid``). In functional mode each of them is loaded from a
source held in reset at the first of the synchronizer's two edges, so the
``resets`` run, which asserts each reset between two edges and checks the ports
before and at the next edge, could not see them. In test mode no edge comes
under reset, and a register that lost its reset keeps its old value into the
first edge after release.

What was added
--------------

- The top bench's ``testreset`` run (``tb/README.rst``) pulses ``rst_n``,
  ``ring_rst_n`` and both, with the clock of each pulsed reset stopped, from the
  random start, in an idle block, during a clear-all, with the first bins of a
  sweep in each of 12 pipeline stages, deep in a sweep, in each cycle of a
  configuration transfer (which spans a status transfer) and during a BIST run
  with a recorded failure: 175 pulses in 1.84 ms of simulated time. Each point
  runs twice from the same state and clock phases, and the ports after the
  test-mode release must equal, edge for edge, those after a functional release
  two periods earlier. The run then leaves SCAN_MODE and completes two sweeps
  against the model and a map check.
- The four-state netlist bench gained ``make netlist-xcheck-scan``: from an
  unknown start with ``clk`` and ``ring_clk`` stopped, SCAN_MODE is loaded
  through the TAP and both resets are pulsed for 20 ns with no clock edge. The
  ports are at their reset values during the pulse, no control output is
  unknown from the first edge on, and a ring read whose byte 0 is sampled at
  the second ``ring_clk`` edge after a ring release is answered.
- Nine deliberate test bugs in ``tests/cases/faults``, planted by the top's
  sign-off as faults, and two bench-check cases, so that every reset check has
  been seen to fail (table in ``tb/README.rst``).

Results
-------

In top-signoff-5 (release 1.1) the ``testreset`` run passed on the RTL and in
gatesim on both netlists from all four starts, and the faults check caught all
nine test bugs. The mutant scores rose from 25 of 30 and 13 of 20 to 26 of 30
and 14 of 20, which meets both bars:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - First failure in ``testreset``
   * - 23
     - ``u_ring.u_status_handshake.u_request_sync.sync_out`` is never reset
     - the ring trace after a release differs from its twin at ``ring_clk``
       edge 111 (a STATUS read returns the newer status one read early)
   * - 109
     - ``u_ray_gen.stage1_valid`` is never reset
     - ``unexpected output beat 000`` after the release from the random start,
       and the ``clk`` trace differs from its twin at edge 12

Mutant 23 leaves the status request synchronizer at 1 through a ring reset,
so the ring takes the status word two edges early and the handshake runs two
edges ahead of its twin. Mutant 109 leaves a stage-1 beat valid through a core
reset, and the router issues a beat that no bin made.

Survivors that the run does not catch
-------------------------------------

Two lost resets stay out of reach of the ports after all three attempts: the
first bench, the closure's tests (resets between edges, the exact BIST length,
multiple faults and the depth run) and the test-mode resets. Their traces
come from a probe build of the bench outside sign-off (a bound module printing
the register at each pulse and edge, on a copy of the RTL with the reset
removed):

- 0, ``u_part_nw.r_fill``: the probe found ``r_fill`` at 1 at three test-mode
  pulses. The stale fill lands at the first edges after release and writes only
  the ``value`` word of in-flight entry 1, which has no reset and is not
  allocated, since every entry is free after a reset. The entry's own fill
  overwrites the word at its first allocation, 4.4 us later in the probe run,
  before any gather can read it.
- 19, ``u_core_bist.bist_fail_addr``: the probe found a failure address of
  ``u_part_nw`` (0x040) held through each BIST-point pulse. At the first edge
  after release the register reloads 0 from the partitions, whose collars are
  reset. Its only reader, ``u_bist_ctrl.result_first``, is written only in the
  controller's collect state, and the controller is reset to idle.

The other survivors are unchanged, and their reasons were checked again:

- 17, 94 and 102 (partition input FIFO) and 31, 96 and 110 (in-flight entries
  12 and 13) lie where one lane cannot reach from the top's ports
  (specification, Depth reached at one lane: at most 10 entries and no beat
  ever queued, also in the ``depth`` run). The partition's own draw catches the
  same kinds of mutation.
- 92 (``u_bist_ctrl.bist_select[0]`` inverted) changes only the order in which
  the macros' results are collected. The ``bist`` run's faults in all 16 macros
  are still reported at their own macro with it.
- 99 (an add into an entry that is not allocated) differs only if an add
  lands in a free entry, which the assertion at ``rtl/cmap_cell_buffer.sv``
  line 258 rules out in every bench run on the RTL.

What was not checked
--------------------

- The ``testreset`` run compares STATUS values only between the twins, since
  the specification gives no exact value at a given edge.
- After each pulse only the first 64 bins of the next sweep are compared with
  the model; the two sweeps at the end of the run are compared whole.
- Pulses of both resets together in a configuration transfer are stepped in
  ``ring_clk`` cycles only.
- The netlist runs are zero-delay, so the 5 ns pulse width and the one-period
  release path are timed by sign-off's capture mode, not simulated.
- In ``netlist-xcheck-scan`` the core-side bypass is checked at the bypass
  cell's output inside the netlist, because the ``clk`` edges to ``vin_ready``
  after ``rst_n`` alone (534) equal those with the synchronizer, the ring
  handshake of the configuration copy hiding the two saved edges.
