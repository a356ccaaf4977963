Interface
=========

This page gives what is seen at the ports and registers of ``cmap_top`` and of the
partition ``cmap_part``. The arithmetic behind the returned values is in the
specification, section Function. Every figure here is for ``LANES`` = 1, the value built, unless a
formula in ``LANES`` is given.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``vin_valid``
     - in
     - 1
     - ``clk``
     - input beat offered
   * - ``vin_ready``
     - out
     - 1
     - ``clk``
     - input beat taken when ``vin_valid`` and ``vin_ready`` are both high
   * - ``vin_first``
     - in
     - 1
     - ``clk``
     - first header beat of a sweep
   * - ``vin_data``
     - in
     - 8 x ``LANES``
     - ``clk``
     - header word or video bins, lane ``i`` in bits ``8i+7:8i``
   * - ``vout_valid``
     - out
     - 1
     - ``clk``
     - output beat offered
   * - ``vout_ready``
     - in
     - 1
     - ``clk``
     - output beat taken when both are high
   * - ``vout_first``
     - out
     - 1
     - ``clk``
     - first output beat of a sweep
   * - ``vout_data``
     - out
     - 8 x ``LANES``
     - ``clk``
     - clutter-suppressed video, lane ``i`` in bits ``8i+7:8i``, rounded to
       nearest from release 1.3 on
   * - ``vout_detect``
     - out
     - ``LANES``
     - ``clk``
     - detection flag of each lane
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 25 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - register ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - high on every byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - high on every forwarded frame byte
   * - ``tck``
     - in
     - 1
     -
     - test clock, 20 MHz
   * - ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 mode select and data in, sampled on the rising edge
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - data out, changes on the falling edge, 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - scan chain outputs, launched by rising-edge flip-flops

``test_mode`` is not a top port. It is driven by the TAP (instruction SCAN_MODE).
The chains and their lengths are listed in ``scan/final/cmap_top.chains``, traced from the final netlist.

Video transfers
---------------

A sweep on ``vin`` is a header of ``8 / LANES`` beats followed by exactly
``4096 / LANES`` bin beats. The header holds four 16-bit words in this order.

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Format
   * - 0
     - antenna bearing, relative to the heading
     - unsigned, 2^16 units per turn, clockwise from the bow
   * - 1
     - heading
     - unsigned, 2^16 units per turn, clockwise from north
   * - 2
     - own-ship position x (east)
     - unsigned 7.9 cells, wraps modulo 128
   * - 3
     - own-ship position y (north)
     - unsigned 7.9 cells, wraps modulo 128

With ``LANES`` = 2 one beat carries one word in ``vin_data[15:0]``. With
``LANES`` = 1 a word takes two beats, low byte first. Bin ``i`` (0 to 4095) of
the sweep is lane ``i mod LANES`` of bin beat ``i / LANES``. A bin is an unsigned
8-bit log-video sample.

``vin_first`` is read only while the block waits for a header. A beat taken in
that state with ``vin_first`` low is discarded. Once a header has started, the
block counts the header and bin beats of the sweep and ignores ``vin_first``
until the sweep's last bin beat has been taken.

Every bin beat gives exactly one output beat, in order. ``vout_first`` is high
on the output beat of bin beat 0. Headers and the block's own clear beats give
no output. With ``vout_ready`` high and no bank-conflict stall, the output beat
of a bin beat taken at clock edge ``t`` is sampled valid first at edge
``t + L``, where ``L`` is the fixed latency, at most 16. The bench reports it as
``FIGURE latency_cycles``. ``vout_valid``, once high, stays high
with stable ``vout_first``, ``vout_data`` and ``vout_detect`` until the beat is
taken. ``vin_valid``, once high, stays high with ``vin_first`` and
``vin_data`` stable until the beat is taken. ``vin_ready`` may fall in any
cycle. It is low:

- while ``rst_n`` is low, and after its release until the configuration copy and
  the clear-all have ended;
- during a clear-all, while the pipeline drains ahead of a clear-all or of a
  configuration reload, and during a BIST run;
