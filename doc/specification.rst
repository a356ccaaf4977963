Bokhtar-CMAP specification
==========================

Bokhtar-CMAP keeps a ground-stabilized clutter map of the river radar and uses it
to suppress clutter in the log video. Each bin of a sweep is placed on the map by
its range and true bearing. The four map cells around that point give an
interpolated clutter mean and threshold, the bin's output is its video less the
mean, and a detection is flagged where the video exceeds the threshold. The bin's
video is folded back into the same four cells by a recursive average. The block
runs at 125 MHz in IHP SG13G2 and takes ``LANES`` bins per cycle (1 as built, section Size and lanes).
Ports, registers and protocols are in the interface page.

Map
---

The map has 128 x 128 Earth-fixed cells, x to the east and y to the north. A
position is written in cells, with 7 integer bits that wrap modulo 128. Cell
(x, y) covers positions from x to x + 1 and from y to y + 1, so its centre is at
(x + 0.5, y + 0.5). Each cell holds a mean in bits 15:0 and a mean deviation in
bits 31:16, both unsigned 8.8 in video units.

Cell (x, y) lies in partition ``p = {y[0], x[0]}``: 0 is ``u_part_sw``, 1
``u_part_se``, 2 ``u_part_nw`` and 3 ``u_part_ne``. The four cells of any 2 x 2
footprint are therefore in four different partitions. Inside a partition the
local cell is ``u = x[6:1]``, ``v = y[6:1]``. It is stored in macro
``{v[0], u[0]}`` (0 to 3 are A, B, C and D) at word ``{v[5:1], u[5:2]}``, in
bits 31:0 when ``u[1]`` is 0 and bits 63:32 when it is 1. A single cell is
written with the bit mask, without a read.

Function
--------

The formulas below are exact. The reference model (``model/``) follows them and
the RTL must match it in every bit of ``vout_data``, ``vout_detect`` and the map.
``>>`` is a shift that rounds toward minus infinity, ``clamp`` limits a value to
0 to 65535, and all sets of configuration values are those of the sweep.

Direction
~~~~~~~~~

The sweep's direction is ``theta = (bearing + heading) mod 2^16``. Sine and
cosine come from a quarter-wave table ``Q[k] = floor(32767 sin(2 pi k / 1024) +
0.5)`` for ``k`` from 0 to 256. With ``j = theta[15:6]``, ``q = j[9:8]`` and
``r = j[7:0]``, ``sin(j)`` is ``Q[r]``, ``Q[256 - r]``, ``-Q[r]`` and
``-Q[256 - r]`` for ``q`` from 0 to 3, and ``cos(j) = sin((j + 256) mod 1024)``.

With ``s = max(BIN_STEP, 1024)``, the step per bin is ``dx = (s * sin(j)) >> 15``
and ``dy = (s * cos(j)) >> 15``, in 2^-16 cell.

Bin positions
~~~~~~~~~~~~~

Positions are 23-bit values in 2^-16 cell that wrap modulo 2^23. For bin ``i``
(0 to 4095), ``X = (ship_x * 2^7 + i * dx) mod 2^23`` and likewise ``Y`` with
``ship_y`` and ``dy``. The bin is in range when ``i * s < R * 2^16``, where
``R = min(MAP_RADIUS, 62)``. An out-of-range bin reads no cell and updates none.

Footprint and weights
~~~~~~~~~~~~~~~~~~~~~

With ``U = (X - 2^15) mod 2^23`` and ``V = (Y - 2^15) mod 2^23``, the footprint
origin is ``x0 = U[22:16]``, ``y0 = V[22:16]``, and the fractions are
``fx = U[15:8]``, ``fy = V[15:8]``. The footprint holds cells ``x0`` and
``x0 + 1`` by ``y0`` and ``y0 + 1``, modulo 128. Their 9-bit weights are

- ``w00 = ((256 - fx)(256 - fy)) >> 8``
- ``w10 = (fx (256 - fy)) >> 8``
- ``w01 = ((256 - fx) fy) >> 8``
- ``w11 = 256 - w00 - w10 - w01``

where ``w10`` belongs to cell (``x0 + 1``, ``y0``). They always add up to 256,
and a bin on a cell centre gives that cell 256. Partition ``p`` receives the
footprint cell whose x parity is ``p[0]`` and y parity ``p[1]``, with its
weight.

Interpolation and output
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions return, for each footprint cell, its stored mean ``m`` and its
threshold ``t = min(65535, m + ((k * d) >> 4))``, where ``d`` is its stored
deviation and ``k`` is ``THRESHOLD_FACTOR``. The interpolator forms, for the
means,

- ``a = (m00 (256 - fx) + m10 fx) >> 8``
- ``b = (m01 (256 - fx) + m11 fx) >> 8``
- ``M = (a (256 - fy) + b fy) >> 8``

and the threshold ``T`` in the same way from the four ``t``. An out-of-range bin
has ``M = 0`` and ``T = DEFAULT_THRESHOLD``. With the bin's video ``v``, the
output is ``((256 v - M) >> 8)`` where ``256 v > M`` and 0 otherwise, and the
detection flag is ``256 v > T``. From release 1.3 on the output is rounded to
nearest (section ECO 1).

Map update
~~~~~~~~~~

Every bin sees the map as it stood at the start of its sweep, after that sweep's
clears. For each cell that in-range bins of the sweep touch, the sweep forms

- ``Sw = sum of w``
- ``Swv = sum of w v``
- ``Swd = sum of w |256 v - m|``

over those bins, with ``m`` the cell's stored mean. The bin step of at least
1/64 cell bounds a visit to 182 bins, so ``Sw < 2^16``, ``Swv < 2^24`` and
``Swd < 2^32``. A cell with ``Sw = 0`` is left unchanged. Otherwise, with ``n``
the number of leading zeros of ``Sw`` as a 16-bit value and
``i = ((Sw << n) >> 8) mod 128``, the reciprocal is the 17-bit table value
``rcp = floor(2^23 / (128 + i) + 0.5)`` (65536 for ``i = 0``) and

- ``vbar = min(65535, (Swv * rcp) >> (23 - n))``
- ``dbar = min(65535, (Swd * rcp) >> (31 - n))``
- ``m' = clamp(m + ((vbar - m) >> a))``
- ``d' = clamp(d + ((dbar - d) >> a))``

where ``a`` is ``UPDATE_SHIFT``. The gain per visit is 2^-a whatever the cell's
share of the ray, so the map is stable at every range scale. The next sweep sees
``m'`` and ``d'``.

Scroll and clear-all
~~~~~~~~~~~~~~~~~~~~

At each header the core compares the ship's cell ``c = (ship_x[15:9],
ship_y[15:9])`` and the effective bin step ``s`` with those of the previous
sweep. The steps ``ex`` and ``ey`` are the differences modulo 128 taken as
signed values from -64 to 63.

- After a core reset or a BIST run, no previous sweep is recorded and nothing
  is cleared. Every other sweep, including one that starts a clear-all, is
  recorded at its header.
- If ``s`` has changed, or ``|ex| > 1`` or ``|ey| > 1``, the whole map is
  cleared (clear-all).
- Otherwise, ``ex = +1`` clears column ``cx + 63``, ``ex = -1`` clears column
  ``cx - 63``, ``ey = +1`` clears row ``cy + 63`` and ``ey = -1`` clears row
  ``cy - 63`` (all modulo 128). A diagonal step clears one row and one column.

A cleared cell takes ``CLEAR_MEAN`` and ``CLEAR_DEVIATION`` of the new sweep's
set. Clear beats carry the row first, then the column, 64 / ``LANES`` beats each
with weight 0, so the cell where they cross is cleared twice. Bins of one sweep
touch columns ``cx - 63`` to ``cx + 63`` only, because the radius is at most 62
cells, so the column that a step brings into view is the one that no bin of the
previous sweep could touch. Clears take effect after every update of the
previous sweep and before any gather of the new one.

