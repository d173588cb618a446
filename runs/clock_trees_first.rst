.. ============================================================================
.. clock_trees_first.rst : clock tree levels and clock power of release 1.1
.. ============================================================================

=====================================================
Clock trees by level, and clock power, release 1.1
=====================================================

Each partition has its own ``clk`` tree from its clock pin, built with LVT
buffers (BUFx4, BUFx8, BUFx12) and routed on a non-default rule. The top's
``clk`` enters at the middle of the west edge, and its tree serves the top's
registers in the west strip and the five partition clock pins, each pin
reached as much earlier as its partition's own insertion delay. ``axi_clk``
passes a chain of delay cells and then its own tree, so that its registers
stand next to the ``clk`` registers that they exchange data with. This
record measures the trees of the release 1.1 layouts (run F3) level by
level, gives the clock network's share of the power, and compares the
top's ``clk`` tree with that of the release 1.0 layouts (run F2), whose
registers are reached 46 ps (slow) and 27 ps (fast) earlier.

1. Method
=========

1.1 Tree levels
---------------

``scripts/clock_tree_levels.tcl`` is one router session a level and a
corner, in the func mode, on ``build/LEVEL/route/9_final.odb`` with its
extracted SPEF (``build/lane_pair/views/lane_pair_CORNER.spef``,
``build/statistics/views/statistics_CORNER.spef``, and
``build/impairment_engine/final/impairment_engine.spef`` at both corners
with the partitions' views ``build/PART/views/PART_CORNER.lib``), read as
``scripts/clock_report.tcl`` reads them. It walks each clock from its port
through buffers, inverters and clock gates to the clock pins of registers,
memories and partitions. Level 0 is the root buffer, and a clock gate
counts as a level of its own kind. Arrivals are the rising edge's, midway
between early and late. The cell delay of a level runs from a cell's input
to its output, and its wire delay from that output to each pin that it
drives. A cluster is a net that drives clock pins, and its span is the half
perimeter of the box around its driver and sink pins. The trunk is the
port's net and the nets of levels 0 and 1, and at the top every net on the
way to a partition's clock pin, with its routed length by layer read from
the database's wires.

The script's register means agree with the flow's own final report
(``build/impairment_engine/route/final_partition_clocks.txt``) to the
0.1 ps that it prints: 360.2 ps (slow) and 209.9 ps (fast) for the top's
``clk`` registers of F3, and 313.9 and 182.9 ps for those of F2.

1.2 Clock power
---------------

``scripts/clock_power.tcl`` is one router session a level. It reads
``build/LEVEL/final/LEVEL.def`` with the kit's technology and cell LEFs, the
memories' LEFs and, at the top, the partitions' LEFs, and the inputs of the
sign-off command's power figure from ``build/signoff/LEVEL/``: the typical
libraries in the command's order, the macro views that it wrote
(``power/macro*.lib``), ``parasitics/TT.spef``, ``power/ports.sdc`` and the
bench workload's ``activity/activity.tcl``. The DEF is the one that the
command's own layout was made from. The router lacks the two activity calls
of the activity file, so the script makes them from ``set_power_activity``.

The clock network is split in two.

* Tree cells, (a) in the tables: every buffer, inverter and clock gate
  from a clock port to the clock pins, with its internal and leakage power
  and the switching of the clock net that it drives.
* Sink clock pins, (b) in the tables: the internal power of the registers
  and memories with every pin off the clock network at its bench duty but
  without toggling, so that only the clock pin's own tables remain. Their
  bench internal power less this is what their data and outputs cost, and
  it is reported beside (b).

The port's own net to the root buffer has no driving cell and counts
nowhere, here as in the sign-off command. The level's total is the sum of
every cell's power and is checked against the sum of the command's cell
table (``power/instances.tsv``) to within 1 %. At the top the partitions'
instances are left out of it, since each partition counts with its own
run (section 8).

2. Lane pair
============

The lane pair's ``clk`` tree is given in the following table, in ps, fF
and cells. Cell delays are given as min/mean/max at slow and as mean at
fast, wire delays as mean/max at slow and mean at fast, and fanout and
load as the mean (fanout with its maximum). All buffers are LVT, and the
clock gates (ICGx1) RVT.

===== ========== ===== ============================== ============== ========= ========= ========= ========= ====
Level Kind       Cells Cell types                     Cell slow      Cell fast Wire slow Wire fast Fanout    Load
===== ========== ===== ============================== ============== ========= ========= ========= ========= ====
port  wire       1                                    -              -         5.6       3.0       1         2.7
0     buffer     1     1 BUFx12                       34.0/34.0/34.0 17.6      6.4/9.7   6.3       7.0 (7)   24.0
1     buffer     7     5 BUFx12, 1 BUFx8, 1 BUFx4     36.6/38.8/41.3 21.4      3.3/8.2   3.4       5.6 (8)   15.8
2     buffer     30    10 BUFx12, 19 BUFx8, 1 BUFx4   32.1/36.9/41.1 20.5      1.9/6.8   2.0       10.4 (18) 14.8
2     clock gate 9     9 ICGx1                        27.4/29.8/35.6 14.4      0.1/0.3   0.1       1.1 (2)   1.5
3     buffer     267   13 BUFx12, 254 BUFx4           26.6/42.2/46.8 23.3      0.6/4.0   0.7       16.7 (20) 10.2
3     clock gate 56    56 ICGx1                       25.9/27.2/28.9 13.3      0.1/0.1   0.1       1.0 (1)   1.2
4     buffer     82    56 BUFx12, 26 BUFx4            26.3/29.4/31.4 16.5      0.6/2.2   0.7       11.7 (16) 7.6
===== ========== ===== ============================== ============== ========= ========= ========= ========= ====

Most registers (4,432) hang on level 3 and the rest (959) on level 4,
where 56 buffers stand behind the clock gates of level 3 and 26 behind
buffers. The 5,391 registers are reached at
173.6 ps (166.0 to 184.9) at slow and 99.7 ps (91.9 to 108.9) at fast, and
the 5 memories at 175.4 ps and 102.4 ps.

3. Statistics
=============

The statistics partition's ``clk`` tree is given in the following table, in
the units of section 2.

===== ========== ===== ============================== ============== ========= ========= ========= ========= ====
Level Kind       Cells Cell types                     Cell slow      Cell fast Wire slow Wire fast Fanout    Load
===== ========== ===== ============================== ============== ========= ========= ========= ========= ====
port  wire       1                                    -              -         3.3       1.8       1         1.7
0     buffer     1     1 BUFx12                       30.0/30.0/30.0 15.5      12.0/12.2 11.7      2.0 (2)   20.8
1     buffer     2     2 BUFx12                       38.7/39.2/39.6 22.5      4.5/6.5   4.6       4.0 (4)   15.4
2     buffer     8     8 BUFx12                       32.7/35.3/39.0 19.7      4.4/10.3  4.5       5.5 (9)   18.8
3     buffer     16    5 BUFx12, 11 BUFx8             34.4/37.2/40.2 20.7      2.4/9.7   2.6       10.8 (15) 18.4
3     clock gate 28    28 ICGx1                       26.0/30.1/37.9 14.6      0.1/0.2   0.1       1.1 (2)   1.3
4     buffer     147   33 BUFx12, 2 BUFx8, 112 BUFx4  26.8/40.0/44.7 21.9      0.7/9.0   0.8       12.3 (19) 10.0
4     clock gate 55    55 ICGx1                       27.3/29.0/30.8 14.0      0.1/0.2   0.1       1.0 (1)   1.3
5     buffer     143   55 BUFx12, 1 BUFx8, 87 BUFx4   26.9/30.3/38.3 17.2      0.5/1.9   0.6       8.1 (16)  5.3
===== ========== ===== ============================== ============== ========= ========= ========= ========= ====

Of the 2,876 registers, 1,716 hang on level 4 and 1,160 on level 5. They
are reached at 216.1 ps (200.0 to 233.5) at slow and 129.4 ps (120.6 to
143.2) at fast, and the 8 memories at 215.0 ps and 131.1 ps.

4. Top
======

4.1 clk
-------

The top's ``clk`` tree is given in the following table, in the units of
section 2. The branch column tells whether a cell serves the top's
registers, the partitions' clock pins or both.

===== ========== ========== ===== ============================== ============== ========= ========= ========= ========= ====
Level Kind       Branch     Cells Cell types                     Cell slow      Cell fast Wire slow Wire fast Fanout    Load
===== ========== ========== ===== ============================== ============== ========= ========= ========= ========= ====
port  wire                  1                                    -              -         23.2      12.1      1         10.3
0     buffer     both       1     1 BUFx12                       43.3/43.3/43.3 21.7      8.5/10.9  8.1       3.0 (3)   25.9
1     buffer     both       2     2 BUFx12                       37.2/37.2/37.3 20.9      7.4/7.7   7.0       1.0 (1)   12.4
1     buffer     partitions 1     1 BUFx4                        42.7/42.7/42.7 22.1      3.8/3.8   3.8       1.0 (1)   7.8
2     buffer     both       2     1 BUFx12, 1 BUFx8              34.5/35.8/37.0 20.6      2.4/2.8   2.5       3.0 (3)   12.4
2     buffer     partitions 1     1 BUFx10                       27.3/27.3/27.3 15.3      0.1/0.1   0.2       1.0 (1)   1.9
3     buffer     partitions 4     2 BUFx12f, 1 BUFx6f, 1 BUFx4f  22.0/23.4/24.7 12.5      2.3/3.0   2.2       1.0 (1)   6.2
3     buffer     registers  2     2 BUFx8                        34.4/36.3/38.2 19.5      4.0/6.6   3.9       2.0 (2)   14.5
4     buffer     registers  4     2 BUFx8, 2 BUFx4               33.3/37.6/40.2 20.1      3.0/4.3   3.0       1.2 (2)   8.4
5     buffer     registers  5     2 BUFx12, 1 BUFx8, 2 BUFx4     32.9/35.8/37.4 19.4      3.5/9.0   3.5       3.2 (5)   12.1
6     buffer     registers  16    16 BUFx12                      26.0/37.4/41.6 20.5      2.7/6.4   2.9       19.5 (23) 21.3
7     buffer     registers  311   311 BUFx4                      33.7/40.8/43.6 22.6      0.5/1.6   0.5       13.9 (16) 7.9
7     clock gate registers  1     1 ICGx1                        23.8/23.8/23.8 11.9      0.1/0.1   0.1       1.0 (1)   1.3
8     buffer     registers  1     1 BUFx12                       26.1/26.1/26.1 14.6      0.1/0.1   0.1       4.0 (4)   2.3
===== ========== ========== ===== ============================== ============== ========= ========= ========= ========= ====

The registers' branch is eight buffers deep, and levels 3 to 5 hold the
few buffers with fanouts of 1 to 5 that delay it to the partitions. Of the
4,341 registers, 4,337 hang on the 311 leaves of level 7, and 4 on the
buffer behind the one clock gate. They are reached at 360.2 ps (353.9 to
365.3) at slow and 209.9 ps (204.0 to 214.3) at fast.

The partition clock pins are reached through the chains of the following
table, with the arrival at each cell's output and at the pin, in ps at
slow, and the pin's arrival at fast. Level 1 is ``clkbuf_2_1_0_clk`` for
lane pairs 0 and 1, ``clkbuf_2_0_0_clk`` for lane pairs 2 and 3 and
``clkbuf_2_2__f_clk`` for statistics.

============= ====== ======= ======= ================== ======== ========
Instance      Root   Level 1 Level 2 Pin driver         Pin slow Pin fast
============= ====== ======= ======= ================== ======== ========
u_lane_pair_0 66.5   114.7   158.9   183.6 (BUFx12f)    186.5    110.5
u_lane_pair_1 66.5   114.7   158.9   183.7 (BUFx12f)    185.6    110.2
u_lane_pair_2 66.5   113.9   156.1   183.5 (BUFx4f)     184.8    108.8
u_lane_pair_3 66.5   113.9   156.1   182.5 (BUFx6f)     185.5    109.3
u_statistics  66.5   113.5   -       144.6 (BUFx10)     144.7    79.3
============= ====== ======= ======= ================== ======== ========

The statistics pin is driven from level 2. With each partition's own
register mean (section 5.3) added to its pin's arrival, the five totals and
the top's register mean lie within 2.4 ps of one another at slow and
1.7 ps at fast.

4.2 axi_clk
-----------

``axi_clk`` passes seven delay cells (levels 0 to 6, six BUFx4 RVT of
31.6 to 32.0 ps and one of 40.0 ps at slow) before its tree. The tree has
one BUFx12 at level 7, 5 BUFx12 at level 8, 8 buffers and 7 clock gates at
level 9, 15 buffers and 17 clock gates at level 10, and 53 leaves (18
BUFx12, 22 BUFx8, 13 BUFx4) at level 11, with cell delays of 24 to 33 ps
at slow and 12 to 18 ps at fast and wire delays under 2.5 ps. Its 413
registers are reached at 379.4 ps (377.3 to 381.5) at slow and 204.0 ps
(202.6 to 206.8) at fast.

5. Clusters, trunk and partitions' insertion
============================================

5.1 Clusters
------------

The leaf clusters are given in the following table. A cluster's sinks are
the clock pins that its net drives, and span is in um.

===================== ======== ======== ============= ============== ===============
Level and clock       Sinks    Clusters Sinks min     Sinks mean     Span min/mean/max
===================== ======== ======== ============= ============== ===============
lane pair ``clk``     5,396    341      1             15.8 (max 20)  1.0/7.8/21.8
statistics ``clk``    2,884    264      1             10.9 (max 19)  0.8/8.4/30.3
top ``clk`` registers 4,341    312      3             13.9 (max 16)  0.8/6.0/15.7
top ``axi_clk``       413      53       2             7.8 (max 16)   0.9/7.9/19.9
===================== ======== ======== ============= ============== ===============

A few nets drive a single clock pin (5 in the lane pair and 10 in
statistics). At the top the five partition pins each have a net of their
own, with spans of 1.7 to 40.1 um.

5.2 Trunk
---------

Every trunk net of every level is routed on the tree builder's rule
``CTS_NDR_0``, which keeps the minimum widths and widens the spacing (M4
0.042, M5 0.048, M6 and M7 0.064 um, against 0.024, 0.024, 0.032 and
0.032). The trunk's routed lengths are given in the following table, in
um, with the number of loads.

================== ===================== ===== ======= ======== ========= ======= ====== ========== =====
Level and clock    Driver                Loads M3      M4       M5        M6      M7     Total      Vias
================== ===================== ===== ======= ======== ========= ======= ====== ========== =====
lane pair ``clk``  port ``clk``          1     0.0     11.4     1.2       0.0     -      12.6       5
lane pair ``clk``  ``clkbuf_0_clk``      7     0.3     1.2      63.7      60.3    -      125.7      42
lane pair ``clk``  7 nets of level 1     3-8   0.1-2.4 0.7-12.5 9.2-64.6  0-72.4  -      23.8-120.6 17-51
statistics ``clk`` port ``clk``          1     0.0     2.9      2.2       0.0     -      5.2        5
statistics ``clk`` ``clkbuf_0_clk``      2     0.1     2.4      112.9     27.1    -      142.4      20
statistics ``clk`` 2 nets of level 1     4     0.1     0.2-6.3  63.0-75.9 5.7-8.6 -      75.2-84.9  28-33
top ``clk``        port ``clk``          1     0.0     0.3      10.3      58.7    0.6    69.9       11
top ``clk``        ``clkbuf_0_clk``      3     0.1     0.1      0.2       104.7   60.4   165.4      30
top ``clk``        ``clkbuf_2_0_0_clk``  1     0.0     0.1      0.4       15.3    68.6   84.4       14
top ``clk``        ``clkbuf_2_1_0_clk``  1     0.0     0.1      6.4       2.8     72.4   81.7       18
top ``clk``        ``clkbuf_2_2__f_clk`` 1     0.0     12.6     4.0       35.9    0.0    52.7       10
top ``clk``        ``clkbuf_3_0__f_clk`` 3     0.1     0.2      0.3       5.7     59.2   65.4       25
top ``clk``        ``clkbuf_3_1__f_clk`` 3     0.1     3.4      15.1      2.3     30.1   51.1       23
top ``clk``        5 partition pin nets  1     0-3.1   0.2-2.6  0-7.4     0-1.1   0-38.1 1.6-39.8   3-9
================== ===================== ===== ======= ======== ========= ======= ====== ========== =====

The partitions route their trunks on M5 and M6 and the top on M6 and M7,
with under 0.5 um a net on M2 (M1 is not used). The top's ``axi_clk``
trunk is its delay chain, 4.4 um in all on M2 to M4.

5.3 Partitions' insertion
-------------------------

The partitions' own register means are given in the following table, in
ps, for both releases. The views' insertion delays, against which the
top's tree is balanced, carry the same figures.

=========== ========== ========== ========== ==========
Partition   1.0 slow   1.1 slow   1.0 fast   1.1 fast
=========== ========== ========== ========== ==========
lane pair   170.8      173.6      99.1       99.7
statistics  215.6      216.1      127.5      129.4
=========== ========== ========== ========== ==========

6. Clock power
==============

The clock network's power in F3 is given in the following table, in mW on
the bench workload at the typical corner, beside the level's total and the
sign-off command's figures. Cells counts the tree cells, and Clock is
the sum of (a) and (b).

=========== ===== ========= ========= ========= ========= ========= ========== ==========
Level       Cells Tree (a)  Regs (b)  Mems (b)  Clock     Total     Cell table Report
=========== ===== ========= ========= ========= ========= ========= ========== ==========
lane pair   452   2.362     5.068     13.450    20.880    30.782    30.783     41.283
statistics  400   1.276     1.967     21.520    24.763    27.090    27.090     51.090
top         464   2.420     5.144     -         7.564     12.318    12.319     228.538
=========== ===== ========= ========= ========= ========= ========= ========== ==========

Every total equals the sum of the command's cell table to 0.01 %, and (a)
equals the command's clock group (``clock_power_mw`` in
``build/signoff/LEVEL/report.json``) at every level. The report's figure
adds the memories' power of the limits file (10.5 mW in the lane pair,
24 mW in statistics) and, at the top, each partition's own run. Of the
tree's power, the switching of the clock nets is about two thirds (1.62 of
2.36 mW in the lane pair, 1.54 of 2.42 mW at the top). The data of the
registers cost another 2.211 mW (lane pair), 0.412 mW (statistics) and
0.504 mW (top) of internal power beside (b). The memories' views put their
whole access energy on the clock pin, so (b) of the memories is their read
and write energy, and an estimate. Over the block (four lane pairs,
statistics and the top) the clock network draws 115.8 mW of 162.5 mW:
13.1 mW in tree cells, 27.4 mW in register clock pins and 75.3 mW in the
memories.

