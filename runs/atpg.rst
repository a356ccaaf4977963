Production test patterns
========================

The stuck-at and transition sets of release 1.4's final netlist were made by the
project's ATPG program (``atpg/``) and checked as the specification's section
Production test patterns asks. The figures on this page come from run
patterns-1.4-1: the make targets of ``make signoff``'s pattern work, run by hand
in a build folder of their own on release 1.4's databases (ECO 2's final top
and the partition's final netlist, and sign-off's netlists and parasitics for
the timed runs). The ATPG program and the benches are those of commits
``7fed035`` to ``54a69d1``, and the redundant draw and the serial sample were
run again after their own commits. Release 1.5's ``make signoff`` has not
been run, so these sets are not yet a release's.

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
     - 99 s
   * - transition
     - 8,119 (7,864 ``clk``, 255 ``ring_clk``)
     - 86.250% (bar 80%, aim 90%)
     - 75.230%
     - 1,021,734 and 829,336
     - 715 s

Both sets meet their bars and miss their aims. No pattern breaks a constraint
(``patterns_breaking_constraints 0``), and the compaction lost no fault. The
same run with 6 threads wrote the same pattern and fault files, byte for byte
(SHA-256 ``58a2517f95586b32`` and ``b4739eaff522ac22``). The partition alone
gives 97.300% stuck-at with 1,225 patterns and 89.320% transition with 2,544
(CI's ``part-patterns`` step, 10 s and 57 s at 4 threads).

.. list-table:: Classes, full universe
   :header-rows: 1

   * - Class
     - Stuck-at
     - Transition
   * - DT
     - 874,825
     - 768,606
   * - DI
     - 74,891
     - 0
   * - PD
     - 64
     - 89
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
     - 87,507
   * - ND
     - 34
     - 68
   * - AB
     - 4,048
     - 34,924

.. list-table:: Test coverage by level
   :header-rows: 1

   * - Level
     - Stuck-at
     - Transition
   * - ``u_part_sw``
     - 97.337%
     - 88.728%
   * - ``u_part_se``
     - 97.320%
     - 88.807%
   * - ``u_part_nw``
     - 97.311%
     - 88.765%
   * - ``u_part_ne``
     - 97.298%
     - 88.859%
   * - top's own logic
     - 93.254%
     - 74.861%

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
       transition set the scan data pins (45,509) and reset pins (11,076)
     - 4,859
     - 65,541
   * - AB, the search's backtrack limit (mostly partition logic near the
       read registers)
     - 4,048
     - 34,924
   * - ND
     - 34
     - 68

The top's own logic is lowest because the TAP and its 257-bit data register
hold in capture. In the transition set the scan enable pins (46,510) and the
buffers of the scan-enable tree never switch between the launch and the
capture, so the search proves them RE and they leave the denominator. Counted
against coverage instead, they would take the transition figure to 81.97%.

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
     - 106 s
   * - ``make patterns-replay-transition``
     - 8,119 patterns, 177,109,120 bits, 0 mismatches
     - 214 s
   * - ``make patterns-replay-flip``, one unload bit inverted
     - both replays fail with exactly one mismatch, the parallel one naming the
       bit, so the target passes
     - 137 s
   * - ``make patterns-serial``, tester cycles expanded from the STIL files
       (``make patterns-cycles``), from the TAP set-up on
     - stuck-at: patterns 0 to 15, the first ``ring_clk`` (31) and reset
       pattern, and 16 drawn with seed 1, 50,587 cycles, 762,718 strobes,
       0 mismatches; transition: 0 to 15, the first ``ring_clk`` pattern and
       16 drawn, 48,715 cycles, 715,319 strobes, 0 mismatches
     - 168 s for both
   * - ``make patterns-check``, every pattern of both STIL files expanded and
       run through ideal chains against its pattern file
     - all 3,758 and 8,119 patterns: every load, capture and unload strobe as
       the pattern file gives (84,026,770 and 177,109,120 scan strobes)
     - 719 s

A first serial run of 32 patterns a set held only ``clk`` captures, so
``make patterns-cycles`` now adds the first pattern of each capture kind; the
figures above are from the run after that change.

Fault injection
~~~~~~~~~~~~~~~

