Shift-mode hold exception
=========================

The top's shift constraints carried one hold exception, from every ring_clk
register to every pin named ``D``. It was written for the scan flip-flops, whose
functional input is never captured while ``scan_en`` is high, but the pattern
also took the lockup latches (``sg13g2_dllrq_1``, whose data pin is ``D``), the
flip-flops outside the chains and the ``D`` inputs of four-input gates. The
exception now names only the ``D`` pins of the scan flip-flops that ``scan_en``
steers. ``constraints/cmap_top/shift.sdc`` finds them by tracing the fanout of
the ``scan_en`` port before the port is held by case analysis, so a flip-flop
whose scan enable comes from elsewhere keeps its check.

Tracing the scan inputs showed a second gap. The mode held the BIST enable at 0
on the output of its register, ``u_bist_ctrl.bist_enable``, which sits in a
chain. The constant then cut the scan path from that register to the next
flip-flop (``u_bist_ctrl.bist_data``), which had no hold check in shift. The
value is now held at the register's loads other than the next scan input.

How it was checked
------------------

``make shift-hold`` runs ``scripts/shift_hold_scope.tcl`` once for each level
(partition, top, and both together with each copy's parasitics), corner (slow
and fast) and set of constraints, on the netlists and SPEF of the whole sign-off
runs of the layouts of commit ``1bed86a`` (``build/part-signoff/full``,
``build/top-signoff/full``). Each session lists every data pin of a flip-flop or
latch, the value that the mode's case analysis gives its scan enable, the worst
hold path at every endpoint, and the worst hold path from ring_clk registers.
``scripts/shift_hold_scope.py`` compares a session with the mode's constraints
against one with the ring_clk exception taken out. It fails where a lockup
latch or a scan input has no hold check, or where the exception covers a pin
other than the ``D`` of a scan flip-flop whose scan enable is held at 1. The
second condition is the exception's proof: with ``scan_en`` at 1 the scan
multiplexer selects ``SCD``, so ``D`` is not captured. The partition's shift
constraints have no such exception, so its sessions check the lockup latches and
scan inputs alone. The 14 sessions took 84 s at three in parallel, two threads
each (constraints as committed with this record).

``make shift-hold-case`` runs the top's slow session again with the old pattern
added back (``tests/cases/shift_hold/broad.sdc``) and must fail. It does::

    top_slow_broad: lockup 72 pins, 48 with a hold check, worst 0.3268 ns
    top_slow_broad: 602 endpoints with a hold path from ring_clk registers, 344 covered by the exception
    top_slow_broad:      24 sg13g2_dllrq_1/D
    top_slow_broad: FAIL lockup scan_lockup_0_2/D has no hold check

Before and after
----------------

Endpoints reached by a hold path from ring_clk registers in shift, and those
that the exception covers, at the top (slow corner; the fast corner and the
session with both levels give the same counts):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - with a hold path from ring_clk registers
     - 602
     - 602
   * - covered: scan flip-flop ``D`` (``sg13g2_sdfrbpq_1``, ``_2``)
     - 320
     - 320
   * - covered: lockup latch ``D`` (``sg13g2_dllrq_1``)
     - 24
     - 0
   * - lockup latches with a hold check
     - 48 of 72
     - 72 of 72
   * - scan inputs with a hold check
     - 4,849 of 4,850
     - 4,850 of 4,850

The 24 lockup latches are those that follow a ring_clk segment. The one scan
input without a check was ``u_bist_ctrl.bist_data/SCD``. Worst hold slack in
shift after the change:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Lockup latches
     - Scan inputs
   * - partition, slow
     - 6, +0.379 ns
     - 4,636, +0.306 ns
   * - partition, fast
     - 6, +0.127 ns
     - 4,636, +0.075 ns
   * - top, slow
     - 72, +0.327 ns
     - 4,850, +0.301 ns
   * - top, fast
     - 72, +0.096 ns
     - 4,850, +0.069 ns
   * - both levels, slow
     - 96, +0.327 ns
     - 23,370, +0.268 ns
   * - both levels, fast
     - 96, +0.096 ns
     - 23,370, +0.045 ns

At the top the scan inputs include the partitions' 24 ``scan_in`` pins. In the
session with both levels those are hierarchical pins, and the flip-flops behind
them are counted instead.

Open points
-----------

The capture mode still holds the BIST enable at 0 on its register's output.
In capture that register holds whatever the last shift loaded, so pattern
generation must load 0 into ``u_bist_ctrl.bist_enable`` for the mode's timing
to apply. The functional and BIST modes set it through the TAP and are not
affected.