- while the block's internal buffers are full, including under ``vout_ready``
  back-pressure.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``. This block holds one node. A
frame is four bytes with ``ring_in_frame`` high on each. A frame ends when
``ring_in_frame`` falls; at least one idle cycle separates frames.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - hop count. The node that receives 0 is addressed.
   * - 1
     - bit 7 write (1) or read (0), bits 6:0 register address
   * - 2
     - data bits 15:8
   * - 3
     - data bits 7:0

The node forwards every byte and its frame bit to ``ring_out_data`` and
``ring_out_frame`` two ``ring_clk`` cycles after it arrives: a byte sampled at
edge k is sampled on ``ring_out`` at edge k + 2. ``ring_out_data`` is 0 between
frames. It forwards byte 0
as the hop count minus one, modulo 256. In a read addressed to it, the node
replaces bytes 2 and 3 with the register's value, sampled when byte 1 arrives.
A write addressed to it takes effect when byte 3 has arrived. A frame of fewer
than four bytes writes nothing. Bytes after the fourth are forwarded unchanged.
While ``ring_rst_n`` is low, ``ring_out_frame`` and ``ring_out_data`` are 0 and
frames are ignored. After ``ring_rst_n`` is released, a frame whose byte 0
comes before the fourth ``ring_clk`` edge is dropped whole and not forwarded;
the node serves the next frame.

Registers
~~~~~~~~~

All registers are 16 bits wide. Unused bits read 0 and writes to them are
ignored. Addresses not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``IDENTITY``
     - RO
     - 0xC3A1
     - block identity
   * - 0x01
     - ``BIN_STEP``
     - RW
     - 0x1000
     - distance between bins in 2^-16 cell; values below 0x0400 act as 0x0400
   * - 0x02
     - ``MAP_RADIUS``
     - RW, bits 5:0
     - 62
     - bins at this distance in cells or beyond are out of range; values above 62
       act as 62
   * - 0x03
     - ``UPDATE_SHIFT``
     - RW, bits 3:0
     - 4
     - recursive-average gain 2^-a
   * - 0x04
     - ``THRESHOLD_FACTOR``
     - RW, bits 7:0
     - 0x30
     - k, unsigned 4.4
   * - 0x05
     - ``DEFAULT_THRESHOLD``
     - RW
     - 0x8000
     - threshold of out-of-range bins, unsigned 8.8
   * - 0x06
     - ``CLEAR_MEAN``
     - RW
     - 0x0000
     - mean of a cleared cell, unsigned 8.8
   * - 0x07
     - ``CLEAR_DEVIATION``
     - RW
     - 0x0000
     - mean deviation of a cleared cell, unsigned 8.8
   * - 0x10
     - ``STATUS``
     - RO
     - 0
     - Bit 0 is core ready: 1 from the end of the clear-all that follows a
       core reset until the next core reset. Bit 1 is clear-all running and
       bit 2 BIST running.
   * - 0x11
     - ``SWEEP_COUNT``
     - RO
     - 0
     - sweeps whose whole header the core has taken since its reset, modulo
       2^16. A header that a BIST run cuts short is not counted.

Registers 0x01 to 0x07 form the configuration. Any write to one of them counts
as a change, even of an equal value. ``STATUS`` and ``SWEEP_COUNT`` read 0 from a
core reset until the core's first configuration copy. After a ring reset they
read their reset values until the first status transfer that started after
the release has arrived. The core holds two copies of the configuration
(sets 0 and 1) besides its own copy of the ring registers.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A write to a configuration register marks the ring's configuration changed. The
ring side then loads all seven registers into a transfer register, raises a
request, and holds the transfer register until the core acknowledges it (a
four-phase handshake through ``cmap_sync``). The core copies the transfer
register into its own copy. Writes during a transfer are sent in the next
transfer. After every core reset the core asks for a complete copy, sent in a
transfer that starts after the core has left reset, so its copy always equals
the ring registers once the transfer ends, whether or not a write has occurred
since. A configuration read back through the ring is therefore the
configuration that the next sweep will use, once about ten ``ring_clk`` cycles
have passed.

