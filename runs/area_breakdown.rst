Cells by unit and by layout stage
=================================

Release 1.1 places 185,148 standard cells against the plan's 126,000. This run
breaks that count down by unit at synthesis and by what each layout stage adds,
so that the size recovery can be aimed. Both levels were synthesized again from
release 1.1's RTL with every module kept, and the release's own stage DEFs of
both levels were counted as they stand. ``scripts/area_breakdown.py`` makes
every figure below.

=============================  =================================================================  ====
Command                        Output under ``build/area/``                                       Time
=============================  =================================================================  ====
``make area-synth``            ``cmap_part/synth.v``, ``cmap_top/synth.v`` and their logs         6 s
``make area-breakdown``        ``cmap_part_units.txt``, ``cmap_top_units.txt``                    18 s
                               ``cmap_part_layout.txt``, ``cmap_top_layout.txt``, ``placed.txt``
``make area-breakdown-cases``  ``cases/``                                                         3 s
=============================  =================================================================  ====

``make area-synth`` runs the synthesis commands of ``flow/cmap_part.mk`` and
``flow/cmap_top.mk`` with ``keep=all``. It was run as
``make -j2 area-synth TOOL_THREADS=1``, one thread for each level. The units
come from the kept hierarchy, and the layout figures compare release 1.1's flat
netlists (``build/cmap_*/synth.v``) with its DEFs by instance name. Cell areas
are the slow-corner Liberty areas. The RTL has not changed since
release 1.1, and a flat synthesis of each level from this checkout
(``make part-synth`` and ``make top-synth`` into a scratch build folder) gave
netlists byte for byte those of the release.

Synthesis by unit
-----------------

The kept hierarchy gives slightly more cells than the flat synthesis that
layout takes, because no logic is merged across a kept module boundary. The
synthesis counts 32,906 cells for the partition against 32,365 flat, and 31,032
for the top against 30,992, with the four SRAMs or the four partitions among
them. Less those, the tables below hold 32,902 and 31,028 standard cells against
32,361 and 30,988 flat, 541 and 40 more. A unit's figures include the units
below it, which are indented. Flip-flops are the Liberty cells with an ``ff``
or ``latch`` group, so the clock gates count as logic.

The partition (``build/area/cmap_part_units.txt``):

=====================  ======  ==========  ==========  ==============  =============
Unit                    Cells  Flip-flops  Area (um2)  Share of cells  Share of area
=====================  ======  ==========  ==========  ==============  =============
arbiter                 1,043         184      16,590            3.2%           3.4%
in-flight cell buffer  14,393       1,968     215,857           43.7%          44.0%
update                  7,536         579      93,348           22.9%          19.0%
   reciprocal ROM         317           0       2,754            1.0%           0.6%
   mean average           270           0       2,773            0.8%           0.6%
   deviation average      283           0       2,771            0.9%           0.6%
threshold                 637           0       6,032            1.9%           1.2%
input FIFO              2,585         533      43,736            7.9%           8.9%
write queue             1,761         388      30,862            5.4%           6.3%
BIST collars            1,139         152      17,493            3.5%           3.6%
SRAM wrappers             548           0       3,090            1.7%           0.6%
clock gates                 9           0         278            0.0%           0.1%
rest (own logic)        3,251         832      63,177            9.9%          12.9%
total                  32,902       4,636     490,463          100.0%         100.0%
=====================  ======  ==========  ==========  ==============  =============

The four macros (600,410 um2) are apart. The four SRAM wrappers hold 137
buffers each, which drive the macros' wide input buses. The flip-flops of the
partition's own logic are the gather lane's pipeline registers (320), the SRAM
read registers (256), the copies of the clear values, threshold factor and
update shift (120), and 136 registers at the ports and in the control.

The top (``build/area/cmap_top_units.txt``):

===================  ======  ==========  ==========  ==============  =============
Unit                  Cells  Flip-flops  Area (um2)  Share of cells  Share of area
===================  ======  ==========  ==========  ==============  =============
ray generator         4,304         509      60,279           13.9%          12.5%
   sine ROM             474           0       4,162            1.5%           0.9%
router                2,865         687      52,384            9.2%          10.9%
   beat FIFO          2,292         501      39,701            7.4%           8.2%
interpolator         18,488       2,566     267,405           59.6%          55.4%
   response FIFO 0    2,483         533      42,553            8.0%           8.8%
   response FIFO 1    2,500         533      42,684            8.1%           8.8%
   response FIFO 2    2,485         533      42,561            8.0%           8.8%
   response FIFO 3    2,481         533      42,513            8.0%           8.8%
   output buffer        849         181      14,501            2.7%           3.0%