A clear-all, after a core reset, a jump, a range-scale change or a BIST run,
first waits until the pipeline is idle, then writes all 512 words of the 16
macros at once (512 cycles), with ``vin_ready`` low throughout.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register, position step, fractions
     - 2
   * - weights, routing, router output register at the partition edge
     - 1
   * - partition input register
     - 1
   * - in-flight buffer look-up, allocation, arbitration, SRAM address register
     - 1
   * - SRAM access into the read register
     - 1
   * - select buffer or SRAM data, threshold, partition output register
     - 1
   * - top return register
     - 1
   * - interpolation in x, then in y
     - 2
   * - compare, suppression, output register
     - 1

The plan's total is 11 cycles. The measured latency is given by the bench's
``FIGURE latency_cycles``; the requirement is 16 at most, fixed.

Flow control uses credits. The router issues a beat only when every partition's
input FIFO has room and fewer than the response FIFOs' depth of beats are
outstanding between the router and ``vout``. An outstanding beat therefore
always has room in its partition, its response FIFOs, the interpolator and the
output buffer, and no stage behind the router ever stalls.

A partition's credits start at 16, the depth of its input FIFO. The limit on
outstanding beats is ``RESPONSE_DEPTH`` in ``cmap_top``, 13, which is also the
depth of the four response FIFOs, the router's beat FIFO and the output buffer.
A bin beat counts as outstanding from its reservation on ``vin`` until it leaves
``vout``. At one lane with ``vout_ready`` high that takes 12 cycles, 10 of them
after the router issues the beat, and ``room`` reaches ``vin_ready`` through a
register, so 13 beats keep the input at full rate. With a limit of 12 the
workload's sweeps take 4,579 cycles in place of 4,238.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``cmap_part_arb``
     - one access per macro per cycle; gathers first, then write-backs, then
       clears
   * - ``cmap_cell_buffer``
     - in-flight cells: address, stored mean and deviation, ``Sw``, ``Swv`` and
       ``Swd``
   * - ``cmap_cell_update``
     - the recursive average of a cell that the ray has left
   * - ``cmap_threshold``
     - threshold of each lane
   * - ``cmap_bist_collar``
     - one per macro: drives the BIST port, compares, keeps the first failure
   * - ``cmap_sram``
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist``

A gather is looked up in the in-flight buffer. A miss allocates an entry and
reads the SRAM, and later gathers of the cell are served from the entry. The
products ``w v`` and ``w |256 v - m|`` are added into the entry once the mean is
known. Both lanes may add into one entry in the same cycle. Along a straight ray
the bins that touch a cell are contiguous, so an entry that no lane of the
newest beat touches is finished, and is evicted once its last add has landed.
``req_last`` evicts every entry. The update runs at the eviction rate and posts a
masked half-word write to the write queue. A gather or clear that misses on a
cell still in the write queue waits until that write lands.

The in-flight buffer holds 16 entries. An entry lives at least 13 cycles: one
beat accumulating, five for its adds to land, one to be selected, five in the
update and one to write back. At most one new cell per lane and beat arrives,
and the update takes one cell a cycle, so 13 entries carry the sustained rate,
and three more cover the entries still accumulating and the one being
allocated. The write queue holds eight writes. The following rules complete the
partition's behaviour.

- An entry stays in the buffer until its write is issued to the SRAM, so a
  gather or clear that matches a finished entry waits for that write.
- When both lanes miss on different words of one macro, lane 0 reads first and
  the beat waits one cycle. Misses on the two halves of one word share a read.
- A lane on the same cell as lane 0 adds through lane 0: the two products are
  summed first, so every entry takes at most one add a cycle.
- An entry becomes evictable five cycles after the last beat that touched it,
  once no newer beat touches it or a ``req_last`` beat has issued.
- Clear beats neither touch nor finish entries, and wait while their cell is in
  an entry. A ``clear_all`` finishes every entry and waits until the buffer is
  empty before its 512 writes.
- An evicted cell stays visible to the look-up, through the update stage and
  the write queue, until its write lands. A gather or clear that finds it waits.
  The pipeline model's first counterexample shows the stale read that results
  otherwise.
- At most ``LANES`` entries are held by the newest beat, and every other entry
  becomes evictable, so a beat that waits for a free entry cannot deadlock with
  16 entries. The pipeline model's second counterexample shows the deadlock of a
  buffer that small that a stalled beat holds all of it.
- A set is reloaded only with no beat outstanding and no partition ``busy``, so
  queued write-backs of an earlier sweep keep their set.
- A finished cell is never touched again in the same sweep, because the bins
  that touch a cell are contiguous. The write-queue wait is therefore reached
  only when a sweep starts on a cell that the previous sweep wrote last, which
  the ports cannot force while the in-range bins are a prefix of the sweep.

Depth reached at one lane
~~~~~~~~~~~~~~~~~~~~~~~~~

The input FIFO (16 beats) and the in-flight buffer (16 entries) cover what the
partition's own ports can demand. At one lane (``LANES`` = 1, as built) the
top's ports cannot fill either of them, so their upper slots and entries are
verified by the partition testbench alone.

A partition receives the footprint cell of its own parity. Its cell changes
only when the footprint origin has moved two cells in x or in y, and the origin
moves less than one cell a bin, because ``BIN_STEP`` is below 1.0 cell. With bin
step ``s`` in cells and bearing angle ``theta``, a partition therefore receives
a new cell at most ``s (|cos theta| + |sin theta|) / 2 < 0.71`` times a beat, the
largest rate being along a diagonal. A finished entry is released 12 cycles
after the last beat that touched it (five for its adds, one to be selected,
five in the update, one to write back), and one entry is accumulating, so a
partition holds about ``1 + 0.71 x 12``, that is 10 entries at most, when no
write-back waits. Entries are allocated lowest first, so at one lane entries 10
to 15 are not allocated. A write-back that waits for a gather to its macro can
raise this by the length of the wait. The largest occupancy measured with the
top's runs and with 96 bearings over a quadrant at ``BIN_STEP`` 0xFFFF, from a
probe build of the testbench outside sign-off, was 10 entries.

A beat waits in the look-up stage only for a free entry, for a cell that is in
a finished entry or in the write queue, or, for a clear beat, for its macro
port, on which gathers and write-backs come first. With at most 10 entries in
use the first never happens. The second and third need a write of an earlier
cell still pending when the beat arrives:

- Within a sweep a partition never meets a finished cell again, because the
  bins that touch a cell are contiguous.
- Every sweep ends with at least 128 out-of-range bins. A sweep of 4,096 bins
  at the smallest step (1/64 cell) reaches 64 cells, and the radius is at most
  62. These beats touch no cell, so every entry of the sweep is finished and
  written back within about 30 cycles, before the next sweep's clears or
  gathers arrive. ``vout_ready`` held low stops only the router, and no stage
  behind it.
- A clear-all, a set reload and a BIST run wait until the pipeline is idle.

The head of the queue therefore issues in the cycle it arrives, and a beat is
never pushed into the input FIFO. A gather that finds its cell still queued for
write-back, or a full buffer, needs two lanes or a partition driven at its own
ports. The top testbench's ``depth`` run drives the top's worst cases: diagonal
rays at ``BIN_STEP`` 0xFFFF with a diagonal scroll at every header, ``vout_ready``
held low until the response FIFOs are full, and a set reload and a clear-all
while the previous tail is held back.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``cmap_ray_gen``
     - header capture, direction, position stepping, fractions and weights
   * - ``cmap_router``
     - footprint routing, credits, beat FIFO
   * - ``cmap_interp``
     - response join, interpolation, compare, output buffer and ``vout``
   * - ``cmap_scroll``
     - clear beats for the row and column entering view; starts the clear-all
   * - ``cmap_ring``
     - ring node, configuration and status registers, crossings
   * - ``cmap_bist_ctrl``
     - March C- sequencer for all 16 macros, result collection
   * - ``cmap_tap``
     - IEEE 1149.1 TAP
   * - ``cmap_clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
   * - ``cmap_sync``, ``cmap_reset_sync``
     - two-flip-flop synchronizer and reset release

