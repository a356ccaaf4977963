Protocol models
===============

The request protocol between the router and the partitions, and the
partition's own gather and write-back pipeline, are model-checked in Murphi
with the Rumur checker. The models are in ``model/murphi``. ``make model`` runs
``model/murphi/run.sh``, which builds every model, runs it with four threads
and fails on an assertion, a deadlock or a run longer than five minutes. It
runs outside CI. Rumur's C output is compiled with ``gcc -O2 -mcx16``.

Message model
-------------

``messages.m`` holds the core's header and scroll logic, the router with its
credits and outstanding count, the partitions as message handlers, the
response join and ``vout``. Fields of empty queue slots and of absent cells
are undefined, so idle states do not multiply.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - partitions
     - 2
   * - input FIFO depth, outstanding limit, response FIFO depth
     - 2
   * - bin beats per sweep
     - 2
   * - configuration sets, configuration values
     - 2, 2
   * - beat tags (order check)
     - 3

A sweep is a header, an optional clear beat (step) or clear-all (jump), and
two bin beats, the second with ``req_last``. The core copy of the
configuration may change at any time. A header compares the copy with the set
of the previous sweep and, if they differ, waits until the pipeline is idle
and loads the other set. BIST_RUN may arrive in any state. The core then sends
a flush beat, waits until the pipeline is idle, enters BIST, runs the
clear-all and waits for the next header. Each partition holds its beats, one
group of in-flight cells, the write-backs of each set and its clear-all. A
partition may answer, evict and write back at any time, so every
interleaving of the two partitions and the top is covered.

A message that the receiving state does not expect is an error. These are a
beat that reaches a partition in clear-all or BIST, ``clear_all`` while a
partition is busy, BIST enable on a busy partition, a credit beyond the FIFO
depth, a full input or response FIFO, and cells of two sweeps in one
partition. The model also checks that joined answers carry the same tag, in
issue order, that the set read by a beat, a write-back, a clear or a
clear-all holds the configuration of its sweep, and that a set is never
reloaded while anything that uses it is in the block. Liveness properties
require that every state can reach one with no beat outstanding and one with
BIST finished.

Left out: resets, the four-phase handshake of the configuration crossing (its
result is modelled as a change of the core copy at any time), the ring and
TAP, headers longer than one step, and every data value.

Pipeline model
--------------

``pipeline.m`` is one partition, cycle by cycle. One rule firing is one
clock edge, and the rule's parameters are the beat offered to the input
register in that cycle. The look-up stage holds the newest beat and is the
only stage that stalls. The stages behind it (SRAM access, select, add) carry
each lane's entry and whether it takes the read data.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
   * - lanes
     - 2
   * - cells, macros
     - 3 (two in macro A, one in macro B), 2
   * - in-flight entries
     - 2
   * - write queue
     - 2, behind a one-cycle update stage
   * - cell values
     - 2 (a write-back flips the value, a clear writes 0)

The look-up stalls a gather while one of its cells is in a finished entry,
the update stage or the write queue, or while there are fewer free entries
than new cells. A hit takes the value from the entry at its select stage. A
miss allocates the lowest free entry and reads the SRAM. Both lanes on one
new cell share one entry and one read. The newest beat finishes every entry
that it does not touch, and a passing ``req_last`` beat finishes all of them.
The lowest finished entry that no lane in the following three stages refers
to is evicted into the update stage, one per cycle, and enters the write
queue in the next cycle. Each macro takes one access per cycle: the gather
reads, then the write at the head of the queue, then the clear lanes. A clear
lane waits while its cell is in the buffer, the update stage or the queue.

The environment follows the geometry of a ray. The lanes of a gather name one
cell or cells in different macros. In-range bins are a prefix of the sweep,
and each in-range bin has one cell in every partition, so lane 1 is active
only with lane 0, and after a beat with an inactive lane the sweep's
remaining beats are empty. The beats that touch a cell within a sweep are
contiguous. Clear beats come only before the first gather of a sweep.

The checks are the following. Every gather reads, or is served, the map as
it stood at the start of its sweep after that sweep's clears. No lane is
served from an entry before its read has returned. An add never lands in a
freed entry. A cell is never held in more than one of the buffer, the update
stage and the queue. A clear is granted only when its cell has no pending
write. Whenever the partition is idle the SRAM holds exactly one write-back
for every cell visited, so no write-back is lost or doubled. A stall that
never ends is found as a deadlock, because with the input stalled every
cycle is determined by the state.

Left out: the response bus and thresholds, the sums and the update
arithmetic (a visit with zero weight is written like any other), clear-all
and BIST, which need an idle partition, and ``LANES`` = 1.

