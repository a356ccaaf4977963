Design review
=============

Two reviews of the plan, made from the requirements and the plan alone, and a
third of the size-recovery, clock and reset plan in the specification, found
the cases below. Each was worked as a concrete case against the plan. The fix is in the specification and interface pages as
they stand. The last column names the bench run (``+test=NAME``), assertion or
flow run in this repository that covers the case. A case whose covering run does
not pass yet is listed in ``signoff/pending``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAMs power up unknown. A full clear over the request bus took about
       4,100 cycles against a sweep budget of 2,253, and a sweep without it read
       unknown data.
     - high
     - Each partition clears its 4,096 cells with whole-word writes on its four
       macros at once (512 cycles) after a core reset, a range-scale change, a
       jump of more than one cell and a BIST run. A diagonal step clears one row
       and one column.
     - ``+test=scroll`` (range-scale change, jump, row, column and diagonal
       clears), ``+test=workload`` (``sweep_cycles``); the four-state netlist
       simulation (``make netlist-xcheck``) passes
   * - R2
     - The batched update had a gain of ``Sw`` x 2^-a. At a long range scale
       ``Sw`` reached about 66 and the mean diverged.
     - high
     - The update uses the visit's weighted means through a reciprocal, with a
       gain of 2^-a per visit and saturated results.
     - ``+test=steady`` (steady clutter at bin steps 0x0400 and 0xFFFF against
       the model), ``model/test_model.py``, and the partition testbench's
       ``+test=part_sweeps`` and ``+test=part_replay`` (saturated means,
       deviations and thresholds)
   * - R3
     - The partition's clock gate opened only for issued beats and ``busy``. In
       bist mode with no video the macros got no clock and BIST_STATUS read 16
       passes with nothing tested. The first beat after reset met a register
       still in reset, and a ``vin_valid`` pause froze beats in a partition.
     - high
     - The gate is also open during reset and the clear-all, while any issued
       beat is unanswered, and for the whole BIST run.
     - ``+test=bist`` (no video, injected fault found), ``+test=resets`` (access
       in the first cycle after reset), ``+test=flow`` (``vin_valid`` pauses
       with the latency asserted)
   * - R4
     - Every chain ended on the partition's lockup latch, which passes its bit
       only at the falling edge, so ``scan_out`` missed its 20 ns budget.
     - high
     - Every chain begins and ends on a rising-edge top flip-flop beside the
       north pins.
     - shift-mode sign-off timing and the shift simulation through every chain
       (chain stitching is not built yet)
   * - R5
     - The early SRAM clock was sized for the fast-corner hold. At the slow
       corner the SRAM's hold of 0.85 to 1.05 ns left about -0.3 ns on 137 pins
       of every macro.
     - high
     - The SRAM clock is advanced at least 0.8 ns at the slow corner and 0.3 ns
       at the fast one, and ``A_MEN`` and ``A_WEN`` setup allows for it.
     - hold at both corners in every mode at the partition, and the hold-buffer
       count (clock tree not built yet)
   * - R6
     - With A and B above and below the C and D column, their pin edges faced
       the column across about 16 um: 188 nets against about 78 tracks.
     - medium
     - A and B lie east of the column, so every pin edge faces open core. The
       outline follows from synthesis at 66% utilization.
     - partition placement and global route, ``scripts/check_floorplan.py``
   * - R7
     - The top's only north-south metal was TopMetal1 in the spine. At about
       0.085 A per half the drop was about 100 mV against 12 mV.
     - medium
     - North-south TopMetal2 trunks over the partitions and dense metal in the
       spine. The limit is split 1.3% top and 0.3% partition.
     - sign-off IR at both levels at the BIST run's power: 0.09% in the
       partition and 0.68% at the top from its six taps per rail
       (``runs/signoff_full.rst``); the top's grid is in
       ``flow/cmap_top/pdn.tcl`` and ``trunks.tcl``
   * - R8
     - Configuration switched at the next header while the previous sweep's last
       beats and flushed cells were still in the pipeline, so a sweep saw two
       sets.
     - medium
     - Two configuration sets and a set bit that travels with every beat. A set
       is reloaded only with the pipeline idle.
     - ``+test=config`` (threshold factor and update shift changed between
       back-to-back sweeps, against the model)
   * - R9
     - Eight-bit weights cannot hold 1.0, so a bin on a cell centre got 255/256
       and the four weights summed to 252 to 256.
     - medium
     - Weights of 9 bits, the last formed as 256 minus the others.
     - ``+test=scroll`` (axis rays from whole-cell and cell-centre positions),
       ``model/test_model.py`` (sum always 256)
   * - R10
     - BIST_RUN during traffic let ``A_BIST_EN`` change beside active accesses
       and left stale cells written over the march.
     - medium
     - BIST_RUN drops ``vin_ready``, drains, keeps the macros idle a cycle on
       each side of ``A_BIST_EN``, and ends with the clear-all.
     - ``+test=bistmid``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - BIST_RUN at bin 1,000 of a sweep waited for idle partitions forever: each
       partition held the entry of its newest request, which only a newer
       request or the sweep's last beat could evict, and ``vin_ready`` was low.
     - high
     - The router sends a flush beat (``req_last`` with no active lane) once
       input has stopped. The rest of the interrupted sweep is discarded until
       the next ``vin_first``.
     - ``+test=bistmid``
   * - S2
     - A jump of two cells while ``vout_ready`` was low let ``clear_all``, a
       separate wire, overtake the previous sweep's beats, which then read the
       cleared map and wrote old clutter into it.
     - high
     - A clear-all waits until the pipeline is idle (router, partitions,
       interpolator, no partition ``busy``), and the partition's clock gate
       stays open until it ends.
     - ``+test=scroll`` (jump of two cells with the previous tail held back by
       ``vout_ready``)
   * - S3
     - A partition that stalled on a write-back let the others answer later
       beats, and the top had one return register per partition, so answers of
       different beats were mixed.
     - high
     - Latency is fixed only without stalls. The top has a response FIFO per
       partition, and the router keeps at most as many beats outstanding up to
       ``vout`` as each FIFO holds (13), so no FIFO can overflow.
     - ``+test=flow`` (one cell per bin, so partitions stall at different
       times while the others answer), the message model in
       ``model/murphi``. A stall on a queued write-back cannot be forced from
       the top's ports (specification, Partition). The partition testbench
       forces it on the request bus (``+test=part_fill``, ``+test=part_replay``)
   * - S4
     - A ring write could reload the set that the previous sweep's tail still
       used while ``vout_ready`` held that tail back.
     - medium
     - A set is reloaded only at a header with the pipeline idle, so no beat or
       flushed cell of an earlier sweep remains.
     - ``+test=config`` (second write while the tail is held back), the
       message model's faulty variant
   * - S5
     - After a core reset alone, the core fell back to default configuration
       while the ring registers kept and read back the programmed values.
     - medium
     - The core asks for a complete copy of the ring registers after every core
       reset, before its clear-all and before ``vin_ready`` rises. A ring reset
       alone sends the reset values to the core as a change.
     - ``+test=config`` and ``+test=resets`` (core reset after ring writes)

