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

Worst setup path of run 7, from the placed timing report::

    u_mem_b.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)       0.000
    u_mem_b.u_macro/A_DOUT[51]                                     6.756
    rebuffer5941/X (sg13g2_buf_1)                                  6.860
    rebuffer11485/X (sg13g2_buf_1)                                 6.960
    g_read[1].read_word[51]$_DFF_P_/D (sg13g2_sdfrbpq_1)           6.960
    clock uncertainty -0.250, library setup time -0.329            7.421
    slack (MET)                                                    0.461

``scripts/check_floorplan.py`` was seen to fail on a copy of the placed DEF with
``u_mem_a`` turned to FS ("u_mem_a is FS, not N", exit 1).
