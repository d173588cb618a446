.. ============================================================================
.. delay_cells_first.rst : delay cells by cause, and their removal
.. ============================================================================

=====================================================================
Runs C1 to C7, D1 and D2: delay cells at their cause, chained budgets
=====================================================================

Release 1.0 (run F2) held 20,585 delay cells, 15.5% of its 132,667 placed
cells. These runs classify every one of them by the hold path that it
protects, find the cause of each class, and remove the cells whose paths
hold without them. The partitions' port budgets were chained between the
levels at the same time (the plan, section 9.1). Every run rebuilt the
levels that changed with ``make views-lane_pair``, ``make views-statistics``
and ``make route-impairment_engine``, and the last one also ran
``make flat-timing``, ``make clock-report``, ``make top-view-check`` and the
sign-off command at every level.

1. Delay cells of release 1.0
=============================

1.1 Method
----------

``scripts/delay_cells.tcl`` takes every delay cell (the kit's HB cells) of
a level and finds the worst hold path through it, with its slack, the delay
cells on that path, and the slack that the path would have without all of
them. A partition is read alone with its own constraints, as its sign-off
times it, and the top's cells are read in flat timing, with every partition
in place of its view. Each level is read at the slow and the fast corner in
the ``func`` and ``shift`` modes, and a cell takes the class of its worst
path at the fast corner. A cell is needed where its path misses hold
without its delay cells at either corner. ``scripts/delay_cell_table.py``
makes the table. The tables of F2 were made from F2's netlists, parasitics
and constraints, before the classifier named its own level in the owner
column (``top`` there); the figures are the same.

1.2 Table
---------

The delay cells of run F2 are given in the following table. Slack without
is the fast-corner hold slack of the cell's worst path less the delay of
every delay cell on it, in ps.

========== ========================= ===== =========== =========== ====== ============ ===============
Level      Class                     Cells Needed fast Needed slow Needed Without, min Without, median
========== ========================= ===== =========== =========== ====== ============ ===============
lane pair  partition pin to register 1,444 14          153         153    -0.5         7.2
lane pair  register to partition pin 161   6           0           6      -10.4        28.4
lane pair  register to memory pin    341   183         0           183    -21.6        -0.5
lane pair  register to register      75    0           0           0      4.9          14.8
lane pair  scan path                 623   171         34          171    -16.7        4.1
lane pair  no timed hold path        4     0           0           0      -            -
lane pair  all                       2,648 374         187         513    -21.6        6.7
statistics partition pin to register 48    0           0           0      15.3         17.8
statistics register to partition pin 34    0           0           0      3.0          24.4
statistics register to memory pin    1,627 1,041       0           1,041  -29.2        -4.9
statistics register to register      20    0           0           0      16.7         22.9
statistics scan path                 652   140         2           140    -12.5        6.1
statistics no timed hold path        6     0           0           0      -            -
statistics all                       2,387 1,181       2           1,181  -29.2        0.1
top        top port to register      2,993 2,946       2,932       2,946  -39.0        -32.0
top        top port to partition pin 2,362 2,115       765         2,115  -27.3        -12.7
top        partition pin to register 192   0           0           0      8.1          30.2
top        register to partition pin 393   0           0           0      17.4         35.1
top        register to top port      146   0           0           0      50.9         60.7
top        register to register      776   489         41          489    -24.2        -8.9
top        scan path                 725   14          6           14     -37.2        15.5
top        no timed hold path        19    0           0           0      -            -
top        all                       7,606 5,564       3,744       5,564  -39.0        -16.8
========== ========================= ===== =========== =========== ====== ============ ===============

Of the 20,585 cells, 9,029 (4 x 513, 1,181 and 5,564) stood on paths that
miss hold without them, and 11,556 on paths that hold.

1.3 Causes
----------

*Paths that hold without them.* Hold repair ran at the clock tree, on the
global routes and (at the top) after detailed routing, each time to a
margin of 10 or 20 ps on estimated wires, and the router's repair also pads
every end that meets hold by only a little, at any margin of 0 or more
(``tools/README.rst``, section 8). Cells placed on placement estimates stay
when the routes later give the path more time. This accounts for the
lane pair's 967 cells behind ``bus_in`` (the bus bits held by 7 ps at the
median without them), for every class with no needed cell, and for the
second and third cell on most needed paths.

*Partition pin to register, lane pair.* ``bus_in``'s minimum of 30 ps was
taken from flat arrivals. The station needs 34 ps at the slow corner, where
the OCV of the lane pair's own 180 ps tree is largest, so 153 cells were
needed there. The chained budgets set each input's minimum a few ps above
the partition's own need instead.

