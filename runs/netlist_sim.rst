Netlist simulations
===================

The shift, BIST and four-state runs of ``tb/netlist`` were made on the final
netlists of both levels together, four-state and with zero delay. The top's
netlist holds 35,177 cells and each of the four partitions 37,260, which makes
184,217 cells and the 16 SRAM models. Every run compiled and ran in one
simulator call with three threads, in 1.7 to 6.2 s of wall time, so no other
simulator was needed.

Netlists
--------

.. list-table::
   :header-rows: 1

   * - Set
     - Top ``6_final.v``
     - Partition ``6_final.v``
     - Chains
   * - unstitched
     - written 2026-12-22 22:37, SHA-256 ``855754003f9c``
     - written 2026-12-22 21:48, SHA-256 ``4384fd2379b2``
     - none, every ``scan_out`` tied low
   * - stitched
     - written 2026-12-23 00:29, SHA-256 ``b48df4af245b``
     - written 2026-12-23 00:08, SHA-256 ``565fd2868227``
     - ``scan/`` of commit ``e2ef274``

The unstitched set is the one present at commit ``8d8a1d3``. The stitched set
is the one present when commit ``e2ef274`` stitched the chains, and its chain
definitions are those of that commit.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlists
     - Result
     - Wall time
   * - ``make netlist-shift``
     - unstitched, trial definitions
     - fails, all 24 chains
     - 3.8 s
   * - ``make netlist-bist``
     - unstitched
     - passes, 5,705 cycles
     - 3.2 s
   * - ``make netlist-xcheck``
     - unstitched
     - passes
     - 1.7 s
   * - ``make netlist-shift``
     - stitched
     - passes, 24 chains of 973 or 974 flip-flops
     - 6.2 s
   * - ``make netlist-bist``
     - stitched
     - passes, 5,705 cycles
     - 3.3 s
   * - ``make netlist-xcheck``
     - stitched
     - passes
     - 1.8 s

The shift bench had no chain definitions to read before the chains were
stitched, so it was given definitions that list the unstitched netlists' scan
flip-flops in 24 chains without lockup latches. The reader accepted them, and
the bench failed on every chain because ``scan_out`` stayed low::

    ERROR at 81611000: chain 0 of 975 flip-flops: 0 unknown and 501 wrong of 992 bits out (no length fits), 975 flip-flops off the definition's order, the first at place 0
    BENCH FAIL 24 errors

On the stitched netlists the reader found 23,370 flip-flops on 24 chains of 973
or 974, with 96 lockup latches (72 at the top, six in each partition). Every
chain repeated ``scan_in`` after exactly its length, with no unknown bit once
filled, and every flip-flop held the bit of its place after each of the last
eight edges. The definitions are written at placement, and 92 top cells and
73 partition cells in them have another drive strength in the final netlists.
The reader notes these and accepts them, since order and lengths are
unaffected.

Both BIST runs took 5,705 cycles from Update-IR to the end of the clear-all,
as in the RTL bench (``FIGURE bist_cycles 5705``). The clean run read 16
passing macros. With macro 6 (``u_part_se``, macro C) stuck at 0 in bit 52 of
word 0x1C3, only macro 6 failed, with that word and bit::

    BIST_STATUS done 1 fail 0000000000000000
    stuck-at-0 in macro 6, word 000001c3, bit 52
    BIST run with the fault took 5705 clk cycles
    BIST_STATUS done 1 fail 0000000001000000

The four-state run began with every control output unknown and raised
``vin_ready`` 537 cycles after the resets. Over 5,058 ``clk`` samples, 4,096
output beats, 1,008 ``ring_clk`` samples and 807 ``tck`` samples no checked
output was unknown. ``scan_out`` was known after the run on both sets, though
it is not judged.

Failing inputs
--------------