scroll                  392          57       6,003            1.3%           1.2%
ring                  1,283         361      26,591            4.1%           5.5%
core control          1,000         200      17,691            3.2%           3.7%
core BIST               146         144       7,071            0.5%           1.5%
BIST controller       1,181         298      22,080            3.8%           4.6%
TAP                   1,260         274      21,917            4.1%           4.5%
reset synchronizers       9           6         348            0.0%           0.1%
clock gates               4           0         123            0.0%           0.0%
rest (own logic)         96           0         795            0.3%           0.2%
total                31,028       5,102     482,687          100.0%         100.0%
===================  ======  ==========  ==========  ==============  =============

The interpolator without its FIFOs, output buffer and lane clock gate is 7,689
cells, and its four response FIFOs together are 9,949 (2,132 flip-flops). The
clock gates of the interpolator and the ray generator (one each) are counted
in those units, and the row of clock gates holds the four partition gates.

What the layout adds
--------------------

Each standard cell of a stage DEF is sorted by its instance name and cell.
A cell named as in the synthesized netlist is synthesized logic, counted as
unchanged, resized, or swapped to a scan flip-flop. Every other cell is an
addition, sorted by the name that the flow gives it, and a name that fits no
kind would be listed by its prefix (none did). Fill cells are apart. The
partition (``build/area/cmap_part_layout.txt``):

===================================  =========  ======  ======  ======  =======  =======  ===========
Kind                                 Floorplan  Placed     CTS  Groute   Routed    Final  Final (um2)
===================================  =========  ======  ======  ======  =======  =======  ===========
synthesized, unchanged                  26,397  24,513  24,438  24,476   24,476   24,476      233,303
synthesized, resized                       514     399     394     356      356      356        3,063
scan flip-flop swap                      4,636   4,636   4,636   4,636    4,636    4,636      294,894
lockup latches                               0       6       6       6        6        6          174
tie cells                                4,622     884     884     884      884      884        6,416
antenna diodes                               0       0       0       7       30       30          163
clock tree                                   0       0     802     802      802      802       14,005
port buffers                                 0     206     206     206      206      206        1,495
fanout, slew and capacitance repair          0     316     316   1,043    1,043    1,043        7,965
timing repair                              905   4,652   4,723   4,723    4,723    4,723       32,836
hold buffers                                44      22     125     128      128      128        1,755
scan-out buffers                             0       0       0       0        0        0            0
standard cells                          37,118  35,634  36,530  37,267   37,290   37,290      596,069
added by the layout                      5,571   6,086   7,062   7,799    7,822    7,822       64,809
synthesized cells removed                  814   2,813   2,893   2,893    2,893    2,893       24,244
of them buffers and inverters              812   2,629   2,636   2,636    2,636    2,636       21,568
net over synthesis                       4,757   3,273   4,169   4,906    4,929    4,929      107,671
fill and decap (apart)                       0       0       0       0  145,838  145,838      514,020
===================================  =========  ======  ======  ======  =======  =======  ===========

The top (``build/area/cmap_top_layout.txt``):

===================================  =========  ======  ======  ======  =======  =======  ===========
Kind                                 Floorplan  Placed     CTS  Groute   Routed    Final  Final (um2)
===================================  =========  ======  ======  ======  =======  =======  ===========
synthesized, unchanged                  24,723  23,320  23,155  23,155   23,155   23,155      219,980
synthesized, resized                       201     449     356     356      356      356        3,456
scan flip-flop swap                      4,826   4,826   4,826   4,826    4,826    4,826      307,523
lockup latches                               0      72      72      72       72       72        2,090
tie cells                                  129     177     177     177      177      177        1,285
antenna diodes                               0       0       0     843      845      845        4,600
clock tree                                   0       0   1,133   1,133    1,133    1,133       17,903
port buffers                                 0      61      60      60       60       60          510
fanout, slew and capacitance repair          0     291     254     254      254      254        2,208
timing repair                            1,543   4,894   5,002   5,002    5,002    5,002       33,964
hold buffers                                 0       0      84      84       84       84          662
scan-out buffers                             0      24      24      24       24       24          216
standard cells                          31,422  34,114  35,143  35,986   35,988   35,988      594,396
added by the layout                      1,672   5,519   6,806   7,649    7,651    7,651       63,437
synthesized cells removed                1,238   2,393   2,651   2,651    2,651    2,651       21,633
of them buffers and inverters            1,236   2,391   2,510   2,510    2,510    2,510       20,251
net over synthesis                         434   3,126   4,155   4,998    5,000    5,000      113,182
fill and decap (apart)                       0       0       0       0  113,788  113,788      396,691
===================================  =========  ======  ======  ======  =======  =======  ===========

The layout adds 7,822 cells to a partition and removes 2,893 synthesized ones,
nearly all buffers and inverters, so the net growth is 4,929 cells. At the top
it adds 7,651 and removes 2,651, a growth of 5,000. The largest additions are
timing repair (4,723 and 5,002), the clock tree (802 and 1,133) and, in the
partition, fanout repair (1,043) and tie cells (884). Hold buffers stay small
(128 and 84 cells, 0.3% and 0.1% of the cell area).