*Register to memory pin.* The memories ask for 50 ps of hold (55 ps with
their doubled derate) at every pin. The write data of the flow-state and
counter loops comes from the update logic, whose shortest paths from the
read register are a few gates, while its longest have 21 to 53 ps of setup
slack at the slow corner. Clocking the memories earlier would cut that
setup slack by as much as it gives hold, so these cells stay where the
fast corner needs them.

*Scan path.* Adjacent flops of a chain on different leaves of the tree;
171, 140 and 14 cells were needed.

*Top port to register and top port to partition pin.* The top's ports have
a hold budget of 0 after the mean clock arrival, and the top's registers
stand 314 ps (slow) and 183 ps (fast) into its tree, so the OCV alone costs
31 and 18 ps at each west input, and the north port's bits must reach lane
pair 0's ``bus_in`` minimum plus the top's 10 ps padding margin from about
-10 ps. These classes stay, as the cost of the specification's hold budget.

*Register to register, top.* The AXI slave's request registers feed the
core side's command registers across the two synchronous clocks, with the
33 ps hold uncertainty between them; 489 cells were needed.

2. Fixes
========

2.1 Hold repair
---------------

No level repairs hold at the clock tree any more. Each repairs it on the
global routes and then on the extracted routes after detailed routing,
where its cells are routed as an ECO. The partitions repair only misses
beyond 4 ps on the global routes and to a margin of 4 ps on the extracted
routes, and the top to 4 ps on both. The margin is added to the hold
uncertainty while the repair runs, and the repair aims just under 0, so it
pads no end that already meets the margin (``repair_hold`` in
``flow/common/design.tcl``).

2.2 Budgets
-----------

The port budgets are chained between the levels (the plan, section 9.1):
every input's minimum lies up to 9 ps above its partition's own need,
every output that feeds another partition guarantees that minimum plus the
channel and the 30 ps clock offset allowed between instances, and the
shift maxima follow the inputs that the outputs feed. The minima of the
inputs that the top drives move from 20 to 105 ps to 10 to 25 ps:
``core_rst`` falls from 85 and 105 ps to 20 and 10 ps and ``cnt_req_*``
from 45 to 15 ps, while ``acc_*`` and ``tw_*`` rise by 5 ps to the lane
pair's own need and a few ps, so the top's padding shrinks with them. A reader with the requirements and the plan alone
reviewed the chaining before run C6 (design review, DR-18 to
DR-22), and its five findings were fixed first.

2.3 Flat timing
---------------

A partition's constraints launch an input from the reference register's
early clock arrival for hold and its late one for setup, and check an
output against the early arrival. Flat timing compared every arrival with
the midway mean, which at the fast corner read outputs up to 5 ps earlier
than the partitions' own timing. In run C6 that put ten output groups
(``bus_out``, ``evt_*``, ``port_open``) 0.2 to 1.7 ps outside windows that
their partitions hold. ``scripts/flat_timing.tcl`` now uses the same frames.

3. Runs
=======

The runs are given in the following table. Setup is the worst slack at the
slow corner and hold at the fast corner, as each level's final stage reads
them on its extracted routes, in ps.

==== ================================================ ============ ======= ======== ====== =====================================
Run  Change                                           Level        Delay   Setup    Hold   Result
==== ================================================ ============ ======= ======== ====== =====================================
C1   margins 2 and 4 ps, chained budgets (first set)  lane pair    2,243   0.2      5.7    padded 608 ends that met hold
C2   margin through the uncertainty                   lane pair    247     14.1     5.5    kept
C2                                                    statistics   821     1.0      6.4    kept
C3   lower minima (``bus_in`` 30, ``hold_*`` 25)      lane pair    590     6.5      5.8    231 cells behind ``bus_in``
C4   global-route repair only beyond 4 ps             lane pair    427     27.6     4.1    kept
C4                                                    statistics   633     19.7     5.8    kept
C4                                                    top                                  padding short after 4 rounds
C5   padding in up to 6 rounds                        top          5,313   10.7     9.5    flat timing passed at slow
C6   review fixes: 30 ps offset, ``scan_out`` shift   lane pair    495     14.2     5.4    final
C6                                                    statistics   633     19.7     5.8    final
C6                                                    top          5,520   20.9     -0.3   repair on unread extraction
C7   extraction read back by corner in the top's ECO  top          5,587   20.8     8.3    final
D1   global-route repair only beyond 10 ps            lane pair    446     20.6     3.6    discarded
D1                                                    statistics   574     17.5     5.8    discarded
D2   no hold repair on the global routes              lane pair    151     27.7     3.8    310 hold buffers, discarded
D2                                                    statistics   311     9.5      5.8    682 hold buffers, discarded
==== ================================================ ============ ======= ======== ====== =====================================