At each header the core compares its copy with the set of the previous sweep.
If they are equal, the new sweep uses the same set. Otherwise the core waits
until the pipeline is idle (no beat in the router, the partitions or the
interpolator, and no partition ``busy``), loads its copy into the other set and
gives the new sweep that set. A set is therefore never reloaded while a sweep
that uses it, or any of that sweep's flushed cells, is still in the block, and
every sweep sees exactly one set.

Status (``STATUS``, ``SWEEP_COUNT``) crosses back through a second four-phase
handshake and may be up to about ten ``ring_clk`` cycles old when read.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads
0b0001, the code of IDCODE, so that an instruction scan without shifting can
never select BIST_RUN. The instruction shifted in becomes current on the
falling edge of ``tck`` in Update-IR. In Test-Logic-Reset IDCODE becomes
current on the falling edge of ``tck``, and at once when ``trst_n`` falls.
There is no boundary-scan register. IDCODE's version field (bits 31:28) is 2
from release 1.4 on (ECO 2) and 1 before, so a test program can tell the
releases apart.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Action
   * - 0b0001
     - IDCODE
     - 32 bits, 0x2C3A0001 (0x1C3A0001 up to release 1.3)
     - selected after a TAP reset
   * - 0b0100
     - SCAN_MODE
     - BYPASS
     - ``test_mode`` is high while this instruction is current
   * - 0b0101
     - BIST_RUN
     - BYPASS
     - a run starts when this instruction becomes current; loading it again
       while it is current starts nothing
   * - 0b0110
     - BIST_STATUS
     - 257 bits
     - Capture-DR samples the BIST result
   * - 0b1111 and all others
     - BYPASS
     - 1 bit
     -

BIST_STATUS is shifted out least significant bit first. Bit 0 is ``done``, bits
16:1 are the fail flags of macros 0 to 15, and bits ``16 + 15m + 14 : 17 + 15m``
hold macro ``m``'s first failure: the word address in the low 9 bits and the
lowest failing bit of that word in the high 6 bits. A macro that passed reports
address and bit 0. Macro ``m`` is macro ``m mod 4`` (A, B, C, D for 0 to 3) of
partition ``m / 4`` (``u_part_sw``, ``u_part_se``, ``u_part_nw``,
``u_part_ne``). The read-out sequence for the tester is in the integration notes.

A BIST run takes the following steps, all on ``clk``: ``vin_ready`` falls; the
beats already taken are processed and their output is offered on ``vout``; the
router sends a flush beat that evicts every in-flight cell; the controller
waits until every partition is idle; the macros stay idle for one cycle, enter
BIST mode, run March C- (w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0)
on all 16 macros at once, stay idle one cycle, and leave BIST mode; every
partition then runs its clear-all. The remaining bins of an interrupted sweep
are discarded: the block waits for the next ``vin_first``. ``done`` rises when
the clear-all has ended. Elements of the march without a direction run upward, with the read before the
write at each address. A BIST_RUN that arrives before the core is ready (after a
core reset, before its clear-all has ended) starts nothing. The controller's own
sequence takes 5,174 cycles. With no bin in flight, ``done`` rises at the
5,699th ``clk`` rising edge after the ``tck`` edge that updates BIST_RUN, and
``vin_ready`` at the 5,700th, clear-all included (specification, section BIST
length). BIST_STATUS reads all zeros while ``done`` is low.

Partition ports
---------------