In F2 the top's tree drew 2.793 mW with 375 cells (1.237 mW internal),
against 2.420 mW with 464 cells (0.876 mW internal) in F3, because its
leaves were BUFx8 and BUFx12 rather than BUFx4. The partitions' clock
figures of F2 lie within 0.014 mW of F3's.

7. Top clk tree, release 1.0 against 1.1
========================================

7.1 Where the delay grows
-------------------------

The stages of the path to the top's registers are given in the following
table, weighted by the registers behind each cell, in ps, for F2 and F3 at
both corners. The wire is the delay into the level's cell, and level 0's
wire is the port's net.

========= ======== ======== ======== ======== ======== ======== ======== ========
Level     Wire 1.0 Wire 1.1 Cell 1.0 Cell 1.1 Sum 1.0  Sum 1.1  Growth   Fast
========= ======== ======== ======== ======== ======== ======== ======== ========
0 (root)  10.4     23.2     32.2     43.3     42.6     66.5     +23.9    +11.1
1         1.2      10.5     30.1     37.2     74.0     114.3    +16.4    +13.3
2         9.2      7.5      35.9     35.7     119.0    157.5    -1.9     -2.3
3         1.6      2.3      41.1     36.3     161.7    196.0    -4.1     -1.5
4         3.7      3.5      37.1     36.5     202.4    236.1    -0.7     -0.3
5         1.7      2.8      33.3     35.2     237.5    274.1    +3.0     +1.9
6         3.2      3.8      36.0     38.3     276.6    316.1    +2.9     +1.3
7 (leaf)  2.1      2.7      34.5     40.9     313.3    359.7    +7.0     +3.5
========= ======== ======== ======== ======== ======== ======== ======== ========