Each check was run once on an input that it must reject. The netlist copies
were edited in the run folders, outside the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Outcome
   * - shift
     - stitched netlists, two adjacent flip-flops swapped in top chain 8 and in
       partition segment 2
     - fails on chains 2, 8, 14 and 20, each at the swapped place
   * - shift
     - chain definitions missing
     - fails at the copy of the definitions
   * - BIST
     - unstitched partition netlist with ``A_DOUT[63]`` of ``u_mem_b``
       disconnected
     - fails, flags of macros 1, 5, 9 and 13 unknown in both runs
   * - four-state
     - unstitched top netlist with the reset of
       ``u_interp.u_output_buffer.valid[0]`` tied high
     - fails, ``vout_valid`` unknown from 41 ns, then ``vin_ready``
   * - four-state
     - registers started at 0 (``-initreg 0``)
     - fails, every control output known before the resets
   * - chain reader test
     - reader with the top chain length check removed
     - ``test_top_length`` fails

Replay of the TAP patterns
--------------------------

The three benches were changed to drive the TAP from the committed pattern files
(``patterns/``, written by ``scripts/tap_patterns.py``) in place of their own
tasks, and the shift bench to read the chain definitions traced from the final
netlists (``scan/final/``). The runs below used the final netlists of the
layouts of commit ``1bed86a`` (top ``6_final.v`` SHA-256 ``ee30362386a9``,
partition ``565fd2868227``) at commit ``ecdf1e3`` with three threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``netlist-shift``
     - BENCH PASS, 24 chains of 973 or 974 flip-flops, 96 lockup latches, every
       cell as named in ``scan/final/``
     - 7 s
   * - ``netlist-bist``
     - BENCH PASS, ``done`` 1 and no fail flag; with the fault written into the
       pattern (``--fault 6:1c3:52``) only macro 6 fails, at word 0x1C3, bit 52
     - 3 to 5 s
   * - ``netlist-xcheck``
     - BENCH PASS
     - 2 s
   * - ``test-files-check``
     - chain definitions and patterns equal a fresh run
     - 6 to 7 s
   * - ``final-chains-check``
     - no fault, chain ends within 143.6 um of the north edge
     - 13 s
   * - ``test-files-cases``
     - 11 bad inputs refused, each with its own message
     - 72 s

The BIST figure now counts from the ``tck`` edge that makes BIST_RUN current,
as the specification does (section BIST length): ``done`` at ``clk`` edge 5,699
and ``vin_ready`` at 5,700, where the figure above counted 5,705 from the start
of Update-IR. The pattern waits 924 ``tck`` cycles, that is 5,699 ``clk`` cycles
plus 1% and three ``tck`` cycles for the synchronizer of ``done``. The traced
definitions name 152 cells differently from the stitched ones (79 at the top,
73 in the partition), counted against the netlists.

Resets in test mode
-------------------

``make netlist-xcheck-scan`` runs the four-state bench with ``+test_mode_reset``
(``tb/netlist/README.rst``). In the CI run of commit ``a29afb9``, on netlists
rebuilt there from a clean checkout, it passed in 1.5 s of wall time::

    FIGURE test_mode_ready_cycles 527
    FIGURE test_mode_core_ready_cycles 534
    BENCH PASS

After both resets ``vin_ready`` rose 527 ``clk`` edges after the release,
against 537 for a functional release at the same clock phases: the core saves
its two edges and the ring its two ``ring_clk`` periods in the configuration
copy. After ``rst_n`` alone the figure is 534 with or without the bypass,
because the copy's handshake with the ring hides the two saved edges, so the
bench checks the bypass cell's output instead. In a run outside CI, with a copy
of ``scan_entry.pat`` that loads IDCODE in place of SCAN_MODE, it failed with
seven errors, among them ``test_mode is 0 after scan_entry.pat`` and ``ring
read of register 00 forwarded 0 bytes``.

Not checked
-----------

The runs have no delays, so they show neither hold nor setup in shift, and
capture mode was not simulated. The shift run uses one pattern seed. The BIST
run injects one stuck-at cell, and the wider fault set stays with the RTL
bench's ``bist`` run. The functional four-state run releases the three resets
together only, the test-mode run pulses each reset in an idle block only, and
both count the sweep's output beats without comparing their values with
the model.
