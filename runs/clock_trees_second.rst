.. ============================================================================
.. clock_trees_second.rst : clock trees to a plan and the delay cell trim
.. ============================================================================

==================================================================
Runs E1 to E21, T1 to T6 and H1: clock trees to a plan, trimmed
==================================================================

Release 1.1 (run F3) reached the top's ``clk`` registers 360.2 ps after the
clock pin at the slow corner, and kept 8,200 delay cells, 2,654 of them on
paths that hold without them. Its trees were built from LVT x4 to x12
buffers, and each synthesized clock gate (ICGx1 RVT) had a buffer behind it,
so every register saw four to six cells of 30 to 45 ps each at slow (run
record of the clock trees of release 1.1). These runs rebuild the trees to
the plan (section 8.6), derive the partitions' input minima again from
them, add the delay cell trim (section 9.3), and keep the delay cells out
of every repair other than hold repair.

1. Tree settings at the tree stage
==================================

Runs E1 to E21 built only the tree stage of a partition, from the placed
database of run F3's sources, with the stage script's settings overridden
from the command line of a copy of the script (not kept in the
repository). Their figures are placement estimates, and they cannot be
made again from the repository: the copy of the tree stage was never
committed, and the stages it copied have changed since. The following table
gives the mean register latency at slow and fast, the levels and buffers
that the tree builder reported, and the spread of the registers' late
arrival at slow.

===== =========== ============================================= ============= ====== ======= ======
Run   Level       Settings                                      Mean (ps)     Levels Buffers Spread
===== =========== ============================================= ============= ====== ======= ======
E1    lane pair   release 1.1: LVT x4 to x12, ICGx1 RVT         179.6 / 102.7 5      382     19.9
E2    lane pair   SLVT x4 to x16f                               172.7 / 108.3 6      360     13.5
E3    lane pair   E1, clusters of 32 sinks in 30 um             199.4 / 115.4 6      258     12.4
E4    lane pair   E1, skew limit 10 ps                          186.9 / 107.4 5      367     14.5
E5    lane pair   E1, register slew aim 55 ps                   181.8 / 103.9 5      346     31.6
E6    lane pair   E2, E4 and E5 together                        189.9 / 119.2 5      371     19.3
E7    lane pair   E3 and E5 together                            189.3 / 107.3 5      295     23.4
E8    lane pair   SLVT x8 to x24, root x24                      157.8 / 100.4 5      344     14.6
E9    lane pair   SLVT x16f and x24 alone                       160.3 / 103.4 5      339     18.9
E10   lane pair   LVT x12 to x24                                172.9 / 105.9 5      337     28.9
E11   lane pair   E9, skew limit 10 ps                          171.4 / 110.7 5      350     18.6
E12   lane pair   E8, clusters of 32 sinks in 30 um             161.4 / 102.4 5      235     14.3
E13   lane pair   E8, clock gates ICGx4 SLVT                    143.4 / 93.1  4      270     15.9
E14   lane pair   E13, clusters of 32 sinks in 30 um            146.9 / 92.9  4      163     19.2
E15   lane pair   E8, load ratio 0.9                            152.0 / 98.3  5      336     17.8
E16   lane pair   E13, load ratio 0.9                           142.8 / 92.7  5      254     16.2
E17   lane pair   E8, clock gates ICGx5 SLVT                    140.7 / 90.5  4      254     21.9
E18   statistics  release 1.1                                   221.1 / 131.9 6      309     33.3
E19   statistics  E13's settings                                168.2 / 115.0 5      185     25.0
E20   lane pair   E13, station asked 40 ps early                165.0 / 105.0 5      300     52.4
E21   lane pair   E13, station on a tree of its own             see below     5      --      34.6
===== =========== ============================================= ============= ====== ======= ======

Larger clusters, a looser slew aim and a skew limit each made the lane
pair's tree slower with the release 1.1 cells (E3 to E7), because the
tree builder kept its levels and loaded them more. The delay lies in the
cells, not in the wires (30 to 40 ps a level at slow, of which 1 to 10 ps
wire), so the faster cells decided it: SLVT x16f and x24 (E8) took 22 ps
off, and x4 SLVT clock gates, which drive their registers without a
buffer behind them, a level more (E13, 36 ps off in all). E13's settings
were kept: the x5 gate (E17) gained 3 ps more for a wider spread, and the
load ratio (E16) nothing. Statistics gained 53 ps with them (E19).