In C3 the global routes read the ``bus_in`` paths up to 8 ps shorter than
extraction did, so repair there put 231 cells on bits that hold on the
extracted routes; C4 leaves the marginal ends to the repair on the
extracted routes. C6's top read -0.3 ps (fast) and -6.1 ps (slow) of hold
in its own final timing, on the ``scan_en`` paths into the AXI slave's
flops, which its layout times with ``scan_en`` free at the functional
period, and flat timing read 1.2 ps on the ``clk`` to ``axi_clk``
crossing. The top's ECO after detailed routing had used its extraction
without reading it back by corner, and saw the ``axi_clk`` tree 10 ps
earlier (offset 7.9 ps) than the final stage did (18.3 ps), so its hold
repair found nothing to do. C7 reads the extraction back by corner there
as the final stage does; both stages then read an offset of 18.8 ps, and
the repair added 25 delay cells.

D1 and D2, on a copy of C7's sources after its sign-off, tried to leave
the cells on paths that hold once routed out of the partitions. With a
global-route margin of -10 ps the repair there still found 242 of the
lane pair's ends short, most of them ``bus_in`` bits to the station, whose
clock the estimates read later than extraction does, and 49 fewer cells
stayed. With no repair on the global routes, the repair on the extracted
routes, with its cells routed in one ECO, met hold with 287 BUFx2 and 23
BUFx4 in the lane pair (682 buffers in statistics) in place of delay cells,
and the placed cells did not fall (20,634 against 20,637 in the lane pair,
12,095 against 11,798 in statistics). Both were discarded, and the tops
that would follow them were not built.

4. Cells before and after
=========================