Of the partition's 884 tie cells, 618 are named after flip-flops. They hold
high the reset pins of the 4,354 registers that have no reset, about seven pins
each, because every flip-flop in the kit has a reset pin. Another 260 hold the
constant pins of the four SRAMs (``A_DLY`` and the 64 bits of ``A_BIST_BM``
each), and 6 serve the lockup latches. The floorplan stage gave every constant
pin a tie cell of its own (4,622), and 884 remained after placement.

The scan swap adds no cell, but the scan flip-flop is 14.5 um2 larger than the
flip-flop it replaces. That adds 67,730 um2 to a partition and 71,063 um2 to the
top, the largest part of the growth in cell area (107,671 and 113,182 um2).

At the top, 836 of the 845 antenna diodes (``antenna_part_*``) are added at
the global routing stage beside every partition input pin and every gate that a
partition output drives, because the partition abstract carries no antenna
areas. The top's clock tree includes one inverter on ``tck`` that the clock
tree builder copied under the synthesized cell's name (``_51966__7503``). In the partition,
the timing repair of the floorplan stage already inserts 905 cells and 44 hold
buffers, and removes 812 synthesized buffers.

Placed cells as release 1.1 counted them
----------------------------------------

Release 1.1 counted every standard cell in the final DEFs but the fill and
decap cells, four times for the partition and once for the top. Tie cells,
antenna diodes, clock and repair buffers and lockup latches are counted, and
the SRAMs and the partition instances are not (``build/area/placed.txt``):

=============================  ==============  ======  =======
Layout                         Standard cells  Copies   Placed
=============================  ==============  ======  =======
``build/cmap_part/final.def``          37,290       4  149,160
``build/cmap_top/final.def``           35,988       1   35,988
total                                                  185,148
=============================  ==============  ======  =======

This is exactly the release figure of 185,148 (4 x 37,290 + 35,988).

Gap to the plan
---------------

The plan gave 24,000 cells to each partition, 30,000 to the top's own logic and
126,000 in all, with no figure for any unit.

===============  =======  ==============  ==============  ===========  ============  =============
Level               Plan  Flat synthesis  Kept hierarchy  Layout, net  Final layout  Over the plan
===============  =======  ==============  ==============  ===========  ============  =============
partition, each   24,000          32,361          32,902       +4,929        37,290        +13,290
four partitions   96,000         129,444         131,608      +19,716       149,160        +53,160
top's own         30,000          30,988          31,028       +5,000        35,988         +5,988
block            126,000         160,432         162,636      +24,716       185,148        +59,148
===============  =======  ==============  ==============  ===========  ============  =============

Ranked by their cells in the whole block, the first four items come within 80
cells of the plan's 126,000. The last two rows take off the cells that the kept
hierarchy adds, so that the total is the placed count.

=====================  =========  ============  ======  ======  =============  ================
Item                   Level      Cells a copy  Copies   Block  Running total  Against the plan
=====================  =========  ============  ======  ======  =============  ================
in-flight cell buffer  partition        14,393       4  57,572         57,572           -68,428
update                 partition         7,536       4  30,144         87,716           -38,284
layout additions, net  partition         4,929       4  19,716        107,432           -18,568
interpolator           top              18,488       1  18,488        125,920               -80
partition's own logic  partition         3,251       4  13,004        138,924           +12,924
input FIFO             partition         2,585       4  10,340        149,264           +23,264
write queue            partition         1,761       4   7,044        156,308           +30,308
layout additions, net  top               5,000       1   5,000        161,308           +35,308
BIST collars           partition         1,139       4   4,556        165,864           +39,864
ray generator          top               4,304       1   4,304        170,168           +44,168
arbiter                partition         1,043       4   4,172        174,340           +48,340
router                 top               2,865       1   2,865        177,205           +51,205
threshold              partition           637       4   2,548        179,753           +53,753
SRAM wrappers          partition           548       4   2,192        181,945           +55,945
ring                   top               1,283       1   1,283        183,228           +57,228
TAP                    top               1,260       1   1,260        184,488           +58,488
BIST controller        top               1,181       1   1,181        185,669           +59,669
core control           top               1,000       1   1,000        186,669           +60,669
scroll                 top                 392       1     392        187,061           +61,061
core BIST              top                 146       1     146        187,207           +61,207
top's own logic        top                  96       1      96        187,303           +61,303
clock gates            partition             9       4      36        187,339           +61,339
reset synchronizers    top                   9       1       9        187,348           +61,348
clock gates            top                   4       1       4        187,352           +61,352
kept hierarchy only    partition          -541       4  -2,164        185,188           +59,188
kept hierarchy only    top                 -40       1     -40        185,148           +59,148
=====================  =========  ============  ======  ======  =============  ================