A partition's clock gate is open while the core reset is asserted and until the
clear-all has ended, while any beat issued to it is unanswered, while it reports
``busy``, and for the whole BIST run. Every clock gate is forced on by
``scan_en``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8 ns (func, capture, bist), 40 ns (shift)
     - pin
   * - ``ring_clk``
     - 40 ns
     - pin
   * - ``tck``
     - 50 ns
     - pin

The three clocks are asynchronous to each other except in shift, where the
tester drives ``clk`` and ``ring_clk`` from one 25 MHz source.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - BIST enable
     - Checked
   * - func
     - 0
     - 0
     - 0
     - function at 125 MHz
   * - shift
     - 1
     - 1
     - 0
     - chains at 25 MHz
   * - capture
     - 1
     - 0
     - 0
     - launch and capture at 125 MHz
   * - bist
     - 0
     - 0
     - 1
     - SRAM BIST ports at 125 MHz

Test
----

Every flip-flop on ``clk`` and ``ring_clk`` is scanned, in 24 chains balanced to
within 1%. The TAP's own flip-flops on ``tck`` stay out of the chains, because
they hold ``test_mode`` during shift. Each partition holds six chain segments of
equal length. Top chain ``i`` runs from ``scan_in[i]`` through part of its top
segment, through segment ``i mod 6`` of partition ``i / 6``, and through the rest
of its top segment to ``scan_out[i]``. Every chain begins and ends on a
rising-edge top flip-flop beside the north pins, that is within 180 um (half
the spine's width) of the north edge. A lockup latch
(``sg13g2_dllrq_1``) sits wherever a chain changes clock domain and at every
partition boundary. No chain ends on a synchronizer's first stage.

The top's ``clk`` tree follows the partitions' own insertion delay, so at the
top's registers ``clk`` arrives about 1.2 ns after ``ring_clk`` in shift, where
both come from one source. A lockup latch is therefore needed wherever a chain
passes between the two clocks, in either direction. Each lockup latch is open
while the clock of the flip-flop before it is low, so its output changes half a
period after the launch, and its reset is tied high.

The chains are stitched by location during placement
(``flow/cmap_part/scan_stitch.tcl``, ``flow/cmap_top/scan_stitch.tcl``). In the
partition the scan flip-flops are split by height into six bands of equal
count, one a segment. Each band is walked west along its lower half and back
east along its upper half, so that both of its ends lie near the port edge, and
a lockup latch is its last element before ``scan_out``. The segments hold 774
or 775 flip-flops.

At the top the clk flip-flops are cut by x into 24 strips, the 12 western
strips for the chains of ``u_part_sw`` and ``u_part_nw`` and the rest for the
eastern partitions, each strip sized so that its chain reaches the common
length. A chain starts on the eight northernmost flip-flops of its strip
(``scan_in`` is timed against ``clk``), takes one 24th of the ``ring_clk``
flip-flops, runs south through its strip down to the height of its partition
pins, passes a lockup latch into the partition segment, and returns north
through the rest of the strip. The last flip-flop drives ``scan_out`` through a
buffer. Every full chain holds 951 or 952 flip-flops, and the top has 72 lockup
latches.

The stitching scripts write the chain order, which is kept in
``scan/cmap_part.chains`` and ``scan/cmap_top.chains`` and checked against every
new placement (``make part-chains top-chains``). The chain definitions for test
are traced from the final netlists after repair (``make test-files``), so they
name each cell as built, and kept in ``scan/final/``. Each chain is a ``chain``
line (index, scan input, scan output, length in flip-flops) and then one line per
element from the scan input to the scan output, closed by ``end``:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``flop``
     - instance, cell, clock, and in ``scan/final/`` the edge (``rise``)
   * - ``lockup``
     - instance, cell, clock of the flip-flop before it, and in ``scan/final/``
       the level at which it is open (``low``)
   * - ``segment``
     - partition instance, segment index, length (top only)

The first bit shifted in reaches the last flip-flop of the chain after as many
shift cycles as the chain has flip-flops.

A partition's scan ports are timed from lockup latches on both sides, which
launch on the falling edge. The half period from there to the next capture is
split evenly across the boundary, so ``scan_in`` has an input delay of three
quarters of the period and ``scan_out`` an output delay of one quarter.

BIST length
~~~~~~~~~~~

A BIST run starts at the falling edge of ``tck`` in Update-IR that makes
BIST_RUN the current instruction. Its length is counted in rising edges of
``clk``, and edge 1 is the first ``clk`` rising edge after that ``tck`` edge,
which is the first at which the request's synchronizer in ``cmap_core_bist`` can
sample it. A signal that rises at edge e is first sampled high at edge e + 1.
With no bin beat in flight, that is in an idle block or with a
header taken and no bin of its sweep taken, a run takes these edges:

.. list-table::
   :header-rows: 1

   * - Event
     - ``clk`` edge
   * - ``start`` pulse to ``cmap_bist_ctrl``
     - 3
   * - ``done`` rises, after the clear-all
     - 5,699
   * - ``vin_ready`` rises
     - 5,700

On silicon a request that changes within the setup or hold window of edge 1
can be taken one edge later, so a test program must accept ``vin_ready``
first sampled high at edge 5,701 or 5,702 and read BIST_STATUS after that.
Simulation has no such window, because the testbench's ``tck`` and ``clk``
edges never coincide, and ``vin_ready`` rises there at exactly edge 5,700. A
run that starts while bins are in flight is longer by the drain and the flush
beat of the interrupted sweep.

Size and lanes
--------------

The plan estimated 24,000 cells for each partition, 30,000 for the top's own
logic and about 126,000 placed in all, with ``LANES`` = 2. The first synthesis
at full size (slow corner, 8 ns, run ``synth-lanes`` in ``runs/``) gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Partition cells
     - Partition flip-flops
     - Partition cell area (mm2, macros aside)
     - Whole block cells (flat)
   * - 2
     - 44,621
     - 5,508
     - 0.634
     - 234,357
   * - 1
     - 32,365
     - 4,636
     - 0.488
     - 173,864

``LANES`` = 1 comes nearest the planned size and is the value built. The
requirements accept 1 or 2 lanes, the receive chain decimates to match, and a
sweep then takes 4,096 bin beats plus its header and clears. Even so the block
is about 38% over the plan's cell count. The difference has not been broken down by
unit. One large item the plan did not budget is the top's four response FIFOs
(16 beats each), which a trial synthesis of the interpolator alone at
``LANES`` = 2 put at 4,096 of its 5,001 flip-flops. Nothing was padded and no
function was cut.

Size recovery
~~~~~~~~~~~~~

``runs/area_breakdown.rst`` breaks the cells of release 1.1 down by unit and by
what the layout adds. It shows where the 59,000 cells over the plan lie, and it
is the reason that each change below cites. The largest items are the in-flight
buffer (14,393 of a partition's 32,906 cells in a synthesis that keeps the
hierarchy), the FIFOs of both levels, which shift every entry on a pop (a
partition's input FIFO and write queue 4,346 cells, the top's four response
FIFOs 9,949), the interpolator (7,689), and the multiplexer in front of every
register that loads on a condition. Every change keeps the ports, the function,
the latency and the throughput of this specification, the partition's 16-credit
input contract and its 16-beat input FIFO.

.. list-table::
   :header-rows: 1

   * - Change
     - Unit
     - Reason
   * - One adder per lane in place of one per entry. A lane's add reads the sums
       of its entry through the one-hot entry select, adds, and writes the result
       back into that entry only.
     - ``cmap_cell_buffer``
     - Every entry takes at most one add a cycle and at most ``LANES`` adds land
       a cycle, so 16 sets of 72-bit adders do the work of one set a lane.
   * - The entries' registers are clocked through a ``cmap_clock_gate`` for each
       group that loads on one condition (the cell and its set on allocation, the
       sums on allocation or an add, the value on a fill), with no hold
       multiplexer.
     - ``cmap_cell_buffer``
     - A hold multiplexer costs one to two cells a bit, and a gate serves from 13
       to 72 bits.
   * - FIFOs keep their entries in place, written at a write pointer and read
       through a multiplexer at a read pointer. Each slot is clocked through a
       gate that opens on a push into it.
     - ``cmap_part_fifo``, ``cmap_fifo``
     - Shifting toward the head gives every bit a three-way multiplexer and
       loads every slot on a pop.
   * - The top's response FIFOs and output buffer are as deep as the measured
       round trip of the router's credit loop at one lane, rounded up. The
       router's limit on beats outstanding up to ``vout`` follows that depth,
       while the partitions' credit stays 16.
     - ``cmap_interp``, ``cmap_router``
     - A depth beyond the round trip never fills at full rate, and the limit on
       outstanding beats keeps every FIFO from overflowing whatever the depth.
   * - Each interpolation step forms ``a + (((b - a) f) >> 8)`` with one signed
       multiplier, where the two products formed ``(a (256 - f) + b f) >> 8``.
     - ``cmap_interp``
     - ``256 a`` is a multiple of 256, so the two forms are equal for every
       input, and half the multipliers go.

The reciprocal and sine tables stay as they are (317 and 474 cells), and so does
the in-flight buffer's depth of 16 entries, since the partition testbench drives
a new cell on every beat. A partition holds the 13 entries that the sustained
rate needs, and the deadlock argument of section Partition needs the rest.

The layout adds about 4,900 cells to a partition between synthesis and the
final layout (port buffers, ties, fanout and timing repair, the clock tree and
hold buffers) and about 5,000 to the top. Repair is given the slack that each
stage measures, and the placer's timing-driven repair is not kept, so that
cells are not upsized on paths with slack to spare.

The outlines are then drawn again from the new cell areas by the rules of
section Floorplan: the partition near square at 66% utilization within 2 points
at the final placement, with its macros along the outer edges and its ports on
the edge facing the spine, and the spine at about 56% of its rows with the
top's own cells. The die stays near 1.15:1 and within the locked die-area goals
of 1.8 mm2 for a partition and 8.39 mm2 for the top. The power grid, the scan
chains (24, balanced within 1%), the lockup latches and the hand-off views are
made again for the new outlines.

Floorplan
---------

Partition
~~~~~~~~~

The partition is drawn in its own frame with its ports on the east edge. The
outline follows from the layout's cell area: 513,000 um2 placed and 551,000 um2
final (scan flip-flops, the clock, reset and scan-enable trees, repair), with
the four macros' 600,410 um2, must stay within 2 points of 66% at placement and
in the final layout. The core is 1334.88 x 1288.98 um (1.72 mm2), 64.7% placed
and 66.9% final, inset 3.84 um (x) and 3.78 um (y) in a 1342.56 x 1296.54 um
block. It is 3.6% wider than tall, which brings the die to 1.15:1 (section
Top). The width must hold the column of C and D (2 x 191.34 + 40 = 422.7 um)
and A or B (784.48 um) beside it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Place
     - Pins face
   * - C (``u_mem_c``)
     - R90
     - west edge, centred
     - east, into the 40 um channel
   * - D (``u_mem_d``)
     - R90
     - 40 um east of C
     - east, into the core
   * - A (``u_mem_a``)
     - R0
     - north edge, flush with the east edge
     - south
   * - B (``u_mem_b``)
     - MX
     - south edge, flush with the east edge
     - north

Halos are 6 um east and west and 20 um north and south, so 28 um of rows stay
in the channel between C and D. Every SRAM read register is placed beside its
``A_DOUT`` pin after global placement, because a read register placed in the
core cost 0.6 ns of the read path's 0.9 ns. The 209 ports lie on Metal3 along
the east edge between B and A. The grid has Metal1 rails, TopMetal1 straps of
2.2 um every 37.8 um, VDD and VSS alternating, an odd number with one on the
vertical centre line so that the R0 and MY copies line up, and Metal5 straps of
2.0 um every 11.34 um over A and B to their Metal4 supply pins. C and D need no
Metal5: their supply pins run east-west after the turn and TopMetal1 reaches
them directly, which leaves Metal5 over the column to C's nets. Signals are
routed on Metal2 to Metal5, with Metal1 inside the cells.

Top
~~~

The die holds the four partitions around the spine: 2 x 9.6 um edge channels,
two partitions of 1342.56 um and a 345.6 um spine give a width of 3049.92 um, and
2 x 18.9 um supply channels, two partitions of 1296.54 um and an 18.9 um channel
between them give a height of 2649.78 um, a ratio of 1.15. The spine is sized
for the top's 0.52 mm2 of final cells at about 56% of its rows (0.50 mm2 at
placement, 58% final). ``u_part_sw``
and ``u_part_nw`` are placed R0 and ``u_part_se`` and ``u_part_ne`` MY, so every
partition's ports face the spine.