Two early branches for the lane pair's bus station were tried. Asking the
builder for the station's clock pins 40 ps early (E20, the latency turned
into skew) built the station at 135 ps and delayed the other registers to
175 to 185 ps, 30 ps later than E13. A tree of its own for the station's
1,088 registers, fed from the clock port by a buffer at their centre
(E21), clocked them at 149.8 ps (slow) and 93.4 ps (fast) while the other
registers came at 171.0 and 104.4 ps, 28 and 11 ps later than E13: the
port's net, which now also runs to the station's root, slowed the main
root. Neither was kept (the plan, section 8.6).

2. Layout runs
==============

Runs T1 to T6 rebuilt the levels that changed with ``make views-lane_pair``,
``make views-statistics`` and ``make route-impairment_engine`` from the
working tree between commits 2c46133 and 40b63aa. Runs H1, H2 and H4
rebuilt every level with ``make handoff`` at commits b32ec43, 36a04f1 and
d5e32b0, H4 in a clean clone, and run H3 rebuilt the top alone from the
working tree with a change that was not kept (section 4). The following table gives
the mean register latency of each level at slow and fast on the extracted
routes in ps, the spread of the top's register mean and the partitions'
register latencies at slow as the top's flow records it, and the delay
cells of each level (HB cells in the final netlist).

==== ================================================ ============= ============= ============= ====== ======================
Run  Change                                           Lane pair     Statistics    Top clk       Spread Delay cells (lp/st/top)
==== ================================================ ============= ============= ============= ====== ======================
F3   release 1.1                                      173.6 / 99.7  216.1 / 129.4 360.2 / 209.9 2.5    495 / 633 / 5,587
T1   E13's trees in both partitions                   138.3 / 90.3  164.4 / 111.7 --            --     140 / 416 / --
T2   memories on their leaf's own cell (x8)           138.0 / 90.3  165.0 / 112.4 256.7 / 170.1 16.6   181 / 728 / 5,463
T3   memories back on x16f, delay cells only in       138.3 / 90.4  164.3 / 111.6 243.5 / 159.5 18.4   69 / 392 / 4,787
     hold repair
T4   trim stage, minima at need + 2 ps                stopped       stopped       --            --     --
T5   minima at need with margin + 1 to 6 ps, top      138.5 / 90.6  164.4 / 111.7 264.7 / --    3.3    69 / 398 / 2,278
     margin 6 ps, register branch delay
T6   axi_clk delayed to no earlier than its           138.5 / 90.6  164.4 / 111.7 264.9 / 173.6 4.3    69 / 398 / 2,155
     exchange registers
H1   every level rebuilt at commit b32ec43            138.5 / 90.6  164.4 / 111.7 264.9 / 173.6 4.3    69 / 398 / 2,155
H2   lane pair's memories on LVT x12 clock buffers    138.3 / 90.4  164.4 / 111.7 258.0 / 170.2 4.8    103 / 398 / 2,879
H4   paths between the clocks repaired and trimmed    138.3 / 90.4  164.4 / 111.7 258.8 / 170.9 3.9    103 / 398 / 2,919
     to 6 ps more
==== ================================================ ============= ============= ============= ====== ======================

T1 took the lane pair's registers 35 ps and statistics' 52 ps nearer the
clock pin. Its memories' buffers were x16f, fed beside the nearest leaf,
and clocked statistics' memories 16 ps before their write registers,
which left 5.5 ps of setup on the counter banks' write data at slow. T2
gave each memory its leaf's own cell (mostly x8) to move the memory
later: setup rose by 2 ps only, while the write data's 50 ps hold took
312 more delay cells in statistics, so T3 went back to x16f. T2's top
showed the tree builder leaving the partitions 14 to 18 ps after the
top's registers at both corners, beyond its own skew limit of 10 ps, and
the pins' buffers could not take that back once routed.

T3 also kept the delay cells out of every repair but hold repair. In
release 1.1 the top's slew and port repair had taken 1,388 HB1 cells as
plain buffers (named ``input``, ``output``, ``load_slew`` and
``rebuffer``), which now are buffers. With the partitions 18 ps late, the
top still put 3,637 delay cells in front of partition inputs.

