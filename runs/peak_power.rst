Peak power for the IR limit
===========================

The method below was first run for release 1.0, whose figures the later
sections keep. In release 1.3, ``make eco1-peak-power`` ran both runs of the
patched copy on the ECO's netlist: the BIST run stays the larger, 190.3 mW
against 69.8 mW for the block over the busy spans and 20.8 mW against
13.4 mW for the highest partition copy over the whole runs, and the top's own
logic draws 15.8 mW in the workload against 11.6 mW in the BIST run
(``runs/release_1.3.rst``).

The IR limit holds at the peak power, which is the larger of the river-bank
workload (``+test=workload``) and the BIST run (``+test=bist``) of the top's
testbench. Sign-off measures power with one run of each level, named by its
configuration, and its drop check takes that power. ``make peak-power``
(``flow/power.mk``) measures both runs at both levels, so that the
configuration can be held to the larger one.

Method
------

Both runs of ``cmap_tb`` were simulated on the final netlists of both levels
together, four-state and with zero delay, with the kit's cell models and
``tb/cmap_sram_model.sv`` for the SRAMs. The netlists are those of the
flat timing's stitched set (``runs/flat_timing.rst``), that is the sign-off
exports ``layout/final.v`` of the top of 2026-12-23 00:55 and the partition
of 00:08. Both runs end with ``BENCH PASS`` and the same figures as on RTL
(``sweep_cycles`` 4,238, latency 12 cycles, BIST 5,705 cycles after
Update-IR). The simulator writes the toggle count and the time high of every
net under ``cmap_tb.dut`` to a SAIF file.

``scripts/power_window.sv`` runs beside the testbench and prints the time of
each accepted first header beat and of each edge of
``u_bist_ctrl.bist_enable``. Each run is then simulated again with its
activity cut to the busy part, which gives a second SAIF file.

.. list-table::
   :header-rows: 1

   * - Run
     - Whole run
     - Busy part
   * - ``workload``
     - 0 to 207,517 ns
     - 4,501 to 170,517 ns, the first header of the first sweep to that of
       the sixth (five sweeps at full rate)
   * - ``bist``
     - 0 to 691,141 ns
     - 7,541 to 48,573 ns, the first March C- on all 16 macros, with
       ``bist_enable`` high (5,129 cycles)

The SAIF holds nets, not cell pins, so ``scripts/peak_power.tcl`` gives each
net's toggle density and duty to every pin on that net
(``set_power_activity -pins``). ``report_power`` then gives the power at the
typical corner (1.20 V, 25 C), with the typical parasitics that sign-off
extracted for each level and the func SDC. The top is measured with the
copies as their typical views, which carry no power, and each copy alone with
the partition's netlist and its own activity (``cmap_tb/dut/u_part_nw`` and so
on). Every net of the SAIF was found in its netlist, and every pin carries
activity but the ports of the level (99 at the top, 209 in a copy), whose
nets' cell pins carry it. For the
partition's BIST run the bist SDC and the flow's SDC gave the same figures as
the func SDC, since every pin's activity is given.

The make target took 4 min 56 s with three threads. The whole runs took
83 s (workload) and 79 s (bist) to compile and simulate, the busy parts 47 s
and 11 s, and the 20 power sessions 2 to 5 s each.

Results
-------

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - Run
     - Part
     - Level
     - Internal
     - Switching
     - Leakage
     - Clock
     - SRAM
     - Total
   * - workload
     - whole
     - top's own logic
     - 18.36
     - 7.89
     - 0.01
     - 9.99
     - 0.00
     - 26.25
   * - workload
     - whole
     - partition, ``u_part_nw`` (highest)
     - 17.02
     - 5.92
     - 0.01
     - 9.55
     - 0.05
     - 22.95
   * - workload
     - busy
     - top's own logic
     - 18.40
     - 7.91
     - 0.01
     - 10.02
     - 0.01
     - 26.33
   * - workload
     - busy
     - partition, ``u_part_nw`` (highest)
     - 17.06
     - 5.97
     - 0.01
     - 9.59
     - 0.02
     - 23.05
   * - bist
     - whole
     - top's own logic
     - 16.11
     - 5.38
     - 0.01
     - 9.34
     - 0.00
     - 21.50
   * - bist
     - whole
     - partition, every copy
     - 28.47
     - 5.13
     - 0.01
     - 8.83
     - 12.67
     - 33.61
   * - bist
     - busy
     - top's own logic
     - 16.01
     - 5.31
     - 0.01
     - 9.33
     - 0.00
     - 21.32
   * - bist
     - busy
     - partition, every copy
     - 50.44
     - 5.53
     - 0.01
     - 8.97
     - 34.16
     - 55.98

Internal, switching and leakage add up to the total. Clock is the part of
the total in the clock tree cells, and SRAM the part in the four macros. In
the workload the copies lie within 0.1 mW of each other (22.85 to 22.95 mW
whole). In BIST all four copies see the same operations and give the same
figures.

.. list-table:: Larger run by level (mW)
   :header-rows: 1

   * - Level
     - Whole runs
     - Busy parts
   * - top's own logic
     - workload 26.25, bist 21.50, workload 1.22 times
     - workload 26.33, bist 21.32, workload 1.23 times
   * - partition, highest copy
     - bist 33.61, workload 22.95, bist 1.46 times
     - bist 55.98, workload 23.05, bist 2.43 times
   * - block, top and four copies
     - bist 155.94, workload 117.87, bist 1.32 times
     - bist 245.25, workload 118.29, bist 2.07 times

