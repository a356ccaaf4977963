Timed netlist simulations
=========================

This page gives the method, the SDF and the exceptions, and the first runs,
whose serial replay used a draft stuck-at set of 5,631 patterns. The timed
replay of the present sets is in ``runs/atpg.rst`` (run patterns-1.4-1).

The shift, BIST and four-state benches of ``tb/netlist`` and a serial replay
of scan patterns were run on release 1.4's netlists with delays: ECO 2's top and the partition, the kit's cell models with
their specify blocks and timing checks, and an SDF of the flat hierarchy at the
slow corner (1.08 V, 125 C) and at the fast corner (1.32 V, -40 C). Every
timing-check violation is written to a report, which
``scripts/check_timing_checks.py`` judges against
``constraints/timing_check_exceptions.txt``. A run passes when the bench passes
and no violation lies outside the exceptions. The commands are
``make sdf`` (``flow/sdf.mk``) and ``make timed-sim`` (``tools/timed.mk``), and
``make signoff`` runs both after ECO 2's checks.

Delays
------

The SDF is written by the layout tool (``scripts/flat_sdf.tcl``) from
sign-off's netlists and parasitics: ``eco2-signoff/full`` for the top and
``part-signoff/full`` for the partition, whose SPEF is read once for each of
the four instances (``read_spef -path``). The corner's kit Liberty is read with
the SRAM's (the SRAM's fast view is characterized at -55 C, the nearest the kit
gives). Each port is driven by ``sg13g2_buf_2`` and loaded with 20 fF, as in
the constraints. No mode's constraints are read, so no arc is dropped by case
analysis, and ``write_sdf -compute_unused_arcs`` gives values also to arcs that
timing does not use.

Sign-off's netlists are the final netlists with the antenna diodes added (862
at the top and 23 in the partition), and are otherwise the same instance for
instance, pin for pin. Sign-off's SPEF names these diodes, so with the layout
flow's ``6_final.v`` the reader reported 954 pins that it could not find and
dropped coupling capacitors whose far node lay on those nets. The timed runs therefore simulate
sign-off's netlists.

``scripts/check_sdf.py`` then holds the SDF to the netlists. Every leaf of the
flat hierarchy whose cell has timing arcs in the Liberty must have exactly one
``CELL`` with its own cell type and at least one ``IOPATH``. Names must carry
``/`` as the divider and escape every other special character, as the
simulator reads them. Every loaded driver must have its parasitics, and the
session must report no SPEF name that it could not find.

.. list-table::
   :header-rows: 1

   * - Figure (``make sdf``)
     - Slow
     - Fast
   * - leaves of the flat hierarchy, with timing arcs
     - 142,166, 136,859
     - the same
   * - SDF cells matched to them, names with escapes
     - 136,859, 23,550
     - the same
   * - drivers without parasitics, loaded
     - 0 (2,153 unloaded spare outputs)
     - 0
   * - ``rst_n`` assertion to ``vin_ready``, ``vout_valid``, ``vout_first``
       (test mode)
     - 3.27 to 4.26 ns
     - 1.38 to 1.79 ns
   * - ``ring_rst_n`` assertion to ``ring_out_frame``, ``ring_out_data``
     - 3.03 to 3.57 ns
     - 1.41 to 1.91 ns

