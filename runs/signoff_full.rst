Whole sign-off runs
===================

Both levels were judged in full on the layouts of the stitched chains, the
reset bypass cell and the channel straps: the partition first (part-signoff-3,
``make part-signoff`` with ``--record``), then the top (top-signoff-3), whose
``levels`` check reads the partition's report. Each run took its power from the
BIST run (``[power] workload``), since that run draws more than the river-bank
workload (``runs/peak_power.rst``). The outputs are in
``build/part-signoff/full`` and ``build/top-signoff/full``.

Partition
---------

The run ended with ``SIGNOFF PASS cmap_part: 28 passed`` in 21 minutes at six
threads, DRC taking most of it. Earlier runs had failed on two stale pending
rows (the scan ports, passing since the chains were stitched) and on figures
that stitching had moved; both were mended and the figures recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold slack, every mode
     - +0.419 ns, +0.076 ns
   * - power, BIST run
     - 64.5 mW (33.5 mW in the workload run)
   * - static drop
     - 0.09% (1.05 mV), limit 0.3%
   * - mutants
     - 93.3% and 85%, three survivors equivalent in effect
   * - coverage
     - 99.2% of lines, 96.8% of branches
   * - cell area, wire
     - 595,842 um2, 1.90 m

Top
---

The run ended with ``SIGNOFF OPEN cmap_top (not signed off): 29 passed; open:
mutants`` in 33 minutes at eight threads, DRC taking 22 of them. The partitions
are black boxes to its DRC and LVS, which the ``levels`` check accepts from the
partition's passing report on the same GDS, and they are timed by their views.
An earlier whole run on the layout before the reset bypass cell, the channel
straps and the last chain order (top-signoff-full-1) failed crossings (no
crossing was listed yet, and synthesis had folded the ring reset past its
synchronizer), equivalence and RTL comparison (the partitions' scan inputs,
rewired by stitching), IR drop and levels; each was mended as the commit log
says.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold slack, every mode
     - +0.323 ns, +0.069 ns
   * - power, BIST run, with the four partitions
     - 291.6 mW (each partition 64.5 mW from its own run)
   * - static drop from the six taps per rail
     - 0.68% on VDD, 0.67% on VSS (8.2 mV), limit 1.3%
   * - mutants
     - 80% and 65% against 85% and 70%, listed in ``signoff/pending``
   * - coverage
     - 99.2% of lines, 98.4% of branches
   * - cell area, wire
     - 593,746 um2, 2.02 m

The mutant survivors are the same ten as in the bench records: four registers
loaded from sources held in reset at the first edge, one reordering of the BIST
collection, one add into a free entry that the buffer's assertion rules out,
one BIST end a few cycles later, and six in partition logic that the top's
ports never reach at one lane, which the partition's own draw catches.