T4 added the trim stage and set each partition input's minimum 2 ps above
the earliest arrival that holds at a margin of 0. The lane pair's hold
repair then padded 192 paths at the 4 ps margin, and the final stage
stopped on a constraint procedure that it no longer loaded. T5 set the
minima 1 to 6 ps above the arrival that holds the 4 ps margin (section 3),
the top's margin over them to 6 ps, and delayed the top's two register
branches by one x16f each, which brought the partitions from +16 to within
8 ps of the top's mean before routing and 3.2 ps after it. The north port
then took one delay cell a bit in front of lane pair 0's ``bus_in`` (1,088
HB4), where release 1.1 took two. T6 delayed ``axi_clk`` until its
registers were no earlier than their exchange registers at slow: +12.1 ps
at slow and +9.7 ps at fast on the extracted routes, one sign.

The sign-off command's whole run of H1's lane pair (run G3) failed its
static drop on VDD alone: 1.074% (7.52 mV) at the x16f SLVT buffer of port
0's flow-state memory, where the rows end at the macro, over the lane
pair's 1% share, where release 1.1's LVT x12 there had read 5.08 mV.
Statistics passed whole. H2 put the lane pair's memories back on LVT x12
buffers, and the drop fell to 0.657% (sign-off's IR check alone). The
memories are then clocked 14 ps after the registers, which costs 34 delay
cells on their write data and gives their write setup 5 ps.

The release candidate F4 (``make signoff SIGNOFF_RELEASE=1`` on a clean
clone of commit 36a04f1, H2's layouts) failed three checks. The record
check of the lane pair and the top failed because ``runs/signoff.csv``
still held release 1.1's figures (the lane pair's power 42.13 mW against
41.28, 2.1% over), and the top's levels check followed the lane pair's
verdict. And the top's hold at the fast corner missed by 0.04 ps on one
path from an AXI register to a ``clk`` register, where the layout's final
stage read 6.3 ps: sign-off's extraction put the ``clk`` tree to that
register 5.5 ps later than the layout's did, and paths between the two
clocks share no clock path that would take it back. H4 adds a crossing
margin of 6 ps to the hold uncertainty between the clocks while the top
repairs hold and trims, and runs G4 then recorded every level's figures
with the command's whole run (lane pair and statistics on H2's layouts,
which H4 reproduced byte for byte, and the top on H4's).

3. Minima from the new trees
============================

The port tables of ``scripts/delay_cells.tcl`` on T3's partitions give,
for each input, the earliest arrival after the mean clock at which its
registers hold with no delay cell. The following table gives the largest
over each group's pins in the constraints' frame, at a margin of 0 and at
the 4 ps margin, and the minimum set from it.

============ ================= ================= ============== ==============
Partition    Inputs            Need, fast (ps)   With 4 ps      Minimum (1.1)
============ ================= ================= ============== ==============
lane pair    ``core_rst``      10.9              14.9           16 (20)
lane pair    ``acc_*``         14.6              18.6           20 (25)
lane pair    ``hold_*``        14.2              18.2           20 (25)
lane pair    ``tw_*``          15.1              19.1           20 (25)
lane pair    ``bus_in``        23.0              27.0           28 (30)
statistics   ``core_rst``      16.5              20.5           22 (10)
statistics   ``evt_*``         27.4              31.4           33 (33)
statistics   ``cnt_req_*``     9.7               13.7           15 (15)
============ ================= ================= ============== ==============

Every need binds at the fast corner; at slow each lies 9 to 20 ps lower.
Statistics' ``core_rst`` minimum of release 1.1 lay below its need, so
statistics padded its own reset input with a delay cell.

4. Delay cells after
====================

The delay cells of run H4, whose layouts the release run F5 rebuilt, are
given in the following table, made by ``make delay-cells`` as in the
record of release 1.1's runs (section 1): each partition against its own
constraints, the top in flat timing, at both corners and in both modes. A
cell is needed where its path misses hold without its delay cells at
either corner, and the last two columns give that path's slack without
them in ps.

========== ========================= ===== =========== =========== ====== ============ ===============
Level      Class                     Cells Needed fast Needed slow Needed Without, min Without, median
========== ========================= ===== =========== =========== ====== ============ ===============
lane pair  partition pin to register 13    0           0           0      4.3          4.7
lane pair  register to partition pin 27    6           0           6      -3.5         5.6
lane pair  register to memory pin    50    43          0           43     -12.2        -6.5
lane pair  scan path                 13    1           0           1      -0.3         1.9
lane pair  all                       103   50          0           50     -12.2        0.5
statistics partition pin to register 13    0           0           0      3.5          5.5
statistics register to memory pin    351   329         0           329    -36.2        -7.7
statistics scan path                 34    21          4           21     -18.3        -1.6
statistics all                       398   350         4           350    -36.2        -6.8
top        top port to register      1,076 1,072       1,062       1,072  -41.6        -23.2
top        top port to partition pin 1,640 1,475       0           1,475  -20.5        -12.7
top        register to register      173   89          0           89     -30.5        -0.2
top        scan path                 22    9           1           9      -22.6        1.1
top        no timed hold path        8     0           0           0      -            -
top        all                       2,919 2,645       1,063       2,645  -41.6        -16.4
========== ========================= ===== =========== =========== ====== ============ ===============

Of the block's 3,729 delay cells (4 x 103, 398 and 2,919), 3,195 stand on
paths that miss hold without them, 526 on paths that hold at a margin of
0, and 8 on no timed hold path. The trim keeps a cell whose path would
hold by less than the 4 ps margin and the 2 ps guard in the flow's own
timing, and the medians of about 0 to 2 ps in the lane pair's classes are
those cells. The crossing between the two clocks (top, register to
register) needs 89 cells, where release 1.1 needed 338.

The top's port classes keep 2,716 cells, over the aim of 2,000, and the
classes show why. Each of the 1,072 west inputs that need a cell lies a
median 23.2 ps short at the fast corner: the specification's hold budget
of 0 at the port, against the 8 ps hold uncertainty, the register's hold
time and the OCV of the top's 174 ps tree, so one cell each is the least
that this clocking allows. The north port needs one cell a bit at least:
each bit reaches lane pair 0's pin at the top's mean, and must come 34 ps
after lane pair 0's mean (its minimum of 28 ps and the 6 ps margin). In
run H1 lane pair 0 lay 2 ps before the top's mean, and one HB4 (36 ps) a
bit held all 1,088 bits. In runs H2 and H4 it lay 2.5 ps after, and 549
bits took an HB1 behind the HB4. The buffers at the partitions' pins could not bring
lane pair 0 earlier: run H3, the top alone with the sizing of those buffers
aimed 5 ps before the top's mean for lane pair 0 (a change that was not
kept), found no size of the list that moved it below +2.7 ps, since the
trunk ahead of the buffer sets its arrival. An early branch at the port
registers or the bus station would be needed to go lower, and the plan
gives why neither is used (section 8.6).

