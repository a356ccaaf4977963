First synthesis and the choice of lanes
=======================================

Both levels were synthesized at full size at the slow corner (1.08 V, 125 C)
with an 8 ns clock, once with ``LANES`` = 2 and once with ``LANES`` = 1. The
partition was synthesized alone by ``make part-synth`` (``PART_LANES`` set),
and the whole block flat with the same script, so the top's own logic is the
flat count less four partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``LANES`` = 2
     - ``LANES`` = 1
     - Plan
   * - partition cells
     - 44,621
     - 32,365
     - 24,000
   * - partition flip-flops
     - 5,508
     - 4,636
     -
   * - partition cell area, macros aside (um2)
     - 633,956
     - 488,398
     - 390,000
   * - whole block, flat (cells)
     - 234,357
     - 173,864
     - 126,000 placed
   * - top's own logic (flat less four partitions)
     - 55,873
     - 44,404
     - 30,000

``LANES`` = 1 comes nearest the plan and was taken. The block is still about
38% over the planned cell count at synthesis, before placement adds buffers.
Nothing was padded or cut. The cell counts include buffers; the partition at
``LANES`` = 2 had 1,736 of them.