The channel between the partition rows opens only at its two ends, because the
partitions block Metal1 to Metal5. A soft placement blockage covers it on both
sides of the spine, so global placement puts no logic there and its tracks are
left to the wires that must run along it (the video ports and their repeaters).

Each rail has a 6 um TopMetal1 bar in the north and south channels. A 10 um
TopMetal2 trunk lies over every partition strap and is joined to it along its
length, so each rail has a trunk every 75.6 um. In the spine, TopMetal1 straps of
5 um every 12.6 um carry 5 um TopMetal2 trunks. The six taps of each rail are
TopMetal2 pins where the trunks nearest the centres of the two partition columns
and of the spine cross the north and south bars.

The channel between the partition rows holds three rows, so four Metal1 rails
run 1,340 um from the core edge to the spine on each side. Each rail has a 2 um
TopMetal1 strap over it, west and east of the spine straps. The straps are
1.78 um apart, which is the 3.78 um row height less their width, and 2.8 um
from the partition outlines. Every trunk that crosses a strap of its own net,
one every 75.6 um, is joined to it by five TopVia2 cuts. A via stack of one row
of cuts (six on Via1 to Via4 and two on TopVia1, about 2.5 um long) takes the
strap down to its rail at the core edge and at joins at most 150 um apart. No
stack lies within 600 um of the spine straps, because the channel's wires
converge on the spine there and a stack takes one Metal3 and three Metal5
tracks of the 45 on each layer. The rails of that stretch are fed from both
ends. The rows of the channel draw 0.52 mW west of the spine and 0.38 mW east
of it (run top-ir-3), up to 0.24 uA per um of one rail along that stretch. On a
rail of 0.31 ohm per um the stretch adds about 3.3 mV to the 5 to 6 mV of the
trunks, and 150 um between stacks adds under 0.2 mV. The edge channels hold no
rows and need no straps.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` is a designed network at both levels, and no delay in it is built of
chains of small buffers. The bar is a worst arrival at any register of 2.9 ns
from the top's ``clk`` pin at the slow corner, and the aim is 2.6 ns. Release
1.1 reached 3.12 to 3.47 ns, of which up to 1.97 ns lay inside a partition and
about 1.5 ns before the partitions' pins, padded with chains of ``sg13g2_buf_1``.

The budget follows from the SRAMs. Their clock pins (``A_CLK`` and
``A_BIST_CLK`` of the four macros) are taken off the clock net before the tree
is built and driven afterwards by a branch of their own from the partition's
clock pin, an ``sg13g2_buf_16`` beside the pin and an ``sg13g2_buf_8`` beside
each macro. That branch reaches the macros about 0.5 ns after the pin at the
slow corner and 0.25 ns at the fast corner. The SRAM input hold needs the
registers that drive the macros to see the clock at least 0.8 ns later at the
slow corner and 0.34 ns later at the fast corner, so a partition's registers
need an insertion of about 1.4 ns and gain nothing from less. Release 1.1 gave
1.3 ns of advance, so about 0.4 ns of its partition insertion bought nothing.

.. list-table::
   :header-rows: 1

   * - Level
     - Root
     - Structure
     - Insertion (slow)
   * - ``cmap_part``
     - ``clk`` pin on the east edge
     - ``sg13g2_buf_16`` at the root and ``sg13g2_buf_8`` and ``sg13g2_buf_16``
       below it, at most 600 um apart, down to leaf clusters of at most eight
       sinks within 100 um. The clock gates are sinks of the upper levels, and
       the tree below each gate is built like the rest.
     - 1.4 ns aim at the registers; release 1.2 has a mean of 1.68 ns by
       sign-off's extraction
   * - ``cmap_top``
     - ``clk`` pin at the north edge of the spine
     - a trunk of ``sg13g2_buf_16`` stages at most 800 um apart down the spine,
       from which the partitions' clock gates and, behind them, the partitions'
       pins are reached, and the top's registers through levels of
       ``sg13g2_buf_8`` and leaf clusters of at most eight within 100 um
     - 1.0 ns to the partitions' pins. The top's registers arrive no later than
       the partitions' registers and at most 0.3 ns earlier. Release 1.2 has
       2.52 to 2.68 ns at the top's registers and up to 2.68 ns at the
       partitions' (flat timing)

The kit allows a fanout of eight, which binds every level. The top's tree is
balanced against the partitions' insertion from their timing views, so the
skew across a partition boundary stays within the half-period port budgets.

The figures recorded for each level against release 1.1 are insertion, skew,
skew between the registers on both sides of each partition boundary, and the
number of clock cells.

Reset and scan-enable distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` after its synchronizer, ``ring_rst_n`` after its synchronizer and
``scan_en`` from its pin are each distributed by a planned buffer tree rather
than by repair's buffering. At each level a tree has a root buffer
(``sg13g2_buf_16``) beside its source, a trunk along the spine or, in a
partition, along the port edge, and leaf buffers (``sg13g2_buf_8``) each serving
at most eight loads within 60 um. The transition target at every load is 0.4 ns
at the slow corner, against the 0.56 ns that release 1.1 reached on the top's
worst reset path. The port-visible reset behaviour of the interface page does
not change, in functional or test mode, and the reset bypass cells
(``u_reset_sync_core.u_bypass``, ``u_reset_sync_ring.u_bypass``) and
``u_tap.test_mode`` keep their names. The worst release slack and the worst
transition on each net are recorded against release 1.1.