Third review
------------

The third review read the requirements, the specification with its sections
Size recovery, Clock distribution and Reset and scan-enable distribution, and
the RTL, before the RTL changed. Its estimates were scaled from the release 1.1
sign-off timing.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With the registers at 1.45 ns and the SRAM branch at 0.65 ns, the SRAM
       clock advance at the fast corner came to about 0.33 ns against the
       0.34 ns that release 1.1's worst SRAM input hold implies, so repair
       would have put delay cells on a hundred or more macro pins.
     - high
     - The SRAM branch is an ``sg13g2_buf_16`` at the pin and an
       ``sg13g2_buf_8`` at each macro, and the partition's register tree keeps
       an insertion of about 1.5 ns. The routed partition has 0.99 ns of
       advance at the slow corner and 0.40 ns at the fast corner.
     - partition sign-off hold on every ``A_*`` and ``A_BIST_*`` pin at both
       corners; ``sram clock advance`` in the stage reports
   * - T2
     - A FIFO read in place puts a 16-way multiplexer in front of the input
       FIFO's head, on the look-up path that had 0.57 ns of slack.
     - medium
     - Measured before a registered head was added. The partition's worst
       setup slack after routing is +0.62 ns with the head read in place, so
       the head stays a multiplexer output.
     - partition sign-off slack; ``+test=part_fill`` and ``+test=part_replay``
   * - T3
     - The adder per lane reads the entry's sums through a 16-way select.
       Registering that read to save time would lose one bin's term whenever
       consecutive beats add into one cell.
     - medium
     - The read, add and write stay in one cycle. The add path left the
       partition's 20 worst paths in synthesis.
     - ``+test=part_sweeps``, ``+test=part_column`` and ``+test=part_replay``
       against the model; partition sign-off slack
   * - T4
     - In ``cmap_interp`` the weight of the odd partition runs from 0 to 256.
       Held in 8 bits, a weight of 256 became 0, and an unsigned sum made the
       shift logical.
     - medium
     - Each step forms ``a + ((b - a) w) >>> 8`` with ``w`` in a signed 10-bit
       variable and a signed 27-bit product. The simulator computed the product
       wrongly when the weight was written inline as ``$signed({1'b0, w})``, so
       the weight has its own variable.
     - ``+test=scroll`` and every run against the model; a random comparison of
       2 million operand sets with the two-multiplier form, outside sign-off;
       the equivalence proof of the top's netlist against the RTL
   * - T5
     - The interpolator's x stage had 0.56 ns of slack, and the rewrite adds a
       subtraction and a FIFO read multiplexer in front of it.
     - medium
     - Measured. The routed top has +0.68 ns of setup slack at the slow corner.
     - top sign-off slack
   * - T6
     - The partitions' credit loop takes 4 to 5 cycles, but full rate is set by
       the outstanding count, reserved on ``vin`` and retired at ``vout``. A
       depth sized from the credit loop would have cut throughput to about 40%.
     - medium
     - The outstanding limit and the depth of the response FIFOs, the beat FIFO
       and the output buffer are ``RESPONSE_DEPTH`` (13): 12 cycles from
       reservation to ``vout`` and one for the ``room`` register. The partition
       credit stays 16. At 12 the workload's sweep ratio was 1.118.
     - ``+test=workload`` (``sweep_ratio`` 1.035), ``+test=depth`` and
       ``+test=flow``
   * - T7
     - A skew of up to 0.3 ns either way across a partition boundary leaves
       about 0.03 ns of hold on the response nets at the fast corner when the
       top's registers are late.
     - low
     - The bound is one-sided: the top's registers arrive no later than the
       partitions' registers and at most 0.3 ns earlier.
     - top sign-off hold at the partition pins; ``make flat-timing``
   * - T8
     - Output buffer slots without a reset would leave ``vout_first`` unknown
       after reset until the first push.
     - low
     - The slots of ``cmap_fifo`` keep their asynchronous reset behind their
       clock gates.
     - ``make netlist-xcheck`` and ``netlist-xcheck-scan``
   * - T9
     - The specification cited a breakdown record that was not in the
       repository, and sentences on the shift skew and the 16 outstanding beats
       would go out of date.
     - low
     - ``runs/area_breakdown.rst`` with ``make area-synth area-breakdown``, and
       the sentences updated with the change.
     - this page, the specification

Production test
---------------

These cases were worked against the specification's section Production test
patterns and the final netlists before the ATPG program was written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 16 SRAMs give no known read data in a capture, and their data,
       address and mask pins are observed nowhere. A model that took read data
       as known, or counted the logic in front of the macros as testable,
       would overstate coverage.
     - high
     - The SRAMs are black boxes with X outputs and unobserved inputs. Faults
       that only they can excite or observe are classed UT with cause
       ``sram`` and count against both coverages. The memory BIST tests the
       macros.
     - ``make atpg-patterns`` (classes by cause in ``runs/atpg.rst``); the
       parallel replay compares no bit that the program left X
   * - P2
     - A capture that pulses ``clk`` and ``ring_clk`` together would race on
       the paths between them, which the capture mode does not time.
     - high
     - Exactly one clock, or one reset, pulses in a capture. A path between
       the clocks then starts at a register that holds its loaded value.
     - the parallel replay of the ``clk``, ``ring_clk`` and ``reset``
       patterns; the timed serial replay at both corners
   * - P3
     - A clock gate modelled as always open in capture would predict captures
       that the silicon does not make, since ``scan_en`` is low and only the
       functional enable opens the gate.
     - high
     - Each flip-flop captures only where every gate on its clock path was
       enabled by the state before the pulse, and holds otherwise.
     - the parallel replay, which runs the kit's gate models, of every
       stuck-at and transition pattern
   * - P4
     - A pattern that loads ``u_bist_ctrl.bist_enable`` or one of the copies
       after it at 1 switches the macros to their BIST ports, where the
       capture mode's timing does not apply.
     - medium
     - The constraints file holds the BIST enable chain at 0 in the load and
       after every frame. The program checks every pattern before it writes
       it.
     - ``scan/capture.constraints``; the program's own check; the unload of
       every pattern in the parallel replay expects 0 there
   * - P5
     - In launch on capture the launch pulse changes the clock gates'
       enables, so a gate open at the launch may be shut at the capture.
     - medium
     - The second frame's enables come from the state after the launch, and a
       fault counts as detected only through flip-flops whose gates pass the
       capture pulse.
     - the parallel replay of the transition set; the timed serial replay with
       launch to capture at 8 ns
   * - P6
     - A slow fall on a clock pin was counted on any pattern that lost the
       capture pulse at the pin, also where the pin's gate was shut at the
       launch, so that the pin had no fall to delay. Found by the transition
       injection sample (13 of 500 missed).
     - medium
     - A slow fall on a clock pin counts only where the launch pulse reaches
       the pin, and the search asks for that pulse.
     - the ATPG case ``gated_launch``; ``make patterns-inject-transition``
       (500 of 500 caught)