5. Before and after
===================

5.1 Insertion delay and offsets
-------------------------------

The mean register latency from each clock pin is given in the following
table in ps, by the clock report on the extracted final layouts of
release 1.1 (run F3) and of this release (run H4, whose layouts run F5
rebuilt), beside the plan's aims (section 8.6).

================================= ============= ============= ============ ==============
Figure                            F3            H4            Change       Aim
================================= ============= ============= ============ ==============
lane pair, slow / fast            173.6 / 99.7  138.3 / 90.4  -20% / -9%   -15% at each
statistics, slow / fast           216.1 / 129.4 164.4 / 111.7 -24% / -14%  -15% at each
top ``clk``, slow / fast          360.2 / 209.9 258.8 / 170.9 -28% / -19%  290 at slow
top ``axi_clk``, slow / fast      379.4 / 204.0 277.1 / 185.1 -27% / -9%   -
partitions from the top's mean,   -1.8 to +0.6  -0.3 to +3.5  -            within 10
slow
same, fast                        -1.4 to +0.3  -0.3 to +4.7  -            within 10
``axi_clk`` less its exchange     +19.2 / -5.9  +17.6 / +14.4 -            one sign
registers, slow / fast
================================= ============= ============= ============ ==============

The partitions' trees meet the aim at the slow corner and miss it at the
fast corner, by the level structure. With ``make clock-trees`` the lane
pair's path at fast is the port's net (5.0 ps), the x24 root (16.1 ps)
and its net (6.9 ps), a first branch level (17.1 ps and 6.7 ps of wire), a
second (18.6 and 2.6 ps) and the leaf (17.9 and 0.7 ps): four cells, and
wire a quarter of the whole, against a sixth at slow. The SLVT cells gain
a third over release 1.1's LVT x12 at slow and a quarter at fast (the
plan's table), and the wire gains nothing. The 5,391 sinks take about 300
leaves of at most 20 sinks, which two branch levels feed, so a fifth less
at fast would need one cell fewer on every path. Statistics' trunk runs
220 um each way, and its root's net alone takes 14.5 ps at fast.

5.2 Cells
---------

The placed cells of each level by kind are given in the following table,
counted by ``scripts/cell_kinds.py`` on the routed DEF of run F3 and of
run H4. Physical cells and memories are left out.