The BIST run is the peak of the partition and of the block. Each macro takes
8.54 mW during the march, because every cycle is a read or a write on all 16,
while the in-flight buffer leaves each macro enabled in about one cycle in
40 of the workload. The top's own logic alone is busier in the workload.

The partition's own testbench (``tb/cmap_part_tb.sv``, in the working tree
but not committed when this was run) was also run once on the partition's
netlist, with the same scripts and commands by hand. Its ``part_workload``
gave 23.02 mW and its ``part_bist`` 53.38 mW over the whole run, whose march
takes most of its 258 us.

Against sign-off
----------------

The partition's sign-off run on the same layout (``part-signoff/full``)
measured 33.48 mW with the workload, against 22.92 mW here for the same copy
(``u_part_sw``). Switching (6.01 against 5.91 mW) and clock (9.36 against
9.55 mW) agree. The difference lies in the internal power of the flip-flops
(sequential group 22.55 against 12.24 mW), whose cause was not found. Giving
every pin a duty of 0.5 moved the sequential figure here by less than 0.3 mW.
The top's sign-off gave 39.0 mW for its own logic (10.8 mW in the clock) on
the unstitched layout, against 26.97 mW here for that layout (10.82 mW in the
clock). The figures of this record therefore serve to rank the runs, each
measured with one method, and not in place of sign-off's own.

The check
---------

``make peak-power`` fails when a level's sign-off power comes from a run
other than its larger one, judged over the whole runs: the block total for
``cmap_top.toml`` and the highest copy for ``cmap_part.toml``. A run of the
partition's own testbench counts by its top-level name after ``part_``. It
also fails when ``macro_mw.cmap_part`` is below the power of the partition's
sign-off run, on an annotation below 95% of the pins, on a SAIF net missing
from the netlist, on a busy part whose SAIF does not span the window, and on
a testbench run without ``BENCH PASS``. A ``peak_power`` row in
``signoff/pending`` turns the failure into an open item. On the present
configuration it fails::

    cmap_top.toml [power] takes the run workload: does not judge the larger run, bist
    cmap_top.toml gives each copy 33.3 mW; the partition's sign-off run measured 33.48 mW
    cmap_part.toml [power] takes the run part_workload: does not judge the larger run, bist
    PEAK POWER FAIL (3 problems)

A power session whose activity scope named no instance
(``cmap_tb/dut/u_part_xx``) left all 134,700 pins without activity. The copy
then came out at 88 mW from default activities and made the workload look
the larger, and the check failed on the annotation
(``134700 of 134700 pins have no activity``).

Configuration for the drop check
--------------------------------

The drop must be judged at the BIST run, because the block draws 1.32 times
the workload's power over the whole runs and 2.07 times during the march.
These changes would do it.

.. list-table::
   :header-rows: 1

   * - File
     - Change
     - Reason
   * - ``signoff/cmap_part.toml``
     - ``[power]`` with ``workload = "test=bist"``, ``from_ns = 7541`` and
       ``to_ns = 48573`` while ``designs/cmap_part.json`` runs the top's
       testbench on ``dut.u_part_sw``; ``workload = "test=part_bist"`` once it
       names the partition's own testbench
     - the partition's peak is the march (55.98 against 23.05 mW); the whole
       ``bist`` run of the top's testbench is idle for 45% of its time, while
       ``part_bist`` is mostly march (53.38 mW)
   * - ``signoff/cmap_top.toml``
     - ``[power]`` with ``workload = "test=bist"``, ``from_ns = 7541`` and
       ``to_ns = 48573``
     - the top's own logic is then measured in the same state as the copies
   * - ``signoff/cmap_top.toml``
     - ``macro_mw.cmap_part`` set to the ``power_mw`` of the partition's
       sign-off run with the BIST workload, or removed so that the run named
       by ``report`` in the ``cmap_part`` macro gives it
     - the copies are 2.4 times their workload power during the march, and
       the present 33.3 mW is already below the stitched partition's 33.48 mW

The window times come from the present testbench and cases, and move with
them. A ``FIGURE`` printed by the testbench at the start and end of the first
march, named in ``from_ns`` and ``to_ns``, would follow them.

Note that the top's own logic is 19% lower in the march than in the
workload (21.32 against 26.33 mW). The top's drop was worst in the rows
between the partition rows, which only the top's own cells load, so those
rows may see their largest drop in the workload. Judging both runs there, or
the top's own logic at the workload with the copies at their BIST figure,
covers both.

At the partition's own drop of 0.087% at 33.3 mW, 2.43 times the power would
give about 0.21% against the limit of 0.3%, if the drop scaled with the power.
It does not quite, because the macros draw their current at their own pins.
This is an estimate, and the drop check was not run with the BIST power.

Not measured
------------

Glitch power is left out, since the simulation has no delays. The SRAM power
comes from the kit's typical Liberty, whose internal power depends on its
enables together, while the power tool takes each pin's duty apart. The
figures are therefore estimates. The power at the slow and fast corners, the
peak over windows shorter than a sweep or a march, the scan shift and
capture modes, the resets, and the drop itself at either run were not
measured. The netlists measured predate the RTL of commit ``d55e7a7``.

Run on the signed-off layouts
-----------------------------

``make peak-power`` was run again after both whole sign-off runs, with both
configurations taking the BIST run as their power workload. It passed: the BIST
run is the larger for a partition (1.46 times over the run, 2.43 times over the
march) and for the whole block (1.32 and 2.07 times), and both configurations
name it. The top's own logic alone draws 1.22 times more in the workload run
(26.8 against 22.0 mW by these figures), about 5 mW that the top's drop does not
see. Sign-off measured 64.5 mW for a partition in its BIST run and 291.6 mW for
the whole block.