Results
-------

Both models were run with Rumur 2025.02.02 and four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages.m``
     - 210,762
     - 1,089,558
     - 2 s
     - no error, liveness proved
   * - ``pipeline.m``
     - 1,518,736
     - 10,182,960
     - 46 s
     - no error, no deadlock

A first pipeline model that let either lane be inactive in any beat reached
7.3 million states in about 320 s, over the five-minute limit. The in-range
prefix rule above cut it to the present size. It removes only lane patterns
that a ray cannot produce.

``run.sh`` also builds three faulty variants, each with one design rule
turned off, and requires each to fail with its own message.

.. list-table::
   :header-rows: 1

   * - Variant
     - Rule turned off
     - Failure
   * - ``messages_reload_ignores_busy``
     - a set reload waits for ``busy``
     - set reloaded while in use (case 3)
   * - ``pipeline_blind_update_stage``
     - the look-up sees the update stage
     - stale gather (case 1)
   * - ``pipeline_no_finish_on_stall``
     - a stalled beat finishes entries
     - deadlock (case 2)

Counterexamples
---------------

Cycles count partition clock edges at the input register. Cells P and R are
in macro A and cell Q in macro B.

1. Gather of a cell in the update stage. Cycle 0: gather, lane 0 on P,
   lane 1 on Q. Cycles 1 to 3: no beat. Cycle 4: gather with ``req_last``,
   both lanes on P. Cycle 5: first gather of the next sweep, both lanes on Q.
   At the look-up of the last beat Q's entry is finished and evicted. At the
   look-up of the next beat Q's write is in the update stage, in neither the
   buffer nor the write queue, so the gather read the SRAM and returned Q's
   value from before the sweep. The answer of cycle 5 must be Q's
   written-back value.

2. Stall that never finishes an entry. Two entries. Cycle 0: gather, both
   lanes on P. Cycles 1 to 3: no beat. Cycle 4: gather, lane 0 on R, lane 1
   on Q. The beat needs two entries and one is free. P's entry was finished
   only when a beat passed the look-up, so the beat waited forever. The
   partition must answer the beat of cycle 4 and write P back once.

3. Set reloaded under queued write-backs (faulty variant only). The
   configuration changes before each of three sweeps. Sweep 1 runs on set 1.
   Its last beat is answered and its cells wait in the write queue. Sweep 2
   reloads set 0 and runs. The header of sweep 3 reloads set 1 once no beat
   is outstanding, while the write-backs of sweep 1 still wait. The design
   waits for ``busy`` as well. A top-level test changes ``UPDATE_SHIFT``
   before each of three consecutive sweeps and compares the map with the
   reference model.

Cases 1 and 2 need beats that a real sweep does not produce. The last beat of
a sweep is never in range, because ``MAP_RADIUS`` is at most 62 cells and
4,096 bins at the shortest step reach 64, so the entries drain before
``req_last``. They are replayed on the partition's request bus.

Rules fixed by the models
-------------------------

The models rest on the following rules. Those marked with a case number were
found by a counterexample.

.. list-table::
   :header-rows: 1

   * - Rule
     - Case
   * - An evicted cell stays visible to the look-up until its write has
       landed, in the update stage as in the write queue. A gather or clear
       that finds it there waits.
     - 1
   * - The beat in the look-up stage finishes the entries that it does not
       touch in the cycle it is looked up, whether or not it stalls.
       Alternatively the buffer holds at least ``2 * LANES`` entries.
     - 2
   * - A set reload waits until no beat is outstanding and no partition is
       ``busy``. ``busy`` covers in-flight cells and queued write-backs.
     - 3
   * - A gather that hits a finished entry of the previous sweep waits until
       its write has landed.
     -
   * - Both lanes on one new cell share one entry and one SRAM read.
     -
   * - An entry is evicted once no lane in the SRAM, select or add stage
       refers to it, the lowest such entry first, one per cycle.
     -
   * - The write queue drains in order. Its head yields to a gather read of
       its macro, and clear lanes yield to both. Two clear lanes on one macro
       take two cycles.
     -
   * - Clear and flush beats are answered like gathers. The join drops their
       answers, and they count as outstanding until joined.
     -
   * - The flush beat of a BIST run carries the set of the last sweep, and
       the clear-all after the BIST uses that set.
     -
   * - BIST_RUN that arrives while a header waits for a drain is taken after
       the header's reload or clear-all, before the sweep's first beat.
     -
   * - A header that needs both a reload and a clear-all reloads first and
       clears with the new set, after one drain.
     -
   * - A credit is returned when a beat leaves the input FIFO, so the FIFO
       depth must be at least the outstanding limit.
     -