============= ======= ======= ======= ======= ======= ======= ======= =======
Level         Run       Delay    Port    Slew   Other   Clock   Logic   Total
============= ======= ======= ======= ======= ======= ======= ======= =======
lane pair     F3          495   2,916      10   1,463     387  15,366  20,637
lane pair     H4          103   2,916      10   1,600     275  15,381  20,285
statistics    F3          633     261      28   1,041     317   9,518  11,798
statistics    H4          398     261      24     960     193   9,523  11,359
top           F3        5,587   2,757   2,403   1,061     439  13,805  26,052
top           H4        2,919   3,694   2,668     984     306  13,815  24,386
block         F3        8,200                                          120,398
block         H4        3,729                                          116,885
============= ======= ======= ======= ======= ======= ======= ======= =======

The block's delay cells fall from 8,200 to 3,729, under the aim of 4,000,
and its placed cells from 120,398 to 116,885, under the specification's
estimate of 118,000. The top's port and slew buffers rose by 1,202 because
release 1.1's repair had used 1,388 delay cells as buffers there. The
trees take 275, 193 and 306 cells where they took 387, 317 and 439.

5.3 Power
---------

The clock network's power on the bench workload at the typical corner is
given in the following table in mW, by ``make clock-power`` on the
sign-off command's run of each level (run F3's, and run G4's on the final
layouts). The tree is its cells with the clock nets that they drive, and
the registers are their clock pins' own power. The memories' clock pin
carries their whole access energy in their views, so it is left out here.

============= ============= ============= ============= ============= =============
Level         Tree F3       Tree G4       Registers F3  Registers G4  Total F3 / G4
============= ============= ============= ============= ============= =============
lane pair     2.362         3.181         5.068         5.086         41.28 / 42.13
statistics    1.276         1.783         1.967         1.980         51.09 / 51.61
top           2.420         3.244         5.144         5.175         228.54 / 233.21
============= ============= ============= ============= ============= =============

The trees are faster and take fewer cells, but their cells are larger
(leaves of x8 SLVT where release 1.1 had x4 LVT), and their internal power
doubled: the lane pair's tree takes 1.511 mW of internal power where it
took 0.739 mW, while its clock nets' switching stays at 1.66 mW. Over the
block the tree cells draw 17.75 mW where they drew 13.14 mW, and the
block's power on the workload rises from 228.54 to 233.21 mW (2.0%). The
delay cells taken out save little power, since they switch with data.
Total is the sign-off command's figure of the level, the top's with every
partition in it.

5.4 Sign-off
------------

The sign-off command's whole run of each final layout (run G4, which run
F5 repeats) gives setup at the slow corner of +31.3, +14.9 and +44.0 ps
(lane pair, statistics, top) where release 1.1 had +21.6, +27.7 and
+25.2 ps, and hold of +3.6, +4.3 and +4.9 ps where it had +3.2, +4.7 and
+9.7 ps. Statistics' setup fell because its memories are clocked 10 ps
before the registers that write them, and its worst path runs from a
counter register through the update's carry chain to a memory's write
data.

6. Misses and weaknesses
========================

* The top's port classes keep 2,716 delay cells in run H4 against the aim
  of 2,000, for the reasons of section 4, and the north port's count
  moves by some 550 cells with a few ps of lane pair 0's clock offset.
* The partitions' trees are 9% (lane pair) and 14% (statistics) shorter at
  the fast corner, against the aim of 15% (section 5.1).
* The clock network draws 4.6 mW more over the block (section 5.3). No
  tree was built to trade delay for power.
* ``axi_clk`` lies 17.6 ps (slow) and 14.4 ps (fast) after its exchange
  registers: one sign, but the last of the 12 delay buffers overshoots by
  most of a buffer's delay. The crossing keeps 65 needed delay cells, since
  its 33 ps of hold uncertainty lies above any offset (DR-24).
* The layout's extraction and sign-off's differ by up to 6 ps on the top's
  clock trunks, which the paths between the clocks take in full. They are
  repaired to 6 ps more than the other paths (run H4); other paths keep
  the 4 ps margin and the trim's 2 ps guard.
* The trim judges a removal with the old input wire and without the output
  wire, and keeps the changed nets' wires for the router to mend. Hold
  repair after its ECO added 5 delay cells in run H1's lane pair and none
  at any level of run H4.
* Runs E1 to E21 ran a copy of the tree stage with its settings overridden,
  which is not in the repository, and their figures are placement
  estimates.
* The memories' timing and power rest on their typical-only views, so every
  figure through them is an estimate.