Of the 46.3 ps between the register means (slow), 40.3 ps lie ahead of
level 2: the port's net (+12.8), the root buffer (+11.1), the root's net
(+9.3) and the level-1 buffers (+7.1). Levels 2 to 6 together change by
-0.8 ps, the leaves add 7.0 ps (6.4 in the cell) and the wires from the
leaves to the registers -0.1 ps. At fast the same stages give 24.4, -0.9,
3.5 and 0.0 ps of the 27.0 ps.

The data show the following.

* The root buffer stands 59.0 um from the west edge in F3 and 21.7 um in
  F2, in the channel between lane pairs 1 and 2, with the port at the
  edge. The port's net grows from 27.8 to 69.9 um and the root's net from
  56.8 to 165.4 um (on M6 and M7), because two of its three loads stay in
  the west strip. The root's load grows from 10.9 to 25.9 fF.
* The leaves are 311 BUFx4 with 13.9 registers each in F3, against 227
  leaves (166 BUFx8, 55 BUFx12, 6 BUFx4) with 19.1 each in F2. The BUFx4
  is 6.4 ps slower at slow.
* The trunk is shared, so the partition pins move with the registers:
  lane pairs 0 to 3 by +38.8 ps on average and statistics by +38.0 ps
  (slow), +22.4 and +16.4 ps (fast). The statistics branch has a BUFx4
  (42.7 ps) at level 1 in F3 in place of a BUFx12 (30.5 ps).