The two SDFs took 30 s together. In every timed run the simulator matched all
136,860 cells of the SDF (the top's own entry included), applied 546,437 of
546,437 ``IOPATH`` entries, 415,173 timing checks and all 375,215
``INTERCONNECT`` entries, the 46 wires from the output buffers to the ports
included. The 16 SRAM models are
timed at their pins from the SDF (1,024 ``A_CLK`` to ``A_DOUT`` paths and
17,952 checks). The slow corner takes the SDF's maximum values and the fast
corner its minimum. The kit's negative limits (148,558 in the slow SDF) act as
given: a BIST run with the simulator's option for negative limits gave the
same report, so the option is not used.

Results
-------

The runs below come from one ``make -k -j 4 timed-sim timed-xcheck-scan-slow
timed-xcheck-scan-fast``, with ``SDF_TOP_RUN``, ``SDF_PART_RUN`` and
``ECO2_SOURCE`` pointed at release 1.4's build, on the SDFs above. Each run
used one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Violations by check and cell
     - Exceptions applied
     - Wall time
   * - ``timed-bist-slow``
     - slow
     - passes
     - ``$setup`` 31 on ``sg13g2_sdfrbpq_1``, 2 on ``sg13g2_sdfrbpq_2``, 3
       on ``sg13g2_slgcp_1``; ``$hold`` 13 on the SRAM
     - ``reset_assertion_registers`` 33, ``reset_assertion_clock_gates`` 3,
       ``reset_assertion_macros`` 13
     - 83 s
   * - ``timed-bist-fast``
     - fast
     - passes
     - none
     - none
     - 84 s
   * - ``timed-shift-slow``
     - slow
     - passes, 24 chains of 951 or 952 flip-flops, order checked
     - none
     - none
     - 1,276 s
   * - ``timed-shift-fast``
     - fast
     - passes, the same
     - none
     - none
     - 959 s
   * - ``timed-xcheck-scan-slow``
     - slow
     - fails, 6 errors, all at the bench's 1 ns strobes
     - none
     - none
     - 37 s
   * - ``timed-xcheck-scan-fast``
     - fast
     - fails, 4 errors, all at the bench's 1 ns strobes
     - none
     - none
     - 30 s

The BIST bench ran both of its replays at both corners: the clean one, whose
BIST_STATUS read done with no failing macro, and the one with a stuck-at cell
in macro 6 (word 0x1C3, bit 52), which reported exactly that macro, word and
bit. ``done`` rose at ``clk`` edge 5,699 after the update of BIST_RUN at both
corners, as without delays.

.. list-table::
   :header-rows: 1

   * - Figure of the BIST bench
     - Zero delay (release 1.4's ``make eco2-netlist-sim``)
     - Slow
     - Fast
   * - ``ready_cycles``
     - 535
     - 536
     - 535
   * - ``bist_done_cycles``
     - 5,699
     - 5,699
     - 5,699
   * - ``bist_cycles``
     - 5,700
     - 5,701
     - 5,700

At the slow corner ``vin_ready`` is seen one edge later. The bench samples it
at the falling edge of ``clk``, 4 ns after the rising edge, and at the slow
corner it reaches its pin about 4 ns after that edge (clock tree, register
and output buffer). The specification's BIST length allows 5,700 or 5,701 on
silicon.

Violations
----------

All 49 violations of the slow BIST run lie between 61.9 and 63.5 ns, at the
first ``clk`` edge after the bench pulls ``rst_n``, ``ring_rst_n`` and
``trst_n`` low together at 57.1 ns with both clocks running and every register
still unknown. The check's table for the run::

    check $hold RM_IHPSG13_1P_512x64_c2_bm_bist 13
    check $setup sg13g2_sdfrbpq_1 31
    check $setup sg13g2_sdfrbpq_2 2
    check $setup sg13g2_slgcp_1 3
    violations 49 excepted 49 open 0

A waveform of the first 80 ns showed the cause (``make timed-bist-slow`` with
``TIMED_OPTIONS`` set for a waveform, ``tools/README.rst``, which gave the same
49 rows). Every ``RESET_B`` in the design that falls has fallen by 61.2 ns,
before the first violation. Every reported ``D`` and ``GATE`` change is from unknown to 0, as the
reset reaches the register that drives it, and the clock pins behind the clock
gates are unknown at that edge. So each check fires on a register that is
already held in reset, on a clock gate whose registers are held in reset, or
on an SRAM whose access at that edge the clear-all overwrites. The three
exceptions in ``constraints/timing_check_exceptions.txt`` cover exactly these
cells and checks in the BIST runs from 57.1 to 65.1 ns, each with its reason
and proof. With the case exceptions of ``tests/cases/timed/violations``, which
cover only the registers, the same run fails on the SRAMs and the clock gates
(``TIMING CHECKS FAIL``), which shows the check at work on a real report.

No other run reported a violation: the fast BIST run, both shift runs, both
four-state runs and both replays gave none.

Test-mode reset pulse
---------------------

``make timed-xcheck-scan-slow`` and ``-fast`` run the four-state bench with its
reset pulses under SCAN_MODE. With delays both fail on the bench's strobes at
1 ns into each pulse, and at the slow corner also on the strobe of
``u_reset_sync_ring.u_bypass`` 1 ns after the release::

    ERROR at 3383000: 1 ns into the pulse of rst_n and ring_rst_n: vin_ready x vout_valid x, expected 0 in reset
    ERROR at 3403000: u_reset_sync_ring.u_bypass is 0 1 ns after the release of ring_rst_n
    ERROR at 8074000: 1 ns into the pulse of rst_n: vin_ready 1 vout_valid 0, expected 0 in reset

The reset reaches the outputs 1.4 to 4.3 ns after the pin (table above), so a
strobe at 1 ns cannot pass with delays. The strobes 1 ns before each release
passed, every output was 0 or known there, and the rest of the run (the ready
counts of 527 and 528 edges, the ring read and the sweep of 4,096 bins) passed
with no violation. The bench is locked and has no delay setting, so the pulse
is not judged timed, and these two runs stay out of ``make timed-sim``.

Serial replay
-------------

``make timed-replay`` replays scan patterns through the chains as the tester
applies them: tester cycles expanded from the STIL file, shifted at 25 MHz, and
captured in the waveform tables of the specification (the transition set's
launch and capture 8 ns apart). The sample is the first pattern of each
capture kind in the set. The bench, the STIL writer and expander and both
pattern sets were drafts that were not yet part of the repository, so these
runs were made with the variables of ``tools/timed.mk`` pointed at them: the
stuck-at set of 5,631 patterns (SHA-256 ``8759b8c78fb4``) and its STIL
(``4dc699214c75``), and the transition set of 8,119 patterns
(``b4739eaff522``) with its STIL written by the draft writer (``9c00e8b49f7d``).
Both sets have since been replaced. The present sets' whole serial samples
are replayed with delays by ``make timed-sample`` in ``make signoff``
(``runs/atpg.rst``, section Timed runs).

.. list-table::
   :header-rows: 1

   * - Run
     - Corner
     - Result
     - Violations
     - Wall time
   * - ``timed-replay-stuck-slow``
     - slow
     - passes, 68,185 strobes compared, no mismatch
     - none
     - 1,060 s
   * - ``timed-replay-stuck-fast``
     - fast
     - passes, the same
     - none
     - 965 s
   * - ``timed-replay-transition-slow``
     - slow
     - passes, 44,734 strobes compared, no mismatch
     - none
     - 626 s
   * - ``timed-replay-transition-fast``
     - fast
     - passes, the same
     - none
     - 632 s

The stuck-at sample holds patterns 1 (``clk``), 385 (``ring_clk``) and 421
(``reset``): 5,783 tester cycles, of which 5,712 are shift cycles, 2
``capture``, 2 ``ring_capture``, 3 ``reset`` and 64 ``tap``, so 231.9 us of
tester time. Each sampled pattern is loaded, captured and unloaded while the
next pattern of the file is loaded, with every ``scan_out`` strobed. Where the
sample skips patterns, the shift before a load is not strobed.

An earlier draft of the bench left the enable of the load multiplexers that
its include adds before every scan input undriven, so every scan input was
unknown. Its run failed already without delays, at the first strobe after the
first load, with 68,095 mismatches of 68,185 strobes. The later draft holds
the enable low, and the runs above used it.

The transition sample holds patterns 0 (``clk``, launch and capture in two
``capture`` cycles 8 ns apart) and 43 (``ring_clk``, two ``ring_capture``
cycles 40 ns apart): 3,878 tester cycles, of which 3,808 are shift cycles.
In this set only ``scan_out`` is strobed, since the transition set strobes no
primary output.

Not timed
---------

- The SRAM model has no delays or checks of its own. The simulator applies the
  SDF's paths and checks at the macro's pins, but what the macro does inside on
  a violation is not modelled.
- The SDF holds one value for each arc from the corner's Liberty and
  parasitics, with no 5% OCV derate, no crosstalk and no clock jitter.
- The tester's skew between pins and its edge rates are not modelled: the
  benches' edges are ideal at the pins, and the ports' drivers are those of
  the constraints.
- The simulator reports violations without turning a register unknown, so a
  violation shows in the report and not in the responses.
- The reset pulse under SCAN_MODE is not judged timed (above). Of the serial
  replay only three stuck-at and two transition patterns ran, each the first
  of its capture kind.
