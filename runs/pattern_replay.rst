Pattern replay
==============

This page records how the replay benches were built and their first runs on
draft pattern sets. The sets as they stand, with their replay, injection and
timed runs, are in ``runs/atpg.rst`` (run patterns-1.4-1).

The stuck-at and transition sets of the ATPG program were replayed on release
1.4's netlists, ECO 2's final top and the partition's final netlist, with the
benches of ``tb/patterns`` (``tb/patterns/README.rst``). Every run used the
simulator with three threads, four-state with zero delay, the PDK's cell models
without their specify blocks and ``tb/cmap_sram_model.sv``. The sets were
copied out of the ATPG program's output folder before each run, because a set
that was rewritten while the first fault-injection run read it made that run
worthless.

Sets
----

.. list-table::
   :header-rows: 1

   * - Set
     - Written
     - Patterns
     - Test coverage (ATPG summary)
   * - top, stuck-at, first
     - 2026-12-24 16:43
     - 5,631
     - 97.273%
   * - top, stuck-at, second
     - 2026-12-24 18:21
     - 3,758 (1 chain, 3,606 ``clk``, 139 ``ring_clk``, 12 reset)
     - 96.561%
   * - partition, stuck-at
     - 2026-12-24 16:38
     - 2,006
     - see its summary
   * - partition, transition
     - 2026-12-24 17:07
     - 2,439
     - see its summary

The top's transition set was not written in time for these runs.

Direct load
-----------

The first parallel bench forced the internal mux output of each scan
flip-flop, pulsed the shift clocks and released the forces. It passed on the
project's own chain-test patterns, but 22,847 forces and releases took about
1 s a pattern with three threads and about 6 s with one, which would have been
94 minutes for the first stuck-at set. The bench's netlist copy now feeds every
``SCD`` pin through a mux that takes a load vector while ``replay_enable`` is
high, and the same set took 171 s. A bench net built from every flip-flop's
output was rebuilt at every shift edge and made the serial chain test take
minutes a pattern, so the flip-flops are read on demand instead (about 7 s for
the chain test of the top, 1,904 shift cycles).

The direct load is checked in every pattern: every scan flip-flop holds its bit
after the load pulse, and none of the 442 other state cells of the top (the
TAP's flip-flops and the spare flip-flops) changes. The chain-test pattern is
shifted in through ``scan_in``, checked in every flip-flop the same way, and
shifted out, so the direct load and the shifted load were seen to agree on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Set
     - Result
     - Wall time
   * - ``make patterns-replay-stuck``
     - top, first
     - 5,631 patterns, 126,143,393 bits, 0 mismatches
     - 171 s
   * - ``make patterns-replay-stuck``
     - top, second
     - 3,758 patterns, 84,199,040 bits, 0 mismatches
     - 103 s
   * - ``make patterns-replay-stuck PATTERNS_DESIGN=cmap_part``
     - partition, stuck-at
     - 2,006 patterns, 9,181,946 bits, 0 mismatches
     - 11 s
   * - ``make patterns-replay-transition PATTERNS_DESIGN=cmap_part``
     - partition, transition
     - 2,439 patterns, 10,702,788 bits, 0 mismatches
     - 13 s
   * - ``make patterns-serial-stuck``
     - top, second
     - 32 patterns (0 to 15 and 16 drawn with seed 1), 31,542 cycles,
       717,106 strobes, 0 mismatches
     - 44 s
   * - ``make patterns-replay-flip``
     - top, second, pattern 2 chain 20 place 582 inverted
     - both replays fail with exactly one mismatch, the parallel one naming
       that bit, so the target passes
     - 86 s and 22 s
   * - detect, faults 85 to 499 of ``make patterns-inject``
     - top, second
     - 415 of 415 faults caught
     - 556 s
   * - ``make patterns-inject-transition PATTERNS_DESIGN=cmap_part``
     - partition, transition
     - 470 of 500 faults caught, the 30 others on clock pins
     - 107 s
   * - ``make patterns-cases``
     - the partition's chain-test patterns
     - 13 of 14 cases fail as they must, the 14th after a fix (below)
     - about 10 min

The serial run's cycle files were written from the pattern file by
``tests/cases/patterns/pattern_cycles.py``, not by the STIL expander, so the
STIL files themselves are not yet replayed. Its sample held no reset or
``ring_clk`` pattern. The script now adds the first pattern of each kind to the
sample, and that has not been run on the top.

Fault injection
---------------

``make patterns-inject`` drew 500 of the 874,825 faults that the second
stuck-at set calls DT (seed 1). 85 of them name pattern 0, the chain test, as
their first detecting pattern. Those are faults on clock buffers, on the
``CLK``, ``RESET_B`` and ``Q`` pins of scan flip-flops and on reset buffers,
which break shifting, so the chain test detects them only when it is shifted.
With the direct load the first run reported 37 of the first 50 such faults as
missed, which is why the bench now shifts every chain-test pattern.

The 415 faults with a capture pattern were injected one at a time in one
simulator call and all were caught. The first of the 85 chain-test faults, a
stuck-at 1 on the input of the clock buffer ``clkbuf_0__00329_``, did not end
within 17 minutes and was stopped. A second try on every ninth chain-test fault,
from ``core_reset_leaf_5/X`` stuck at 0, did not finish its first fault in
4 minutes either. Shifting 1,904 cycles through the top while a net is forced
is far slower in the simulator than without the force (the partition's
redundant case shows the same), so the 85 chain-test faults are not judged.

The transition sample of the partition drew 500 of its DT faults (seed 1). All
30 misses lie on clock pins, 19 on ``CLK`` pins of flip-flops and 11 on clock
buffers, for example::

    MISSED u_update.reciprocal_1[9]$_DFFE_PP_/CLK str by pattern 11, site 0 before the launch and 1 after it
    MISSED clkbuf_leaf_5__00274_/X stf by pattern 5, site 0 before the launch and 0 after it

The bench holds a transition fault's pin at its initial value from the launch
edge to the capture edge, which is a model for data pins. A clock pin has its
transitions at the pulse's own edges, and a slow clock edge shifts the capture
rather than holding a value, so these 30 are not judged by this model. The
other 470 were all caught. The top's transition set was not replayed.

Cases
-----

``make patterns-cases`` ran the 11 edits of ``tests/cases/patterns`` and the
two fault cases on the partition. Every case failed with its expected text
except ``lockup_dropped``: the chain-test patterns are shifted, and the check of
the held cells was then made only around a direct load. It is now made around
the shifted load as well. That case was then run alone and failed as it must
(``scan_lockup_0 changed from 0 to 1 in the shifted load``), and the chain-test
patterns of both the partition and the top still passed with the new check. The redundant
case (a flip-flop output held at 1 through the chain tests) took about six
minutes, because shifting with a forced net is slow in the simulator.

Not run
-------

``make patterns-redundant`` was not run, so no fault that the second stuck-at
set calls RE (276 of them) has been injected. The serial replay of the
partition's sets and of a transition set, and the top's transition set as a
whole, were not run.