The in-flight cell buffer alone is 60% of a partition's plan and its four
copies nearly equal the whole gap. The FIFOs of both levels, which shift every
entry on a pop, are the next largest group: 4,346 cells in each partition
(17,384 in the four) and 13,090 at the top (the four response FIFOs, the
output buffer and the router's beat FIFO). The reciprocal and sine tables are
317 and 474 cells.

After the size recovery
-----------------------

The same targets were run on the RTL and layouts of commit ``b275a00``, after
the changes of the specification's section Size recovery, the clock and reset
trees and the new outlines. The hierarchical synthesis gives 24,122 cells for
the partition (23,180 flat) and 20,143 for the top's own logic (19,469 flat).

=====================  =======  ======  =================================================
Unit                    Before   After  Change
=====================  =======  ======  =================================================
in-flight cell buffer   14,393   8,035  one adder set a lane, 48 clock gates
input FIFO               2,585   1,168  written in place, one gate a slot
write queue              1,761     748  written in place, one gate a slot
update                   7,536   7,556  unchanged
four response FIFOs      9,949   3,593  written in place, 13 deep
output buffer              849     353  written in place, 13 deep
router's beat FIFO       2,292     867  written in place, 13 deep
interpolator, own        7,689   5,278  one multiplier a step
=====================  =======  ======  =================================================

What the layout adds at the final stage (``build/area/cmap_*_layout.txt``):

===================================  =========  =========  =====  =====
Kind                                 Partition  Partition    Top    Top
                                           1.1      after    1.1  after
===================================  =========  =========  =====  =====
timing repair                            4,723      1,935  5,002  1,125
fanout, slew and capacitance repair      1,043      1,850    254  1,391
reset and scan-enable trees                  0        991      0  1,261
clock tree                                 802      1,296  1,133  1,234
tie cells                                  884        878    177    177
antenna diodes                              30         21    845    856
port, scan-out and hold buffers            334        328    168    109
lockup latches                               6          6     72     72
added                                    7,822      7,305  7,651  6,468
net over synthesis                       4,929      5,397  5,000  5,417
===================================  =========  =========  =====  =====

Timing repair fell to less than half, because placement keeps neither the
placer's buffers nor those of synthesis and repair starts from measured slack.
The planned trees take over what repair's fanout buffering did on the resets
and ``scan_en``. The clock tree grew with the clock gates of the entries and
FIFO slots.

Placed standard cells, counted as for release 1.1 (``build/area/placed.txt``):

==========================  ==============  ======  =======
Layout                      Cells a copy    Copies   Placed
==========================  ==============  ======  =======
``cmap_part`` final              28,573          4  114,292
``cmap_top`` final               25,193          1   25,193
total                                                139,485
==========================  ==============  ======  =======

The top's count is that of release 1.2 (commit ``ea535c2``), whose top repair
keeps a slew margin and places 214 more cells than ``b275a00``. The block is
13,485 cells over the plan's 126,000, against 59,148 before. The top's own
logic is 4,807 under its 30,000. Each partition is 4,573 over its
24,000: the update (7,556 cells, unchanged) and the in-flight buffer (8,035)
are the largest units, and the layout adds 5,397. The update's two
reciprocal multipliers take one cell a cycle, as the eviction rate needs, and
were not shared.

Checks of the script
--------------------

The script fails with a message and exit status 1 on a missing file, a
netlist statement that it cannot classify, a cell that no Liberty file holds,
a unit that matches no instance or overlaps another, and a netlist or DEF
without a standard cell. ``make area-breakdown-cases`` makes two bad copies of
the partition's kept-hierarchy netlist and names a missing DEF, and each run
must fail with its message::

    area_breakdown: .../cases/unknown_cell.v: cell sg13g2_inv_3 (u_update/u_reciprocal_rom/_301_) is in no Liberty file
    area_breakdown: .../cases/stray_statement.v: cannot classify the statement: reg stray ;
    area_breakdown: .../cases/missing.def: No such file or directory
    AREA BREAKDOWN CASES PASS

Without the SRAM Liberty, the good netlist also fails, at
``u_mem_d/u_macro``. A netlist whose top holds no standard cell, a unit whose
instance is missing, and a DEF holding only fill cells were each seen to fail
once by hand.

What was not checked
--------------------

- The layout's additions are not broken down by unit, since the names of the
  inserted cells do not carry one.
- The kinds of inserted cells rest on the names that the flow gives them. On
  these layouts no cell was left unsorted.
- Cell areas are Liberty areas. The cell areas of ``runs/README.rst`` (595,842
  and 593,746 um2) are smaller than the final figures here (596,069 and 594,396
  um2), and the difference was not traced.