* The partitions' own insertion grew by 2.8 ps (lane pair) and 0.5 ps
  (statistics) at slow, and by 0.6 and 1.9 ps at fast (section 5.3).
* The top's register mean stood 4.7 ps (slow) and 4.3 ps (fast) ahead of
  the mean of the partitions' totals (pin and view) in F2, and 0.7 and
  0.6 ps behind it in F3.

The growth is therefore 38.6 ps at the partition pins, 2.3 ps in the
partitions' insertion (mean of the five) and 5.4 ps in the balance at
slow, and 21.2, 0.9 and 5.0 ps at fast.

7.2 When and why
----------------

The swap of placement and views in this section ran a copy of the first
part of the tree step that was never committed, so its figures cannot be
made again from the repository. The growth is present as the tree is built. The flow's own report right
after the tree builder (``build/impairment_engine/route/tree_partition_clocks.txt``)
reads 372.8 ps (F3) against 324.8 ps (F2) at slow, with the statistics pin
at 161.4 against 123.9 ps, so routing and the later repairs did not make
it. The tree builder's settings are the same in both releases (buffers,
root buffer, clusters of 20 within 20 um, skew limit 10 ps, layers M4 to
M7). The top's floorplan, macro, pin and grid stages write the same files,
and the top's netlist and the partitions' LEFs are the same. The top's
constraints differ only by a hold margin term that is 0 there. The
flow changes between the releases concern hold repair (none at the tree
step any more, and repair on the global and extracted routes) and the
read-back of the extraction after detailed routing, all after the tree.
The inputs that differ before the tree are the partitions' timing views,
with release 1.1's chained budgets, and with them the top's timing-driven
placement.