RTL freeze
----------

The RTL is frozen at commit ``b47b88e``, the last change of the size recovery.
ECO 1 leaves it as it is and changes a copy through ``eco/eco1.patch``
(section ECO 1).
It was first frozen at ``d55e7a7`` for releases 1.0 and 1.1. From there on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit. The outlines are:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - ``die_area_um2``
     - Core (um2)
     - Final utilization
   * - ``cmap_part``
     - 1342.56 x 1296.54
     - 1,740,683
     - 1,720,643
     - 67.3% with the spare cells (cells and macros, fill aside); 66.9% in
       release 1.3
   * - ``cmap_top``
     - 3049.92 x 2649.78
     - 8,081,730
     - 7,916,180
     - 94.4% with the partitions (517,677 um2 of the top's cells in release 1.3,
       522,652 um2 with the spare cells)

Release 1.1 had a 1339.68 x 1341.90 um partition (1,797,717 um2) and a
3058.56 x 2740.50 um die (8,381,984 um2). The partition's final figure is that
of ``make part-final-check`` on the routed layout, which grew by 2.2 points
from placement with the clock tree, hold buffers and antenna diodes.

ECO 1: rounded output video
---------------------------

The display and tracking block takes ``vout_data`` as an unbiased estimate of
the video above clutter. The shift of the base design rounds toward minus
infinity, so every output in range reads half an LSB low. ECO 1 rounds to
nearest:

``vout_data = (256 v - M + 128) >> 8`` where ``256 v > M``, and 0 otherwise.

The sum needs no saturation. With ``v`` at most 255 and ``M`` at least 0 it is
at most ``256 * 255 + 128 = 65408``, below ``2^16``, so the 16-bit ``residue``
of ``cmap_interp`` holds it, and the result is at most 255. Where ``256 v > M``
the sum is at least 129, so the result is never negative. An out-of-range bin
has ``M = 0``, and ``(256 v + 128) >> 8 = v``, so it keeps ``vout_data = v``.
``vout_detect``, the map update, latency, throughput and the ports' timing are
unchanged, and no register is added.

In terms of the two bytes of ``M = 256 Mh + Ml``, the base output is
``v - Mh - 1`` when ``Ml`` is not 0 and the rounded one is ``v - Mh - 1`` only
when ``Ml`` is over 128. The two differ by one exactly where ``Ml`` lies in 1 to
128.

The change is made as an ECO on release 1.2's routed top. The base RTL,
constraints and flow stay as they are, so ``make`` rebuilds release 1.2's
databases. ``eco/`` holds the patch of ``cmap_interp``, the model and the
bench cases, which make applies to a copy in ``build/eco1/source``. The
partitions are not touched.

Cone
~~~~

``result_data`` feeds only the output buffer, so the registers whose next state
changes are the eight video bits of each of its 13 slots
(``u_interp.u_output_buffer.g_slot[*].value[0..7]``), 104 in all. The stage
finds them by name in the routed top and walks up from each D pin through the
repair buffers to the net behind the last logic gate. Each of the eight such
root nets feeds the 13 slots of its bit and nothing else, and the stage stops
if that no longer holds. The old cone is the logic from those root nets back to
registers. The query on release 1.2's routed top (``make eco1-plan``) gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - root nets, each driven by an ``a221oi``, ``nor2``, ``nor3`` or ``a21oi`` gate
     - 8
   * - cells in the old cone
     - 68
   * - of those, serving only the changed registers, removed
     - 63
   * - of those, shared with the detection compare and kept
     - 5 (two repair inverters, a buffer and two inverters)
   * - registers the cone starts from
     - ``mean_result[15:0]``, ``y_video[7:0]``, ``y_in_range``

Logic added
~~~~~~~~~~~

No tool computes a functional patch. The patched RTL is synthesized with the
base top's script and settings, and the fan-in cone of the same 104 D pins is
taken from that netlist (``scripts/eco_cone.py``): 70 cells, of which 22 are
``nand2`` and the rest small gates, two buffers from synthesis and no register.
The base netlist's cone was restructured by synthesis, so no old gate can be
kept in the new cone. The stage builds the 70 cells in the routed top, joins
their inputs to the same registers' output nets, hands each root net to its new
driver, and removes the old gates that then drive nothing. The 5 shared cells
keep their other loads.

Placement
~~~~~~~~~

Each new cell is put at the mean position of the pins it joins, repeated until
the cells inside the cone settle, and then legalized into free sites while
every existing cell is held in place. Fill is taken out only in the window that
the old and new cells span, and every fill cell that no new cell overlaps goes
back under its own name and place. The gaps left around the new cells get new
fill cells (``eco1_fill_*``).

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack into the 104 D pins on the routed top before the ECO, with parasitics
extracted by the layout tool and the flow's SDC (``make eco1-plan``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner (ns)
     - Fast corner (ns)
   * - setup
     - +2.850
     - +5.778
   * - hold
     - +0.787
     - +0.264

The new cone has the depth of the old one and its cells are unsized, so setup
slack of about +1.4 ns at the slow corner is expected, which leaves room for the
longer wires of a cone placed around existing cells. Timing repair is part of
the stage and would size only the new cells. None is planned.

Bounds
~~~~~~

The ECO's sign-off configuration holds its figures as goals. No cell of the
routed top may move (``cells_moved`` 0). ``cells_added`` is at most 80, the 70
new gates and room for 10 repair cells, and ``cells_removed`` at most 63, the
old gates. Sign-off counts neither in fill. ``nets_rerouted`` is at most 280.
It counts the 99 nets whose pins change (62 new ones, the 8 root nets, 25
register outputs and 4 nets that lose loads), the 55 nets that go with the old
gates, and the neighbours that the detailed router moves aside to make way,
about 110 in a trial of the stage.

