Partition placement
===================

The partition was taken from synthesis to placement at the slow corner before
the clock tree, with ideal clocks. The first runs used ``LANES`` = 2 and a
1428.48 x 1428.84 um outline, the last the ``LANES`` = 1 outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - 1
     - 20 um halo on every side of every macro
     - +0.175
     - 0
   * - 2
     - no repair at the floorplan
     - +0.077
     - 0
   * - 3
     - 6 um halo east and west, so rows stay between C and D
     - -0.170
     - -12.1
   * - 4
     - floorplan repair back on
     - -0.254
     - -0.25
   * - 5
     - setup repair after placement
     - -0.237
     - -0.44
   * - 6
     - read registers moved beside their ``A_DOUT`` pins
     - +0.463
     - 0
   * - 7
     - ``LANES`` = 1, outline 1339.68 x 1341.90 um
     - +0.461
     - 0

Runs 3 to 5 failed on the SRAM read paths. The read registers had been placed
far from their macros, so each ``A_DOUT`` pin drove about 0.12 pF and its buffer
added 0.61 ns to a path that has about 0.9 ns to spare after the 6.42 ns access.
Repair settings could not recover that. ``flow/cmap_part/read_registers.tcl``
now moves each read register beside its pin after global placement, and the
read paths met with 0.46 ns in hand.

Run 7 placed 67% of the core (cells and macros). Hold misses at the SRAM inputs
remain (-0.585 ns worst, -40.4 ns total); they wait for the clock tree, which
advances the SRAM clocks. The floorplan check and ``signoff run --early`` passed
(lock, exceptions, constrained and sdc: 76 of 76 items). Global routing, the
clock tree and everything after were not run.