Every partition port is registered inside the partition, and on the top side
with only wire and buffers between. Cycle numbers below count partition clock
edges.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - the partition's gated clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized by the top (bypassed in test mode)
   * - ``test_mode``
     - in
     - 1
     - high in the scan modes; not read inside the partition (see below)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6 each
     - the partition's six chain segments
   * - ``cfg_update_shift``
     - in
     - 8
     - update shift a of set 0 (bits 3:0) and set 1 (bits 7:4)
   * - ``cfg_threshold_factor``
     - in
     - 16
     - threshold factor k of set 0 (bits 7:0) and set 1 (bits 15:8)
   * - ``cfg_clear_value``
     - in
     - 64
     - cleared-cell value of set 0 (bits 31:0) and set 1 (bits 63:32), mean in
       the low half of each
   * - ``clear_all``
     - in
     - 1
     - one-cycle pulse: write the cleared value of set ``req_set`` to all 4,096
       cells
   * - ``req_valid``
     - in
     - 1
     - a beat is on the request bus
   * - ``req_last``
     - in
     - 1
     - last beat of a sweep, or a flush beat; every in-flight cell is evicted
       after this beat
   * - ``req_clear``
     - in
     - 1
     - a clear beat: the active lanes' cells take the cleared value
   * - ``req_set``
     - in
     - 1
     - configuration set of the beat, driven in every cycle. It changes only
       after a ``req_last`` beat.
   * - ``req_active``
     - in
     - ``LANES``
     - lane holds a request (in range, or a cell to clear), in any
       combination of lanes
   * - ``req_cell``
     - in
     - 12 x ``LANES``
     - local cell ``{v[5:0], u[5:0]}`` of each lane
   * - ``req_weight``
     - in
     - 9 x ``LANES``
     - bilinear weight of each lane, 0 to 256
   * - ``req_video``
     - in
     - 8 x ``LANES``
     - video of each lane
   * - ``req_credit``
     - out
     - 1
     - one-cycle pulse in the cycle after a beat leaves the input FIFO, whose
       head is the look-up stage
   * - ``rsp_valid``
     - out
     - 1
     - one answer, for every beat in request order
   * - ``rsp_mean``
     - out
     - 16 x ``LANES``
     - stored mean of each active lane's cell, 0 for inactive lanes and clears
   * - ``rsp_threshold``
     - out
     - 16 x ``LANES``
     - threshold of each active lane's cell, 0 for inactive lanes and clears
   * - ``busy``
     - out
     - 1
     - any beat, in-flight cell, write-back or clear not yet finished
   * - ``bist_enable``
     - in
     - 1
     - macros in BIST mode (``A_BIST_EN``)
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: clear the collars' results
   * - ``bist_read``, ``bist_write``
     - in
     - 1 each
     - BIST operation this cycle, on all four macros
   * - ``bist_addr``
     - in
     - 9
     - BIST word address
   * - ``bist_data``
     - in
     - 1
     - data background written, or expected by a read (all 64 bits equal)
   * - ``bist_select``
     - in
     - 2
     - macro whose first failure is shown
   * - ``bist_fail``
     - out
     - 4
     - fail flag of each macro
   * - ``bist_fail_addr``
     - out
     - 9
     - first failing address of the selected macro
   * - ``bist_fail_bit``
     - out
     - 6
     - lowest failing bit of that word

The partition does not read ``test_mode``. Its reset arrives already bypassed
by the top's reset synchronizer in test mode, and ``scan_en`` alone opens its
clock gates for shift, so it has nothing to switch. The port stays because the
partition's port list is shared by its timing views, its testbench and the
top's netlist, and synthesis leaves the input unconnected.

The input FIFO holds at least as many beats as the top keeps outstanding, so the
top counts credits and never overflows it. A partition answers beats in order,
but not at a fixed latency: a gather that waits for a write-back, a full write
queue or a clear delays it. The top keeps one response FIFO per partition, sized
for every beat that it lets be outstanding, and joins the four answers of a beat
when all have arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - both lanes of a beat on one cell
     - both gathers return the same stored value; both adds land in the same
       entry in the same cycle
   * - gather of a cell that is in flight
     - served from the entry, which holds the value read at its first gather
   * - gather of a cell whose write-back is queued
     - waits until the write has landed, then reads the new value
   * - clear beat of a cell whose write-back is queued
     - the clear lands after the write, so the cell ends cleared
   * - clear beat of a cell in an entry that no later beat has finished
     - not allowed: it would wait for ever. The top sends clear beats only
       before the first gather of a sweep.
   * - gathers, write-backs and clears on one macro in one cycle
     - gathers first, then write-backs, then clears; the order of results is
       that of the request bus whatever the grant order
   * - ``clear_all`` while beats or write-backs are pending
     - cannot happen: the top issues it only with the pipeline idle
   * - beats sent during a ``clear_all``
     - wait until it has ended, then read the cleared values
   * - ring write during a configuration transfer
     - sent in the next transfer
   * - ring write of a set in use
     - cannot happen: sets are reloaded only with the pipeline idle
   * - BIST_RUN during a sweep
     - the sweep ends at the last beat taken; its cells are updated, then the
       BIST and the clear-all run
   * - BIST_RUN during a BIST run
     - ignored