From release 1.4 the stage runs on the spare-cell base, whose top comes from a
new synthesis. The same query there gives 8 root nets, an old cone of 63 cells
(61 removed, 2 repair inverters kept) and a new cone of 69 cells, with 96 nets
whose pins change and 53 that go with the old gates. The bounds follow: at
most 79 cells added, 61 removed and 200 nets rerouted, and none moved. The
changed paths have +2.796 ns of setup slack at the slow corner and +0.329 ns
of hold at the fast corner before the stage (``runs/eco1.rst``).

Spare cells
-----------

Both levels carry spare gates, so that a late fix can be made by rewiring them
in the metal and via layers alone. They are placed by the layout flow, not
written in the RTL, which stays frozen.

Group
~~~~~

One spare group holds the gates below. The mix follows the cells that this
block's logic uses most. In the synthesized partition ``a22oi``, ``nor2``,
``inv``, ``o21ai`` and ``nand2`` lead the logic gates, and ECO 1's new cone was
22 ``nand2`` of 70 cells, then ``nand3``, ``nor2``, ``inv`` and ``a21oi``. The
flip-flop is the block's own register cell. A ``buf_4`` can drive a long
rewired net, and the multiplexer serves a changed select.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Inputs tied
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - 2
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 4
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 4
   * - ``a21oi``
     - ``sg13g2_a21oi_1``
     - 1
     - 3
   * - ``a22oi``
     - ``sg13g2_a22oi_1``
     - 1
     - 4
   * - ``o21ai``
     - ``sg13g2_o21ai_1``
     - 1
     - 3
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 3
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 1
     - 1
   * - ``dff``
     - ``sg13g2_dfrbpq_1``
     - 1
     - 2 (``D``, ``RESET_B``)
   * - ``tie``
     - ``sg13g2_tielo``
     - 4
     - 

A group is 17 cells, 51.4 um of row and 194.1 um2. Its 28 inputs are spread
over the four tie cells, seven on each, because the library's fanout limit of 8
binds a tie cell's output as well. The list is kept in ``flow/spares/plan.txt``,
which the layout stage and the spare check both read.

Reach
~~~~~

A rewired path gains a spare gate at some distance from the logic it serves.
The gate drives that distance of wire back to the load, and the gate ahead of it
drives the same distance out. With drive-1 gates at the slow corner (Liberty of
``sg13g2_nand2_1``, input transition 0.17 ns, 0.173 fF and 2.07 ohm per um of
routed wire), the cost of one spare gate at a routed distance d is:

.. list-table::
   :header-rows: 1

   * - d (um)
     - Spare gate (ns)
     - Added to the driver (ns)
     - Wire (ns)
     - Total (ns)
   * - 100
     - 0.254
     - 0.160
     - 0.004
     - 0.42
   * - 150
     - 0.318
     - 0.219
     - 0.008
     - 0.55
   * - 212
     - 0.392
     - 0.292
     - 0.016
     - 0.70
   * - 300
     - 0.495
     - 0.395
     - 0.032
     - 0.92

The partition's worst setup slack in release 1.3 is +0.655 ns, so one spare
gate costing about 0.7 ns fits almost every register path. A routed distance of
212 um is a straight-line distance of 150 um in the worst direction. The reach
is therefore 150 um in a straight line from every standard cell to a group. The
top's worst path (+0.372 ns) has less, and an ECO there checks the slack of its
changed paths in its plan.

Spread
~~~~~~

The groups stand on a staggered grid: rows 1.5 p apart, points sqrt(3) p apart
along a row, every other row shifted by half a step. No place between the
points is then farther than p from one of them. With p = 145 um and the cells
of a group within about 15 um of its point, every standard cell is within about
150 um of each kind. The grid covers the core at the partition and the spine at
the top. Points are clamped 20 um inside the region and pushed out of macros to
their nearest edge. A row position that no point reaches gets a point of its
own. The grid's offset is the one of 16 trial offsets (quarter steps) that
needs the fewest groups, and points that no row position needs are dropped. The
stage fails if a placed standard cell is farther than the reach from a group's
point, and the spare check on the final DEF holds every kind to 160 um, which
allows for the spread of a group's cells about its point. Standard cells outside the spine at the top (port buffers and antenna
cells in the channels) are not served by the spine's groups.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of the level's cell area
   * - ``cmap_part`` (each copy)
     - 35
     - 595
     - 6,795
     - 1.2% of 550,738 um2
   * - ``cmap_top`` (spine)
     - 26
     - 442
     - 5,048
     - 1.0% of 519,944 um2

The partition's final utilization rises by about 0.4 points, from 66.9%, and
stays within 66% +/- 2 points, so its outline does not change. The top's
channel widths stay as they are.

Ties, clock and protection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input but the flip-flop's clock is tied low through the group's
tie cells, never straight to a rail. Outputs are left open. The flip-flop's
reset is tied low as well, so it holds 0 until a change uses it.

The flip-flop's ``CLK`` is joined to the level's ``clk`` net before the clock
tree is built, so the tree builder takes it as a sink like any other register.
A metal-only change that uses it rewires ``D``, ``RESET_B`` and ``Q`` and
leaves ``CLK`` on its leaf, so the clock tree's cells, places and sinks stay as
they were. A change in the ``ring_clk`` or ``tck`` domain would have to move
the pin to another tree and is not metal-only in that sense.

The spares are placed and fixed (``LOCKED``) after placement and before the
clock tree, in free sites of the legal placement, so no other cell moves. Every
spare and tie net is marked dont_touch at once, so repair neither sizes,
buffers nor removes them. The flip-flops get the mark right after the tree is
built, since the tree builder refuses a dont_touch sink. Spares are added after
the scan chains are stitched and are plain flip-flops, so no chain holds them.
An ECO stage holds them in place unless it uses them.

Names
~~~~~

A spare is named ``spare_gNN_KIND_K``, where ``NN`` numbers the group from the
south-west, ``KIND`` is the kind above and ``K`` counts from 0 within the
group (``spare_g07_nand2_1``). The net of tie cell ``spare_gNN_tie_K`` is
``spare_gNN_low_K``, since sign-off's netlist reader refuses a net and a cell
of the same name.

ECO 2: IDCODE version 2
-----------------------

From release 1.4 on, the TAP's IDCODE carries version 2, so that a test
program can tell parts of release 1.4 from earlier ones. IDCODE changes from
``0x1C3A0001`` to ``0x2C3A0001``. Nothing else of the TAP, the scan chains or
the function changes. The change is made on ECO 1's routed top by rewiring one
spare group, in the metal and via layers alone.

``eco/eco2.patch`` is applied after ECO 1's patch to a copy in
``build/eco2/source``. It changes the TAP's ``IDCODE`` constant, the model's
and the TAP pattern generator's IDCODE, and the bench's expected IDCODE in the
copy. It also adds an ``idcode`` case, which reads IDCODE through the TAP after
the resets, through the pause states, after ``BYPASS`` and after a TAP reset.

Capture logic
~~~~~~~~~~~~~

``IDCODE`` and the BIST status share one shift register, ``u_tap.data_shift``.
In Capture-DR with ``IDCODE`` selected it loads the code, so only the capture
value of bits 28 (1 to 0) and 29 (0 to 1) changes. ``make eco2-plan`` finds
the logic in ECO 1's routed top (``scripts/eco2_plan.py``). It takes the D net
of each register by name, and the capture-select net as the nearest net in bit
28's fan-in whose function over the TAP's ``state`` and ``instruction``
registers is Capture-DR with ``IDCODE``. It evaluates each candidate's cone
from the cells' Liberty functions for all 256 values, and a register that
resets to 1 from a reset-to-0 cell counts as holding its complement.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net in ECO 1's top
     - Driver
   * - next state of ``data_shift[28]``
     - ``_13831_``
     - ``_28842_`` (``nand2``)
   * - next state of ``data_shift[29]``
     - ``_13834_``
     - ``_28845_`` (``o21ai``)
   * - capture-select, Capture-DR with ``IDCODE``
     - ``_13711_``
     - ``_28723_`` (``nor2b``)