The placed cells of each level by kind are given in the following table,
counted by ``scripts/cell_kinds.py`` on the routed DEF of release 1.0 (run
F2, whose layouts equal A8's) and of run C7. Physical cells and memories are
left out.

============= ======= ======= ======= ======= ======= ======= ======= =======
Level         Run       Delay    Port    Slew   Other   Clock   Logic   Total
============= ======= ======= ======= ======= ======= ======= ======= =======
lane pair     F2        2,648   2,916       8   1,538     364  15,380  22,854
lane pair     C7          495   2,916      10   1,463     387  15,366  20,637
statistics    F2        2,387     261      35   1,056     303   9,515  13,557
statistics    C7          633     261      28   1,041     317   9,518  11,798
top           F2        7,606   2,687   2,300     941     350  13,810  27,694
top           C7        5,587   2,757   2,403   1,061     439  13,805  26,052
block         F2       20,585                                          132,667
block         C7        8,200                                          120,398
============= ======= ======= ======= ======= ======= ======= ======= =======

The block's delay cells fall from 20,585 to 8,200, and its placed cells
from 132,667 to 120,398, 2.0% over the specification's estimate of 118,000.
Of the 5,587 delay cells that the top keeps, the west and north ports'
classes hold most, as the table of section 5 shows.

5. Delay cells after
====================

The delay cells of run C7 are given in the following table, made as in
section 1 by ``make delay-cells`` on the final layouts.

========== ========================= ===== =========== =========== ====== ============ ===============
Level      Class                     Cells Needed fast Needed slow Needed Without, min Without, median
========== ========================= ===== =========== =========== ====== ============ ===============
lane pair  partition pin to register 209   0           0           0      5.1          8.0
lane pair  register to partition pin 68    0           0           0      1.9          6.2
lane pair  register to memory pin    117   55          0           55     -13.0        0.4
lane pair  register to register      2     0           0           0      55.4         61.3
lane pair  scan path                 99    20          4           20     -12.0        2.1
lane pair  all                       495   75          4           75     -13.0        6.8
statistics partition pin to register 11    1           0           1      -0.7         2.8
statistics register to memory pin    560   433         0           433    -23.4        -5.3
statistics register to register      1     0           0           0      124.1        124.1
statistics scan path                 35    14          2           14     -17.4        0.9
statistics no timed hold path        26    0           0           0      -            -
statistics all                       633   448         2           448    -23.4        -5.1
top        top port to register      2,325 2,310       2,294       2,310  -48.4        -41.6
top        top port to partition pin 2,123 2,091       662         2,091  -27.3        -16.8
top        partition pin to register 15    0           0           0      10.3         11.2
top        register to partition pin 246   0           0           0      27.5         44.7
top        register to top port      157   0           0           0      55.0         66.6
top        register to register      578   338         41          338    -25.5        -6.9
top        scan path                 115   8           4           8      -39.2        20.0
top        partition pin to top port 3     0           0           0      72.9         76.6
top        no timed hold path        25    0           0           0      -            -
top        all                       5,587 4,747       3,001       4,747  -48.4        -22.3
========== ========================= ===== =========== =========== ====== ============ ===============

Of the 8,200 cells, 5,495 (4 x 75, 448 and 4,747) stand on paths that miss
hold without them, 2,654 on paths that hold, and 51 on no timed hold path. The top's port classes keep 4,448 cells, the cost of
the specification's hold budget of 0: each west input needs 42 ps at the
fast corner (median), and each north bit, which reaches lane pair 0's pin
2.6 ps before that lane pair's mean clock arrival in the top's timing,
needs lane pair 0's minimum of 30 ps and the 10 ps padding margin, two
cells a bit (median). The memories'
write-data paths keep 55 cells in each lane pair and 433 in statistics. Of
the 2,654 cells on paths that hold without them, most were placed on the
global routes, whose estimates read those paths 5 to 10 ps shorter than
extraction does, or hold the final margin of 4 ps; they are listed as a
weakness in section 7.

6. Power and sign-off
=====================

The sign-off command's whole run of each level on the layouts of run C7,
with ``--record`` (run G2), is given in the following table beside release
1.0's (run G1). Power is on the testbench's workload at the typical corner
with the same activity and corner in both runs, and the top's figure counts
each partition with its own run. The memories count with the
specification's power, so every power figure is an estimate.

=========== ========= ========= ========= ========= ========== ========== ============= =============
Level       Setup G1  Setup G2  Hold G1   Hold G2   Power G1   Power G2   Cell area G1  Cell area G2
=========== ========= ========= ========= ========= ========== ========== ============= =============
lane pair   +7.1      +21.6     +8.9      +3.2      41.58 mW   41.28 mW   3,512.5 um2   3,371.6 um2
statistics  +25.7     +27.7     +10.9     +4.7      51.15 mW   51.09 mW   1,992.7 um2   1,883.8 um2
top         +22.1     +25.2     +16.3     +9.7      230.21 mW  228.54 mW  3,612.9 um2   3,519.4 um2
=========== ========= ========= ========= ========= ========== ========== ============= =============

Slacks are in ps, setup at the slow corner and hold at the worse corner.
Every level ended SIGNOFF PASS. The delay cells draw little: the lane
pair's 2,153 fewer cells save 0.30 mW (0.7%), statistics' 1,754 save
0.06 mW and the block 1.67 mW (0.7%), since most of them stood on paths
that switch seldom (the bus bits of the workload, memory write data and
scan paths). The lane pair's setup slack rises from +7.1 to +21.6 ps,
because its worst path, ``bus_in`` to the station, no longer carries a
delay cell, and each level's hold slack falls to the margin that it now
keeps. Flat timing read +14.9 ps of setup (slow, ``func``) and +5.4 ps of
hold (fast, ``func``), with every instance inside its windows.

7. Misses and weaknesses
========================

* C1 to C5 were judged on each level's own final timing and discarded; C5's
  flat timing ran at the slow corner only before C6 replaced it.
* In C6 flat timing put ten output groups 0.2 to 1.7 ps outside their
  windows when it read arrivals against the midway mean; the frame was
  corrected (section 2.3), and the same layouts then read every group
  inside.
* ``make delay-cells`` of run C7 stopped at its table, because the recipe
  listed the port tables among the cell tables. The recipe was corrected,
  and the corrected target, run whole again on the same layouts from commit
  c6b3b2b, gave the table of section 5 unchanged.
* 2,654 of the 8,200 delay cells stand on paths that hold without them,
  2,236 of them by 4 ps or more, the final margin: the repair on the global
  routes placed them where its estimates read the paths shorter than
  extraction does, and no step takes a delay cell out again.
* The top's clock tree came out 46 ps (slow) and 27 ps (fast) deeper than
  in release 1.0 (360.2 and 209.9 ps), after its placement changed with
  the partitions' views, so the OCV that the top's port classes pay grew
  with it. No cause was isolated.
* The early branch for the bus station, which would cut most of the north
  port's 2,123 delay cells, was not built (the plan, section 9.1).
