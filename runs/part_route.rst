Partition clock tree and routing
================================

The placed partition (``LANES`` = 1, placement run 7) was taken through the
clock tree, global routing, detailed routing and filler placement with
``make part-route`` at four threads. The whole layout flow, from the floorplan
to the filled database, took 45 s. Timing below is from one session with the
slow and fast corners loaded and the flow's SDC read with the tree built, so
port delays count from the mean register arrival. Parasitics are estimated
from placement after the tree, from the global routes after global routing,
and extracted after detailed routing.

Clock tree
----------

The tree was built with clusters of at most 8 sinks and 160 um between
buffers. The eight SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off
the clock net before the tree is built and hung afterwards on a branch of their
own from the clock port: one ``sg13g2_buf_8`` beside the port and one
``sg13g2_buf_4`` beside each macro's clock pin. The SDC is then read again,
setup and hold are repaired with a hold margin of 0.1 ns, and the cells are
legalized.

The register tree has 834 buffers in 14 to 15 levels, 4,636 sinks, and a
latency of 1.89 to 1.95 ns with 67 ps of skew at the slow corner. Registers on
port paths lie within about 54 ps of the mean arrival at the slow corner and 17 ps at
the fast corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ns)
     - Least SRAM clock advance (ns)
     - Required (ns)
   * - slow
     - 1.898
     - 1.300
     - 0.8
   * - fast
     - 0.816
     - 0.548
     - 0.3

The hold misses at the SRAM inputs seen at placement (-0.585 ns worst) are gone
without delay cells. The worst SRAM input hold slack is 0.57 ns at the slow
corner and 0.24 ns at the fast corner (``u_mem_d`` ``A_DIN[53]``). The write
enable, whose setup is the largest of the SRAM inputs, keeps 4.74 ns of slack
after the advance.

The tree builder warned (CTS-0945) that it could not keep the distance
between buffers. Cells stood up to 255 um apart at 160 um, 242 um at 100 um and
314 um at 200 um. At 100 um the tree was shorter (1.57 to 1.64 ns) but setup
slack after repair was 0.46 ns less, and at 200 um the skew rose to 93 ps, so
160 um was kept.

``scan_en`` has its own buffer tree from placement repair: 856 buffers and
inverters, a fanout of 8 at most, and up to 12 cells between the port and a
scan flip-flop. Its worst
setup slack is 1.13 ns and its worst hold slack 0.19 ns.

Routing
-------

Global routing keeps 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5
in reserve, set again just before the router runs. Usage was 39% on Metal2, 35%
on Metal3, 34% on Metal4 and 18% on Metal5. The router ended with 23 tracks over
the reserved capacity on 21 gcell edges, all of which still had free tracks, so
no edge was over its real capacity. Antenna repair after global routing added
4 diodes.

Detailed routing reached 0 violations in its sixth iteration. The router's own
antenna step added 100 jumpers and 5 diodes, and the final antenna check found
no violation.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Hold buffers (share of cell area)
     - Runtime (s)
   * - placement, ideal clocks
     - +0.461
     - 0
     - -0.585
     -
     - 26
     - 8
   * - clock tree
     - +0.954
     - 0
     - +0.319
     - +0.097
     - 126 (0.28%)
     - 11
   * - global routing
     - +0.996
     - 0
     - +0.317
     - +0.098
     - 132 (0.29%)
     - 3
   * - detailed routing
     - +0.975
     - 0
     - +0.301
     - +0.091
     - 132 (0.29%)
     - 6

Cell area after routing is 597,431 um2, 67% of the core with the macros.

Worst setup path after detailed routing, slow corner (29 cells of the
deviation sum elided)::

    g_lane[0].p_deviation[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)       2.006
    g_lane[0].p_deviation[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)         2.377
    _30180_/Y (sg13g2_inv_4)                                       2.478
    ...
    _51275_/Y (sg13g2_o21ai_1)                                     8.294
    u_buffer.swd[13][29]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)            8.294
    clock 9.817, uncertainty -0.250, setup -0.344, CRPR 0.046      9.269
    slack (MET)                                                    0.975

Worst hold path after detailed routing, fast corner::

    req_credit$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)                    0.764
    req_credit$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)                      0.904
    output5733/X (sg13g2_buf_1)                                    0.981
    req_credit (out)                                               0.982
    reference clock 0.860, uncertainty 0.050, CRPR -0.020          0.890
    slack (MET)                                                    0.091

Open items
----------

The 256 ``A_DOUT`` pins of the four SRAMs break the SRAM Liberty's
``max_capacitance`` of 6.4e-14 in pF units, which no load can meet (the value
reads as farads). Repair cannot mend them, and the sign-off electrical check
will list them until the limit is handled as a macro pin limit.

Timing repair at the clock tree swapped pins and rebuilt 337 cones of logic,
so the routed netlist has not been proven equal to the RTL. Only the flow's
SDC was timed. The shift, capture and bist modes, sign-off extraction, the
final stage and GDS, DRC and LVS were not run, and the partition's timing views
are still written from the placed database.