Gate-level change
~~~~~~~~~~~~~~~~~

With ``d`` the present next state and ``s`` the capture-select net, the new
next states are ``d28 & !s`` and ``d29 | s``. Where ``s`` is low both equal
the old ones, and where it is high bit 28 loads 0 and bit 29 loads 1. In
gates:

- bit 28: ``nor2(inv(d28), s)``
- bit 29: ``inv(nor2(d29, s))``

Two inverters and two ``nor2`` gates do this. The select net already has 8
loads, the library's fanout limit, so the two new loads go on a spare
``buf_4`` driven from it (``eco2_select``), and the buffer also takes the
select net's existing load nearest to it (``_28835_/C1``, an ``a221oi`` of
another IDCODE bit), which leaves the select net at 8 and the buffer at 3.
One spare group serves. The stage takes the group with the smallest largest
distance from the two registers and the select net's driver:

.. list-table::
   :header-rows: 1

   * - Spare
     - Role
     - Nearest of the three (um)
   * - ``spare_g03_inv_0``
     - ``inv(d28)``
     - 115.0
   * - ``spare_g03_nor2_0``
     - bit 28's new D
     - 124.1
   * - ``spare_g03_nor2_1``
     - ``nor2(d29, s)``
     - 137.6
   * - ``spare_g03_inv_1``
     - bit 29's new D
     - 141.7
   * - ``spare_g03_buf4_0``
     - ``eco2_select``, the buffered select net
     - 115.7

Distances are routed (x plus y) from the spare's origin to the nearest of the
registers and the driver. The largest from any of the three is 153.1 um.

Nets whose pins change
~~~~~~~~~~~~~~~~~~~~~~