Resets
------

All resets are asserted asynchronously and released through a synchronizer of
their own clock (``cmap_reset_sync``, two flip-flops). In test mode the
synchronizers of ``rst_n`` and ``ring_rst_n`` are bypassed. The TAP's is never
bypassed, because its flip-flops are not scanned and hold ``test_mode``
themselves.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it clears
     - What keeps working
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole core except the BIST results, and the partitions.
       ``vin_ready`` and ``vout_valid`` fall at once. Beats in flight are lost.
       After release the core copies the ring configuration, runs the
       clear-all and raises ``vin_ready``. A BIST run is abandoned with
       ``done`` low.
     - the ring (registers keep their values) and the TAP
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node and registers, which return to their reset values and are
       sent to the core as a change
     - the core (sweeps in flight keep their sets) and the TAP
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP: IDCODE selected, ``test_mode`` low. It never starts a BIST
       run, even with BIST_RUN current.
     - the core, the ring, and a BIST run, whose result is kept

The minimum low times cover the two synchronizer stages and the handshake
registers of the crossings. The transfer registers of both crossings have no
reset, so a reset on one side never changes the data that the other side is
sampling.

Resets in test mode
~~~~~~~~~~~~~~~~~~~

With SCAN_MODE current and ``scan_en`` low, ``rst_n`` and ``ring_rst_n`` reach
every register of their domain directly, past the release synchronizer. This is
how a scan tester resets the core between two capture edges with its clocks
stopped.

- Assertion is as in functional mode: every register with a reset takes its
  reset value at once, with no clock edge. ``vin_ready`` and ``vout_valid`` are
  0 while ``rst_n`` is low, and ``ring_out_frame`` and ``ring_out_data`` are 0
  while ``ring_rst_n`` is low. Nothing is accepted meanwhile: no bin beat, and
  no ring frame is forwarded or acted on.
- There is no minimum low time in clock cycles: a pulse with the clock stopped
  is enough. The pulse must last at least 5 ns. Its release must lie at least
  one period of its clock before that clock's next rising edge, since the port
  is timed to every register's reset pin as a path of one period, and after
  the last edge under the previous pattern, since no hold check is made on it
  (integration notes, Resets).
- Release is two edges earlier than in functional mode. The first rising edge
  of the reset's clock after the release is the first edge of normal work. The
  ports then show, cycle for cycle, what they show after a functional release
  two periods of that clock earlier. A frame whose byte 0 comes before the
  second ``ring_clk`` edge after the release is therefore dropped whole and
  not forwarded, and the node serves the next frame. After a core reset the
  core copies the ring configuration, runs its clear-all and raises
  ``vin_ready``, as after a functional reset.
- Everything else is as in the table above: a core reset abandons a BIST run
  with ``done`` low, a ring reset sends the ring's reset values to the core as a
  change, and the TAP keeps its instruction, so SCAN_MODE stays current.

SCAN_MODE may follow BIST_RUN while a run goes on. A run does not stop when
BIST_RUN is replaced, so with ``scan_en`` low it completes and its result is
kept, unless a core reset abandons it. Leaving SCAN_MODE through the TAP
changes nothing in the core with ``rst_n`` high: both inputs of each bypass are
then high.
