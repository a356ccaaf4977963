Production test patterns
========================

The stuck-at and transition sets of the block's final netlist were made by the
project's ATPG program (``atpg/``) and checked as the specification's section
Production test patterns asks. The figures on this page come from the pattern
work of run release-1.5-1 (``runs/release_1.5.rst``): ``make patterns-signoff``
and ``make patterns-timed`` at commit ``9daf1bf``, in the clone and build
folder where ``make signoff`` at ``57588d1`` had just rebuilt every level
(final DEFs and netlists equal to release 1.4's) and passed the four whole
runs. That ``make signoff`` stopped at the pattern work itself, so these sets
are not yet a signed-off release's. The first sets, of run patterns-1.4-1 by
the program before the fix below, are kept at the end of this page.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Set
     - Patterns
     - Test coverage
     - Fault coverage
     - Faults, full and collapsed
     - Run time, 8 threads
   * - stuck-at
     - 3,758 (1 chain test, 3,606 ``clk``, 139 ``ring_clk``, 12 reset)
     - 96.588% (bar 95%, aim 98%)
     - 92.955%
     - 1,021,734 and 773,892
     - 96 s
   * - transition
     - 8,047 (7,798 ``clk``, 249 ``ring_clk``)
     - 84.952% (bar 80%, aim 90%)
     - 74.098%
     - 1,021,734 and 829,336
     - 774 s

Both sets meet their bars and miss their aims. No pattern breaks a constraint
(``patterns_breaking_constraints 0``). The run times are those beside the
base checks and ECO 2's release run. The same program on release 1.4's
netlists in another build folder (run patterns-1.4-2, 8 threads) wrote the
same patterns, fault lists and summaries, line for line but for the header,
which then named each netlist by its absolute path (fixed in ``75279d2``).
The partition alone gives 97.300% stuck-at with 1,225 patterns and 88.238%
transition with 2,547 (CI's ``part-patterns`` step at ``bdd0ecd``, 11 s and
49 s at 6 threads).

.. list-table:: Classes, full universe
   :header-rows: 1

   * - Class
     - Stuck-at
     - Transition
   * - DT
     - 874,825
     - 757,043
   * - DI
     - 74,891
     - 0
   * - PD
     - 64
     - 93
   * - UU
     - 16,454
     - 16,454
   * - TI
     - 21,435
     - 42,870
   * - BL
     - 0
     - 0
   * - RE
     - 546
     - 71,216
   * - UT
     - 29,437
     - 88,353
   * - ND
     - 34
     - 68
   * - AB
     - 4,048
     - 45,637

.. list-table:: Test coverage by level
   :header-rows: 1

   * - Level
     - Stuck-at
     - Transition
   * - ``u_part_sw``
     - 97.337%
     - 87.711%
   * - ``u_part_se``
     - 97.320%
     - 87.678%
   * - ``u_part_nw``
     - 97.311%
     - 87.640%
   * - ``u_part_ne``
     - 97.298%
     - 87.782%
   * - top's own logic
     - 93.254%
     - 72.621%

Where coverage is lost
~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Faults that count against coverage, by cause
   :header-rows: 1

   * - Cause
     - Stuck-at
     - Transition
   * - UT ``sram``: between the SRAM outputs and the read registers, and the
       SRAM inputs, which nothing observes (partitions)
     - 15,696
     - 7,172
   * - UT ``tap``: the TAP's own logic, held with ``tck`` stopped (top)
     - 8,882
     - 14,794
   * - UT ``constraint``: needs ``scan_en`` or a BIST enable at 1, and in the
       transition set the scan data pins (45,509), reset pins (11,076) and
       slow falls on clock pins whose gate opens at the launch only with
       ``scan_en``
     - 4,859
     - 66,387
   * - AB, the search's backtrack limit (mostly partition logic near the
       read registers, and in the transition set slow falls on gated clock
       pins, below)
     - 4,048
     - 45,637
   * - ND
     - 34
     - 68

The top's own logic is lowest because the TAP and its 257-bit data register
hold in capture. In the transition set the scan enable pins (46,510) and the
buffers of the scan-enable tree never switch between the launch and the
capture, so the search proves them RE and they leave the denominator. Counted
against coverage instead, they would take the transition figure to 80.74%.

A slow fall on a clock pin counts only where the launch pulse reaches the
pin (specification, Production test patterns). Against run patterns-1.4-1,
whose program counted it on any pattern that lost the capture pulse, this
moved 11,563 transition faults out of DT: 10,713 into AB, where the search
did not find a pattern with the pin's clock gate open at both pulses within its
backtrack limit, 846 into UT and 4 into PD, and took the transition figure from 86.250%
to 84.952%.

