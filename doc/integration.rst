Integration notes
=================

Bokhtar-CMAP is delivered as one hard macro, ``cmap_top``, that contains four
copies of the partition ``cmap_part``. These notes cover what the chip's top
level must provide and how the block is brought up, programmed and tested.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 125 MHz in operation and at-speed capture, 25 MHz in scan shift, where it
       must come from the same source as ``ring_clk``
   * - ``ring_clk``
     - 25 MHz, asynchronous to ``clk`` except in scan shift
   * - ``tck``
     - at most 20 MHz, asynchronous to both
   * - ``rst_n``, ``ring_rst_n``, ``trst_n``
     - active low, asynchronous, each held low for at least its minimum length
       (interface page, Resets); each may be asserted alone

After power-up all three resets must be asserted. The SRAMs power up unknown,
and the core clears the map after every core reset, so the first sweep may be
offered as soon as ``vin_ready`` rises. ``rst_n`` alone does not lose the ring's
configuration.

Bring-up
--------

1. Release ``ring_rst_n`` and write the configuration registers through the
   ring (interface page, Registers). Registers left alone keep their reset
   values.
2. Release ``rst_n``. The core copies the ring's configuration, clears the map
   (512 cycles) and raises ``vin_ready``.
3. Send sweeps. ``STATUS`` bit 0 reads 1 once the core is ready, and
   ``SWEEP_COUNT`` counts the headers taken.

A change of ``BIN_STEP`` takes effect at the next header, which then waits for
the pipeline to drain and for a clear-all of the map. Other configuration
changes take effect at the next header after a drain, without a clear.

Memory BIST read-out
--------------------

The test engineer runs the BIST through the TAP. All shifts are least
significant bit first.

1. Reset the TAP (``trst_n`` low, or five TCK cycles with TMS high).
2. Shift instruction BIST_RUN (0b0101) and pass Update-IR. The run starts.
3. Wait at least 6,000 ``clk`` cycles at 125 MHz (48 us).
4. Shift instruction BIST_STATUS (0b0110), pass Capture-DR, and shift 257 bits
   out of ``tdo``.
5. Bit 0 is ``done`` and must be 1. Bits 16:1 are the fail flags of macros 0 to
   15 and must all be 0. Where a flag is 1, the macro's 15-bit field (interface
   page, Test access port) gives the first failing word address and the lowest
   failing bit.

Macro ``m`` is macro ``m mod 4`` (A, B, C, D) of partition ``m / 4``, in the
order ``u_part_sw``, ``u_part_se``, ``u_part_nw``, ``u_part_ne``. The run ends
with a clear-all, so traffic can resume without a core reset.

Scan
----

Scan mode is entered through the TAP: shift instruction SCAN_MODE (0b0100) and
keep it current while the chains are used. ``scan_en`` high shifts, low
captures. The 24 chains run from ``scan_in[i]`` to ``scan_out[i]`` and hold 973
or 974 flip-flops each. Drive ``clk`` and ``ring_clk`` from one shift clock of
at most 25 MHz. The order of every chain is in ``scan/cmap_top.chains``, with
each partition segment in ``scan/cmap_part.chains`` (format in the
specification, section Test). The cell named beside each flip-flop is the one
at stitching, and repair may have changed its drive strength since.

Physical
--------

The block's pins sit on three edges: video in on the west edge between the
partitions ``u_part_nw`` and ``u_part_sw``, video out on the east edge between
``u_part_ne`` and ``u_part_se``, and the clocks, resets, ring, TAP and scan pins
on the north edge over the spine. Signals use Metal1 to Metal5. The block's grid
reaches TopMetal2, and each supply rail must be fed at six taps, three on the
north edge and three on the south edge.