Twelve nets change their pins and are routed again: the two old D nets (each
loses a register pin and gains a spare input), the capture-select net (gains
the buffer's input and loses ``_28835_/C1``), the five new nets
(``eco2_select``, ``eco2_bit28_inverted``, ``eco2_bit28``,
``eco2_bit29_inverted``, ``eco2_bit29``), and the group's four tie nets, which
lose the spare inputs. Every other net keeps its wires. The stage holds them as
fixed special wires in a scratch session from the edited DEF, routes the
twelve nets there, and splices their wiring into the edited DEF. An antenna fault on a new wire is
mended by a jump to a higher layer, since a diode would change the base layers.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two registers are in the ``tck`` domain (50 ns). Slack into their D pins on
ECO 1's routed top before the change, with parasitics extracted by the layout
tool (``make eco2-plan``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner (ns)
     - Fast corner (ns)
   * - setup
     - +7.201
     - +7.676
   * - hold
     - +0.441
     - +0.154

Each bit gains two drive-1 gates and up to about 300 um of wire, about 1.5 ns
at the slow corner by the table of section Spare cells, so setup keeps over
5 ns. Hold only gains delay.

Bounds
~~~~~~

The ECO's sign-off configuration keeps ports, pins, pin order, outline, clock
tree, placement and base layers from ECO 1's final DEF, and lets only the
metal and via layers change. ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` are each 0. ``nets_rerouted`` is at most
12, the nets whose pins change. It was 11 in the first plan, which put the two
new loads straight on the select net, and release 1.4's first run failed the
select driver's fanout (10 against 8), so the buffer was added and the bound
raised with that reason.

ECO 3: reset copy, BIST results and the TAP's update edge
---------------------------------------------------------

ECO 3 mends three faults of the top's own logic on ECO 2's routed top. No
partition changes.

- The configuration copy after a core reset, and the status after a ring
  reset, could be a transfer that the sending side started while the receiving
  side was still in reset. The target side of ``cmap_ring_handshake`` now holds
  its synchronized request and its acknowledge inverted, so both read 1 while
  the target is in reset. The source then starts no transfer, and a request
  still high when the reset ends is acknowledged without a strobe. Every
  strobe is of a transfer started after the target left reset.
- The BIST results (``result_fail``, ``result_first``) leave the core reset and
  clear only as a run starts, so a BIST_STATUS capture that still sees the
  TAP's synchronized ``done`` high after ``rst_n`` falls reads the last run's
  results.
- The TAP's instruction register, ``test_mode`` and ``bist_run`` change on the
  falling edge of ``tck`` in Update-IR and Test-Logic-Reset.

``eco/eco3.patch`` is applied after ECO 2's patch to a copy in
``build/eco3/source``. Besides the RTL it adds the bench cases ``resetcopy``,
``statuscopy``, ``bistreset`` and ``updateedge`` (``tb/README.rst``).

Gate-level change
~~~~~~~~~~~~~~~~~

``make eco3-plan`` finds the cells in ECO 2's final DEF
(``scripts/eco3_plan.py``), and the stage adds new cells in the fill beside
the registers they serve.

.. list-table::
   :header-rows: 1

   * - Change
     - New cells
     - Pins moved
   * - six TAP registers, on three ``tck`` leaves, take each leaf through an
       inverter
     - 3 ``inv_2``
     - 6
   * - each handshake: an inverter before the first stage of the request
       synchronizer and one before the first stage of the acknowledge
       synchronizer; the synchronized request and the acknowledge trade their
       loads in the strobe logic
     - 4 ``inv_1``
     - 9
   * - 256 result registers: ``RESET_B`` of each reset leaf's result registers
       on a tie cell at their centre
     - 43 ``tiehi``
     - 256

The strobe is ``request & !acknowledge``, which is unchanged when both inputs
are inverted and swapped, so the swap of loads is exact whatever gates form
it. A load that is a buffer is looked through, because such a buffer can also
carry the scan chain on to the next register, and its scan load must stay. The
acknowledge registers, whose stored value is now inverted, take the patched
RTL's name ``acknowledge_n``, and the chain definitions of ECO 3's netlist name
them so (``make eco3-chains``). 29 reset leaf buffers that served only result
registers, and the two branch buffers that served only those leaves, are left
without loads and are removed. With the pins of the new cells, 278 pins change.

Timing and bounds
~~~~~~~~~~~~~~~~~

The stage's own report, with parasitics extracted by the layout tool, gives the
worst slack of paths into and out of the changed registers after the change
(``make eco3-top``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slow corner (ns)
     - Fast corner (ns)
   * - setup
     - +2.469
     - +3.211
   * - hold
     - +0.398
     - +0.129

The ECO's sign-off configuration keeps ports, pins, pin order, outline, clock
tree and placement from ECO 2's final DEF, except the three clock inverters,
the six TAP registers that move to them, the two renamed registers and the 31
removed buffers. ``cells_added`` is at most 52 (the 50 new cells and the two
registers under their new names), ``cells_removed`` at most 33, ``cells_moved``
and ``cells_resized`` 0, and ``nets_rerouted`` at most 129, the 82 nets whose
pins change and those that the router moves aside.

Production test patterns
------------------------

The block ships stuck-at and transition scan patterns for its final netlist.
They are made by the project's own ATPG program (``atpg/``), replayed on the
netlist in the simulator, sampled by fault injection, simulated with sign-off's
delays and written as STIL for the tester (``make patterns``). Every bar in
this section is the project's own and is not a sign-off limit.

Netlist
~~~~~~~

Patterns are made for ECO 2's final top together with the partition's final
netlist, flattened, so each of ``u_part_sw``, ``u_part_se``, ``u_part_nw`` and
``u_part_ne`` is a copy of its own with its own faults. A flat name is the
partition instance and the cell's name joined by ``/``
(``u_part_ne/u_arb.value[60]$_DFFE_PP_``), and a pin is named after a further
``/``. The chains are those of ``scan/final/``.

Fault universe
~~~~~~~~~~~~~~

The stuck-at universe holds a stuck-at-0 and a stuck-at-1 fault on every pin of
every standard cell, inputs and outputs, spare cells and tie cells included.
Fill, decap, tap and antenna cells are left out, since they have no logic pin,
and so are the SRAM macros' insides, which the memory BIST tests. A fault on a
net at a macro pin is counted at the standard-cell pins on that net.

The universe is collapsed by equivalence before generation: an input fault at
a cell's controlling value with its output fault (``and``, ``nand``, ``or``,
``nor``, inverters and buffers), and the driver's output fault with the single
load's input fault on a net of one load. Both counts are reported, and the
coverage figures are taken over the full universe, each fault taking the class
of its collapsed representative.

The transition universe holds a slow-to-rise and a slow-to-fall fault on the
same pins, collapsed only through inverters, buffers and nets of one load. A
transition fault on a clock pin is a gross delay: the capture pulse is lost at
that pin. A slow fall there counts only on a pattern whose launch pulse reaches
the pin, since without it no falling edge comes before the capture.

Fault classes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - A fault is placed here when
   * - detected
     - DT
     - a pattern's expected response differs from the faulty response at a
       known value of an unloaded cell or a strobed output
   * - detected by the chain test
     - DI
     - it lies on the shift path only (scan data and scan enable pins, lockup
       latches, chain ports and their buffers) and breaks the chain test
   * - possibly detected
     - PD
     - the good response is known and the faulty one is X at an observe point
   * - unused
     - UU
     - no path leads from the pin to an observe point or to any cell
   * - tied
     - TI
     - the pin is held by a tie cell at the fault's own value
   * - blocked
     - BL
     - every path from the pin meets a cell input held at its controlling value
       by a tie cell
   * - redundant
     - RE
     - the search proved that no pattern detects it, with the inputs and cells
       of the constraints file left free
   * - untestable
     - UT
     - the search proved that no pattern detects it under the constraints, or
       it lies only behind an SRAM (the cause is ``sram``, ``constraint`` or
       ``tap``)
   * - not detected
     - ND
     - the search was not tried or found no pattern
   * - aborted
     - AB
     - the search stopped at its backtrack limit

Test coverage is (DT + DI + PD / 2) / (all - UU - TI - BL - RE). Fault
coverage is the same sum over all faults. UT, ND and AB count against both.

Test protocol
~~~~~~~~~~~~~

The tester enters scan through the TAP with release 1.4's
``patterns/release_1.4/scan_entry.pat`` (TAP reset, IDCODE 0x2C3A0001 and
SCAN_MODE) with ``rst_n`` and ``ring_rst_n`` high. SCAN_MODE
then holds ``test_mode`` at 1, and ``tck`` stays stopped low with ``trst_n``
high and ``tms`` low for the whole set.

Each pattern loads every chain, applies its primary inputs, pulses its capture
and unloads every chain while the next pattern loads. The 24 chains shift
together at 25 MHz with ``scan_en`` high, ``clk`` and ``ring_clk`` from one
source, 952 shift cycles a load. A chain of 951 flip-flops takes a pad bit
first, which falls off its end. Capture runs with ``scan_en`` low. Exactly one
clock or one reset pulses in a capture:

.. list-table::
   :header-rows: 1

   * - Kind
     - Set
     - Capture
   * - ``clk``
     - stuck-at
     - one ``clk`` pulse
   * - ``ring_clk``
     - stuck-at
     - one ``ring_clk`` pulse
   * - ``reset``
     - stuck-at
     - ``rst_n`` and ``ring_rst_n`` low together for 20 ns, both clocks
       stopped (interface page, Resets in test mode)
   * - ``clk``
     - transition
     - launch on capture, two ``clk`` pulses 8 ns apart
   * - ``ring_clk``
     - transition
     - launch on capture, two ``ring_clk`` pulses 40 ns apart, its own period

Because one clock pulses in a capture, a path between ``clk`` and ``ring_clk``
starts at a register that holds its loaded value for at least one shift period
before the capture, so it gives no race and needs no mask. ``rst_n`` and
``ring_rst_n`` are high in every other capture, and SCAN_MODE takes both past
their synchronizers. The stuck-at set strobes the primary outputs after the
load and before the capture pulse; the transition set strobes none.

The constraints file ``scan/capture.constraints`` holds the rest:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``input NAME VALUE``
     - a primary input held at ``VALUE`` through capture (``scan_en`` 0,
       ``trst_n`` 1, ``tms`` 0, ``tck`` 0)
   * - ``cell NAME VALUE``
     - a scan cell loaded with ``VALUE`` that must hold it after every capture
       frame
   * - ``hold NAME VALUE``
     - a non-scan cell holding ``VALUE`` after the TAP set-up
   * - ``clock NAME PERIOD``
     - a capture clock and its launch-to-capture period in ns

The cell constraints hold the BIST enables at 0 (``u_bist_ctrl.bist_enable``,
``u_core_bist.part_bist_enable``, and each partition's ``bist_enable_q`` and
the collars' enables), because the capture mode's timing is analysed with BIST
off (``constraints/cmap_top/capture.sdc``). A name the netlist does not hold
stops the program.

Cell models
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Element
     - Model in capture
   * - clock gate (``sg13g2_slgcp_1``)
     - passes a pulse when ``GATE`` or ``SCE`` was 1 before it; ``SCE`` is
       ``scan_en``, 0 in capture, so the functional enable decides, and gates in
       series multiply
   * - scan flip-flop
     - takes ``D`` at a pulse that reaches it, or its scan input where ``SCE``
       is 1; 0 while ``RESET_B`` is low
   * - lockup latch
     - transparent, since its clock is low before and between capture pulses
   * - SRAM
     - a black box: its outputs are X in every frame and its inputs are
       observed nowhere
   * - TAP flip-flop on ``tck``
     - holds; ``hold`` lines give the values that the set-up leaves, the rest
       are X
   * - spare flip-flop
     - X, with its inputs tied and its output unused
   * - synchronizer's first stage
     - a scan flip-flop like any other; its input comes from the other clock,
       which does not pulse in that capture

Bars
~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar
     - Aim
   * - stuck-at test coverage
     - 95%
     - 98%
   * - transition test coverage
     - 80%
     - 90%
   * - patterns that break a constraint
     - none
     -
   * - replay mismatches, parallel and serial
     - none
     -
   * - injected faults, of those called detected, that the replay misses
     - none (at least 500 in the sample)
     -
   * - timing-check violations in the timed runs
     - none outside the listed exceptions
     -

A figure under its bar fails ``make signoff`` unless it stands in
``patterns/known_misses.txt`` with its reason and best figure.

Run budget
~~~~~~~~~~

A pattern takes 952 shift cycles at 40 ns and its capture cycles, so about
38.1 us on the tester, with the unload of one pattern overlapping the load of
the next and one final unload. The TAP set-up takes about 5 us. A set of 2,000
patterns would take about 77 ms. The program runs on 8 threads with a fixed
seed, so a run repeats exactly, and its stuck-at and transition runs together
must stay within about 60 minutes of ``make signoff``.

Waveforms
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Table
     - Period
     - Inputs applied
     - Pulses
     - Outputs strobed
   * - ``shift``
     - 40 ns
     - 0 ns
     - ``clk`` and ``ring_clk`` high from 20 to 30 ns
     - 15 ns
   * - ``capture``
     - 8 ns
     - 0 ns
     - ``clk`` high from 4 to 6 ns
     - 3 ns
   * - ``ring_capture``
     - 40 ns
     - 0 ns
     - ``ring_clk`` high from 20 to 30 ns
     - 15 ns
   * - ``reset``
     - 40 ns
     - 0 ns
     - ``rst_n`` and ``ring_rst_n`` low from 10 to 30 ns
     - 5 ns
   * - ``tap``
     - 50 ns
     - 0 ns
     - ``tck`` high from 25 to 50 ns
     - 20 ns

The last shift cycle of a load is followed by one ``capture`` cycle (or
``ring_capture`` or ``reset``) with ``scan_en`` low and no pulse, in which the
outputs are strobed, then the capture cycles, then the first shift cycle of the
unload. A ``reset`` capture ends with a quiet ``reset`` cycle, so that the
release lies at least one ``ring_clk`` period before the next shift edge.