The aims are missed. The design changes that would reach them are an SRAM
bypass or observation points on the read registers' inputs (the 15,696 SRAM
faults are 1.6 points of stuck-at coverage) and a scan path through the TAP's
data register (0.9 points). Neither is made here: the RTL is frozen and such a
change is a job with its own release. The tool's side was not taken through
three further attempts (deterministic effort, RAM modelling, capture
sequences), since both bars are met.

Replay
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make patterns-replay-stuck``, every pattern, scan cells loaded
       directly
     - 3,758 patterns, 84,199,040 bits compared, 0 mismatches, 0 load errors,
       no change in the 442 other state cells
     - 109 s
   * - ``make patterns-replay-transition``
     - 8,047 patterns, 175,537,444 bits, 0 mismatches
     - 465 s
   * - ``make patterns-replay-flip``, one unload bit inverted
     - both replays fail with exactly one mismatch, the parallel one naming the
       bit, so the target passes
     - 153 s
   * - ``make patterns-serial``, tester cycles expanded from the STIL files
       (``make patterns-cycles``), from the TAP set-up on
     - stuck-at: patterns 0 to 15, the first ``ring_clk`` (31) and reset (38)
       pattern, and 16 drawn with seed 1, 50,587 cycles, 762,718 strobes,
       0 mismatches; transition: 0 to 15, the first ``ring_clk`` pattern (43)
       and 16 drawn, 48,715 cycles, 720,253 strobes, 0 mismatches
     - 84 s and 70 s
   * - ``make patterns-check``, every pattern of both STIL files expanded and
       run through ideal chains against its pattern file
     - all 3,758 and 8,047 patterns: every load, capture and unload strobe as
       the pattern file gives (84,026,770 and 175,537,444 scan strobes;
       3,586,158 and 7,685,901 tester cycles)
     - within the 61 minutes of ``make patterns-signoff``

Fault injection
~~~~~~~~~~~~~~~

``make patterns-inject`` drew 500 of the stuck-at faults that the program
calls DT (seed 1), among those detected by a capture pattern, injected each
alone and replayed its detecting pattern: 500 of 500 were caught (53 s).
Faults that only the chain test detects (pattern 0, mostly clock, reset and
flip-flop output pins) are left out of the draw, because a shifted load and
unload with a forced net took over 17 minutes a fault in the simulator.
``make patterns-redundant`` held six sampled RE faults through every pattern
of the stuck-at set: none gave a mismatch (152 s). Faults on scan enable and scan data pins
are left out of that draw, since the bench's direct load itself uses the scan
inputs (a first draw that held a scan enable pin gave 1,929 mismatches in the
load), so those 254 RE faults are not judged.

``make patterns-inject-transition`` drew 500 of the transition set's DT faults
(seed 1) and held each one's pin at its value before the launch from 0.5 ns
after the launch edge to 0.5 ns after the capture pulse has fallen:
500 of 500 were caught (901 s). On a clock pin that hold removes the capture pulse, as the
program's model of a late clock edge does.

The transition sample found two faults of its own. In run patterns-1.4-1 it
caught 481 of 500, with 19 misses all on clock pins (12 flip-flop ``CLK``
pins, 7 clock buffer pins), and was kept out of ``make signoff``:

- The bench released the hold 0.5 ns after the capture edge, while the clock
  was still high, so on a clock pin the release made a late edge that
  captured. Releasing after the pulse (``a3271f5``) caught every slow rise:
  487 of 500, on the same netlists and patterns.
- The 13 left were all slow falls on pins whose clock gate was shut at the
  launch, so the pin stayed low (the bench printed 0 before and after the
  launch edge) and had no fall to delay. The program counted a slow fall on
  any pattern that lost the capture pulse. It now counts one only where the
  launch pulse reaches the pin, and asks the search for that pulse
  (``32deff6``, with the hand-worked case ``gated_launch`` in
  ``tests/cases/atpg``, which the old program fails). Its new set on release
  1.4's netlists (run patterns-1.4-2) caught 500 of 500, as the release run
  above did.

Timed runs
----------