To tell the two apart, the first part of the top's tree step
(``flow/impairment_engine/cts.tcl`` up to its first report) was run again
in a scratch folder on each release's
``build/impairment_engine/place/5_place.odb`` with each release's partition
views. The runs reproduce both releases exactly. Their figures are given in
the following table, in ps at slow on placement estimates.

=============== ========== ================= =============== ======================
Placement       Views      Top register mean Root from edge  Leaves
=============== ========== ================= =============== ======================
release 1.0     1.0        324.8             21.7 um         mostly BUFx8, BUFx12
release 1.0     1.1        335.3             31.7 um         323 BUFx4, 16 others
release 1.1     1.0        377.6             70.7 um         323 BUFx4, 14 others
release 1.1     1.1        372.8             59.0 um         323 BUFx4, 14 others
=============== ========== ================= =============== ======================

The placement carries most of the growth: 37.5 and 52.8 ps with the one
or the other views, against +10.5 and -4.8 ps for the views on the one or
the other placement. Either input of release 1.1 turns the leaves into
BUFx4 with 13 to 15 registers each. The registers' clock pins stand where
they stood (4,592 and 4,595 of 4,754 within 20 um of the west edge in the
final layouts), and so do the partition pins.

What is only inferred: after the tree step the partitions' totals lie
above the top's register mean in both releases (326.7 to 339.6 against
324.8 ps in F2, 375.2 to 378.2 against 372.8 ps in F3), while their
chains hold three or four cells against the registers' eight. The
partition branches, through the trunk that they share with the registers,
therefore set the latency, and the registers are delayed to it by the
buffers of levels 3 to 5. A slower trunk then delays every sink by as
much. Why the changed placement moves the root east along the channel is
not in the tree builder's log and was not isolated. A root buffer placed
by the flow next to the port was not tried.

8. Misses and weaknesses
========================

* The top's first power sessions read 14.081 mW against the cell table's
  12.319 mW. The router gives each partition instance the switching of
  the top's nets that its outputs drive (1.763 mW in F3, 1.711 mW in F2),
  which the sign-off command's timer leaves at zero. The script reports
  that apart and leaves it out of the total. The command's top figure
  therefore counts these nets nowhere beyond the 10 fF port loads of each
  partition's own run, up to 1.76 mW.
* The tree tables are of the func mode only, and the typical corner's tree
  was not measured.
* The placement and view swap of section 7.2 ran on placement estimates
  at the tree step only. Its script was a copy of the first part of the
  tree step and is not in the repository.
* The memories' power rests on their abstract, typical-only views, so (b)
  of the memories and every level total are estimates.
* The port's own net to the root buffer is in no power figure (2.7 fF in
  the lane pair, 1.7 fF in statistics and 10.3 fF at the top's ``clk``,
  at slow).