``make patterns-inject`` drew 500 of the stuck-at faults that the program
calls DT (seed 1), among those detected by a capture pattern, injected each
alone and replayed its detecting pattern: 500 of 500 were caught (51 s).
Faults that only the chain test detects (pattern 0, mostly clock, reset and
flip-flop output pins) are left out of the draw, because a shifted load and
unload with a forced net took over 17 minutes a fault in the simulator.
``make patterns-redundant`` held six sampled RE faults through every pattern
of the stuck-at set, and none gave a mismatch. The first draw of that run held
a scan enable pin, which broke the bench's direct load (1,929 mismatches). The
direct load itself uses the scan inputs, so faults on scan enable and scan
data pins are now left out of that draw, and those 254 RE faults are not
judged.

``make patterns-inject-transition`` drew 500 of the transition set's DT faults
(seed 1) and held each one's pin at its value before the launch from the
launch edge to the capture edge: 481 were caught and 19 missed (1,138 s).
All 19 lie on clock pins (12 flip-flop ``CLK`` pins, 7 clock buffer pins). The
program models a slow clock edge as a lost capture pulse, and a held value is
no model of a clock pin's edge, so these 19 are not judged either way. The
transition sample is therefore not part of the bar, and ``make signoff`` does
not run it.

Timed runs
----------

The flat SDF of both corners came from sign-off's netlists and parasitics
(``make sdf``, 35 s). The simulator ran the kit's cell models with their
timing checks on, one thread a run (``runs/timed_sim.rst`` gives the method
and the exceptions).

.. list-table::
   :header-rows: 1

   * - Run
     - Slow corner (1.08 V, 125 C)
     - Fast corner (1.32 V, -40 C)
   * - ``make timed-replay-stuck-*``: the TAP set-up, then patterns 1
       (``clk``), 31 (``ring_clk``) and 38 (reset, the test-mode reset pulse)
       shifted at 25 MHz and captured as the STIL file gives
     - 5,783 cycles, 68,185 strobes, 0 mismatches, 0 timing-check
       violations, 996 s
     - the same, 1,005 s
   * - ``make timed-replay-transition-*``: patterns 0 (``clk``, launch to
       capture 8 ns) and the first ``ring_clk`` pattern (40 ns)
     - 3,878 cycles, 44,734 strobes, 0 mismatches, 0 violations, 685 s
     - the same, 650 s
   * - ``make timed-sim``: BIST through the TAP at 125 MHz and shift of all
       24 chains at 25 MHz (``runs/timed_sim.rst``)
     - both pass; the BIST run's 49 violations at the first edge after the
       bench's reset assertion fall under the three listed exceptions, shift
       has none
     - both pass with no violation

The timed replay covers one pattern of each capture kind a set, not the whole
serial sample, because a timed run of one pattern takes about five minutes
with one thread. The SRAM model has no delays or checks of its own (its pin
timing comes from the SDF), and the tester's skew and edge rates are not
modelled. The test-mode reset's pulse is timed through pattern 38. The locked
bench that pulses it in functional sweeps (``timed-xcheck-scan-*``) strobes
1 ns into the pulse, before the reset can reach the ports with delays, so it
fails with delays and is not run.

Tester time
-----------

By the formula of ``doc/usage.rst`` (section Production scan test), the
stuck-at set takes 143,216.176 us on the tester and the transition set
309,432.136 us, about 0.45 s for both. The STIL files are 177,958,877 bytes
(stuck-at) and 382,865,485 bytes (transition); their SHA-256 are in
``patterns/release_1.5/files.txt``, and ``make patterns`` writes them again
byte for byte.

Weaknesses
----------

- The chain test's own detections (74,891 DI and the DT faults credited to
  pattern 0) are judged by the program's model of four shift frames, and no
  injected fault has checked them. 127 stuck-at-0 and 127 stuck-at-1 faults on
  scan enable pins are classed RE, which the redundant replay cannot judge.
- The transition RE class holds the scan-enable pins (above), which raises the
  transition figure.
- The parallel and serial benches run on copies of the netlists with a
  zero-delay multiplexer before every scan data pin, held transparent except
  in the direct load (``tb/patterns/README.rst``).
- A transition fault on a clock pin is modelled by the program as a lost
  capture pulse. The injection bench's model (a held value) does not fit clock
  pins.
- The pattern counts are high (the transition set takes 0.31 s of tester time).