The flat SDF of both corners came from sign-off's netlists and parasitics
(``make sdf``). The simulator ran the kit's cell models with their timing
checks on, one thread a run, 24 runs at most 12 at a time (70 minutes in
all; ``runs/timed_sim.rst`` gives the method and the exceptions). The SDF
equals, byte for byte, that of the development runs below. ``make timed-sample`` replays the whole serial sample above, as
tester cycles from the TAP set-up on, dealt into five runs a set and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner (1.08 V, 125 C)
     - Fast corner (1.32 V, -40 C)
   * - ``make timed-sample``, stuck-at sample: patterns 0 to 15, 31
       (``ring_clk``), 38 (reset, the test-mode reset pulse) and 16 drawn,
       in five runs
     - 762,974 strobes, 0 mismatches, 0 timing-check violations; 1,569 to
       2,642 s a run
     - the same strobes, 0 mismatches, 0 violations; 1,041 to 1,833 s
   * - ``make timed-sample``, transition sample: 0 to 15, 43 (``ring_clk``,
       40 ns) and 16 drawn, launch to capture 8 ns on ``clk``, in five runs
     - 720,509 strobes, 0 mismatches, 0 violations; 1,624 to 2,450 s
     - the same strobes, 0 mismatches, 0 violations; 965 to 1,802 s
   * - ``make timed-sim``: BIST through the TAP at 125 MHz and shift of all
       24 chains at 25 MHz (``runs/timed_sim.rst``)
     - both pass; the BIST run's 49 violations at the first edge after the
       bench's reset assertion fall under the three listed exceptions, shift
       has none (191 s and 1,533 s)
     - both pass with no violation (118 s and 829 s)

The SRAM model has no delays or checks of its own (its pin timing comes from
the SDF), and the tester's skew and edge rates are not modelled. The test-mode
reset's pulse is timed through the sample's reset pattern (38). The locked
bench that pulses it in functional sweeps (``timed-xcheck-scan-*``) strobes
1 ns into the pulse, before the reset can reach the ports with delays, so it
fails with delays and is not run.

The same 20 runs on release 1.4's databases and patterns-1.4-1's sets (run
timed-sample-1.4-1, at ``0731d0e``, each run at low priority beside release
1.5's ``make signoff``) gave 0 mismatches and 0 timing-check violations in
all 20: 762,974 strobes a corner for the stuck-at sample and 715,575 for the
transition sample, 1,668 to 2,834 s a run.

Tester time
-----------

By the formula of ``doc/usage.rst`` (section Production scan test), the
stuck-at set takes 143,216.176 us on the tester and the transition set
306,688.072 us, about 0.45 s for both. The STIL files are 177,958,922 bytes
(stuck-at) and 379,482,508 bytes (transition). Those of release-1.5-1 carry
the SHA-256 of pattern files whose first line named the clone's absolute
path. ``patterns/release_1.5`` holds the excerpts, sizes and SHA-256 of the
files that ``make atpg-patterns patterns patterns-excerpt`` writes at
``75279d2``, which names each netlist by its path in the checkout. That run,
in a clean clone holding release-1.5-1's two final netlists under ``build/``,
wrote pattern files equal to release-1.5-1's but for that first line, and STIL
files equal to them but for the hash of the pattern file (18 minutes at 8
threads, at low priority).

Earlier run patterns-1.4-1
--------------------------

The first sets were made on release 1.4's netlists, in a build folder of their
own, by the program of commits ``7fed035`` to ``54a69d1``: stuck-at the same
as above (3,758 patterns, 96.588%), transition 8,119 patterns and 86.250%
(75.230% fault coverage), 99 s and 715 s at 8 threads, the same files at 6
and 8 threads. Every pattern of both replayed with no mismatch, the serial
sample passed, every pattern of both STIL files passed the ideal-chain check,
500 of 500 injected stuck-at faults were caught, and the timed replay of the
first pattern of each capture kind passed at both corners. Its transition
figure counted the slow falls above, and its transition sample caught 481 of
500.

Weaknesses
----------

- The chain test's own detections (74,891 DI and the DT faults credited to
  pattern 0) are judged by the program's model of four shift frames, and no
  injected fault has checked them. 127 stuck-at-0 and 127 stuck-at-1 faults on
  scan enable pins are classed RE, which the redundant replay cannot judge.
- The transition RE class holds the scan-enable pins (above), which raises the
  transition figure; counted against it, it is 80.74%.
- A transition fault on a clock pin is a gross delay that loses the capture
  pulse. A small delay that only moves the edges is not modelled.
- 10,713 slow falls on gated clock pins end as AB: the search gave up on
  opening their gate at both pulses.
- The parallel and serial benches run on copies of the netlists with a
  zero-delay multiplexer before every scan data pin, held transparent except
  in the direct load (``tb/patterns/README.rst``).
- The pattern counts are high (the transition set takes 0.31 s of tester time).
