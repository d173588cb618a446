=================================
Headsail-IMP integration notes
=================================

1. Design
=========

Headsail-IMP (``impairment_engine``) is a hard block of 218.592 by 438.480 um
in ASAP7, fixed at RTL freeze, built with
``FLOWS_PER_PORT = 256``. Its descriptor, verdict, AXI4-Lite, clock, reset and
scan pins lie on the west edge, the packet buffer's write bus enters on the
north edge and leaves on the south edge, and power arrives from above on M8
and M9. The block's ports and registers are specified in the Interface
specification. These notes give what the chip must provide and what it can
rely on.

2. Pins
=======

The block's pins are given in the following table, as its LEF abstract
places them. Every signal pin lies on an edge. The supply pins are the M8
and M9 straps over the whole block.

=========== ====== ======== =============================================================
Edge        Layer  Pins     Ports
=========== ====== ======== =============================================================
west        M4     1,563    descriptor and verdict ports, AXI4-Lite, ``clk``, ``axi_clk``,
                            ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
north       M5     1,088    ``bus_in``
south       M5     1,088    ``bus_out``, each bit directly below its ``bus_in`` bit
over block  M8     87       VDD (43) and VSS (44) straps, 10 um pitch
over block  M9     22       VDD (11) and VSS (11) straps, in pairs every 20 um
=========== ====== ======== =============================================================

Each port's descriptor and verdict pins lie beside the lane pair that serves
it, ports 0 and 1 furthest north. The AXI, clock and reset pins lie at the
middle of the west edge. The bus pins use M5 at a pitch of 96 nm, so the
chip's wires to the packet buffer run straight north and south. The
abstract obstructs M1 to M7 over the whole block.

3. Clocks
=========

The block takes two clocks, listed in the following table with the
insertion delay from the pin to the mean of the registers, at slow and
fast by the clock report on the extracted final layout (run F6), and at
typical for ``clk`` by the top's typical timing view (run F6, the mean over
the ``clk`` and ``axi_clk`` registers together). The typical corner of
``axi_clk`` was not measured alone.

=========== ========== ========= ==================================== ======================
Pin         Function   Shift     Insertion delay, slow / typ. / fast   Registers
=========== ========== ========= ==================================== ======================
``clk``     1.0 GHz    100 MHz   275.0 / 214.9 / 183.2 ps             top, both partitions
``axi_clk`` 500 MHz    100 MHz   291.1 / - / 194.8 ps                 AXI slave in the top
=========== ========== ========= ==================================== ======================

``axi_clk`` must be divided from the core clock by the chip's clock
generator, which also clocks the AXI master. Every rising edge of
``axi_clk`` must coincide with a rising edge of ``clk`` (every second one) at
the block's pins, with a skew of at most 25 ps between the two pins at every
corner. The block times every path between the two clocks synchronously and
has no synchronizer on them, so a larger skew or a different phase breaks it.
Both clocks must run while either reset is asserted. In shift mode both pins
carry the 100 MHz shift clock. Inside the block the partitions' registers
arrive within 10 ps of the mean of the top's ``clk`` registers at both
corners (-0.5 to +2.6 ps at slow, -6.1 to +2.6 ps at fast), and the
``axi_clk`` registers 16.0 ps (slow) and 10.6 ps (fast) after the ``clk``
registers that exchange data with them, which the timing of every path
between the two clocks includes. The trees of every level are given in the plan, section
8.6, and measured level by level in ``runs/clock_trees_second.rst``.

4. Resets
=========

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at
the pins, and each is synchronized inside the block by a plain two-stage
synchronizer. The resets are given in the following table. Both must be
asserted after power-up, with the clocks running.

============= ====================== ============================================== ==========================================
Reset         Minimum length         Alone                                          The other domain
============= ====================== ============================================== ==========================================
``rst_n``     16 ``clk`` cycles      descriptors in flight are discarded without a  the AXI slave stays closed until the core
                                     verdict, flow state becomes uninitialized,     is ready again, and answers an accepted
                                     default seeds are loaded, counters cleared;    request with SLVERR
                                     the tables are kept
``axi_rst_n`` 8 ``axi_clk`` cycles   every AXI output is 0, the request in progress the core, its tables and counters are
                                     is abandoned, the staging register is 0        unaffected
============= ====================== ============================================== ==========================================

After the core reset ends, the block loads its default seeds and clears its
counters before the AXI slave opens, within the bound of the Interface
specification, section 3.2. Until then the AXI ready outputs stay low, so a
master's first access simply waits. With both resets asserted together the
block starts as after power-up, apart from the tables, which keep their
contents. No port accepts a transfer while the logic behind it is in reset
or initializing. The Interface specification, section 3.2, gives every
state's outcome.

5. Port timing
==============

The block's port budgets are given in the following table against the
specification's. An input delay is the time after the clock edge by which
the chip must present the input, and an output delay is the time that the
chip's path from the output pin to its capturing register may take. Both
count from the mean clock arrival at the block's registers. The block takes
the specification's maxima unchanged, and it assumes a hold (minimum) delay
of 0 at every port, so the chip need guarantee nothing for hold.

============================ ====== ======== ========================= =========================
Interface                    Edge   Clock    Input delay, spec / block Output delay, spec / block
============================ ====== ======== ========================= =========================
descriptor and verdict       west   clk      0.45 / 0.45, min 0        0.40 / 0.40, min 0
AXI4-Lite                    west   axi_clk  0.80 / 0.80, min 0        0.90 / 0.90, min 0
``bus_in``                   north  clk      0.55 / 0.55, min 0
``bus_out``                  south  clk                                0.50 / 0.50, min 0
scan (``shift`` mode)        west   clk      2.0 / 2.0, min 0          2.0 / 2.0, min 0
============================ ====== ======== ========================= =========================

The AXI budgets are out of its 2 ns period, and in ``shift`` mode every port
is held to 2.0 ns in and out of the 10 ns period. Chain 23 is timed against
``axi_clk``. The resets are asynchronous and have no budget. Every input is
characterized as driven by a BUFx4_ASAP7_75t_R, and every output as loaded
with 10 fF. The chip must keep its drivers and loads within these.

6. Bus pass-through
===================

``bus_out`` equals ``bus_in`` four ``clk`` cycles later, exactly. The bus
has one register stage in each of the four lane pairs and no other flop, and
these registers have no reset and no enable. The bus therefore runs during
either reset, and ``bus_out`` is unknown for four cycles after power-up and
after a scan shift. At the north port each bit passes its port buffer and
one or two delay cells (749 of the 1,088 bits take two, 339 one), 47 to
62 ps from the pin to lane pair 0's ``bus_in`` at the fast corner with a
median of 55 ps (release 1.3's layout, rebuilt in run F13), which hold it
to lane pair 0's hold budget of 28 ps and the top's partition input margin
of 6 ps.
Between lane pairs each bit runs from a buffer at one lane pair's
``bus_out`` pin to the buffer at the next one's ``bus_in`` pin, across the
channel, with no cell between.

7. Partition budgets
====================

The lane pair carries one constraint and port-budget set, which holds at
all four instances, and statistics one of its own. Each budget is a window
of arrivals at the partition's pins, counted from the instance's mean clock
arrival, and the windows are chained between the levels, so that an
output's window, moved by the channel and the 30 ps clock offset allowed
between instances, lies inside the window of the input that it feeds. The
derivation and the chain are given in the plan, section 9.1. The following
table gives, for every port group of every instance, the window of
release 1.2, and the earliest and latest flat arrival and the worst setup
and hold slack of release 1.1's layouts (run F3) and of release 1.2's (run
F5), in ps, over the slow and fast corners and both modes. It was written
by ``scripts/budget_table.py --rst`` from the flat timing tables of both
runs. The arrivals of both runs count in the frames of the partitions'
constraints (hold from the early mean, and setup at inputs from the late
one). Every arrival of run F5 lies inside its window, and ``make
flat-timing`` fails when one does not. The windows are unchanged in
release 1.3, whose flat timing (run F6) keeps every arrival inside them,
with the budget table against release 1.2 in
``runs/impairment_engine_flat_timing_seventh.txt``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Instance
     - Window after
     - Before: early / late
     - Before: setup / hold
     - After: early / late
     - After: setup / hold
   * - ``core_rst``
     - lane_pair_0
     - 16 to 620
     - 166.3 / 399.4
     - 428.5 / 164.0
     - 166.0 / 404.5
     - 432.5 / 162.7
   * - ``core_rst``
     - lane_pair_1
     - 16 to 620
     - 112.2 / 278.8
     - 548.9 / 108.6
     - 100.3 / 251.4
     - 585.3 / 97.6
   * - ``core_rst``
     - lane_pair_2
     - 16 to 620
     - 113.9 / 273.5
     - 562.4 / 117.5
     - 91.3 / 218.7
     - 626.4 / 95.8
   * - ``core_rst``
     - lane_pair_3
     - 16 to 620
     - 160.7 / 368.3
     - 469.8 / 164.7
     - 163.5 / 382.0
     - 461.2 / 166.6
   * - ``acc_*``
     - lane_pair_0
     - 20 to 400
     - 53.0 / 232.1
     - 634.8 / 34.5
     - 45.1 / 226.7
     - 651.7 / 33.6
   * - ``acc_*``
     - lane_pair_1
     - 20 to 400
     - 52.5 / 243.2
     - 617.3 / 33.5
     - 48.6 / 235.0
     - 638.5 / 36.9
   * - ``acc_*``
     - lane_pair_2
     - 20 to 400
     - 52.6 / 286.9
     - 571.9 / 34.9
     - 51.1 / 232.5
     - 638.8 / 39.2
   * - ``acc_*``
     - lane_pair_3
     - 20 to 400
     - 51.1 / 225.4
     - 646.3 / 31.7
     - 50.9 / 225.7
     - 651.5 / 36.8
   * - ``hold_*``
     - lane_pair_0
     - 20 to 390
     - 54.4 / 235.7
     - 603.1 / 42.6
     - 48.4 / 209.1
     - 653.0 / 42.4
   * - ``hold_*``
     - lane_pair_1
     - 20 to 390
     - 55.9 / 244.9
     - 610.8 / 46.3
     - 52.2 / 234.9
     - 639.4 / 40.5
   * - ``hold_*``
     - lane_pair_2
     - 20 to 390
     - 51.4 / 258.2
     - 610.4 / 39.0
     - 54.5 / 232.3
     - 616.6 / 45.4
   * - ``hold_*``
     - lane_pair_3
     - 20 to 390
     - 51.3 / 261.2
     - 607.2 / 40.1
     - 50.8 / 221.3
     - 637.1 / 45.4
   * - ``tw_*``
     - lane_pair_0
     - 20 to 480
     - 53.8 / 327.6
     - 330.5 / 43.8
     - 48.3 / 331.2
     - 326.5 / 35.4
   * - ``tw_*``
     - lane_pair_1
     - 20 to 480
     - 51.6 / 176.3
     - 484.0 / 37.8
     - 46.6 / 183.3
     - 478.0 / 33.7
   * - ``tw_*``
     - lane_pair_2
     - 20 to 480
     - 51.5 / 192.9
     - 467.4 / 37.8
     - 51.6 / 189.7
     - 460.9 / 37.6
   * - ``tw_*``
     - lane_pair_3
     - 20 to 480
     - 52.1 / 386.2
     - 258.3 / 41.0
     - 53.2 / 337.4
     - 323.8 / 40.7
   * - ``port_open*``
     - lane_pair_0
     - 38 to 210
     - 51.2 / 176.4
     - 760.6 / 30.3
     - 54.8 / 162.6
     - 759.8 / 44.2
   * - ``port_open*``
     - lane_pair_1
     - 38 to 210
     - 53.1 / 180.8
     - 753.9 / 30.9
     - 56.0 / 164.7
     - 759.9 / 41.2
   * - ``port_open*``
     - lane_pair_2
     - 38 to 210
     - 51.8 / 175.6
     - 756.5 / 33.8
     - 55.1 / 162.5
     - 767.3 / 35.2
   * - ``port_open*``
     - lane_pair_3
     - 38 to 210
     - 53.2 / 177.0
     - 746.7 / 37.8
     - 55.4 / 163.5
     - 761.5 / 39.0
   * - ``port_floor*``
     - lane_pair_0
     - 33 to 220
     - 47.7 / 177.4
     - 788.1 / 13.9
     - 49.3 / 160.5
     - 792.6 / 25.1
   * - ``port_floor*``
     - lane_pair_1
     - 33 to 220
     - 49.0 / 182.2
     - 765.4 / 13.1
     - 49.4 / 165.7
     - 788.0 / 21.0
   * - ``port_floor*``
     - lane_pair_2
     - 33 to 220
     - 47.6 / 177.2
     - 783.9 / 16.2
     - 49.8 / 160.6
     - 800.3 / 15.8
   * - ``port_floor*``
     - lane_pair_3
     - 33 to 220
     - 47.5 / 177.9
     - 781.9 / 16.7
     - 49.8 / 164.4
     - 795.5 / 16.9
   * - ``vrd_*``
     - lane_pair_0
     - 28 to 240
     - 47.9 / 182.9
     - 509.0 / 29.4
     - 52.5 / 163.4
     - 488.4 / 42.7
   * - ``vrd_*``
     - lane_pair_1
     - 28 to 240
     - 48.9 / 176.5
     - 491.8 / 25.2
     - 53.3 / 163.3
     - 507.1 / 29.4
   * - ``vrd_*``
     - lane_pair_2
     - 28 to 240
     - 48.9 / 181.8
     - 505.5 / 31.5
     - 53.5 / 161.0
     - 508.4 / 31.7
   * - ``vrd_*``
     - lane_pair_3
     - 28 to 240
     - 47.8 / 175.4
     - 491.8 / 32.7
     - 52.8 / 156.0
     - 502.4 / 35.2
   * - ``evt_*``
     - lane_pair_0
     - 63 to 280
     - 76.0 / 259.1
     - 538.1 / 50.9
     - 73.8 / 232.9
     - 557.0 / 50.5
   * - ``evt_*``
     - lane_pair_1
     - 63 to 280
     - 76.0 / 258.7
     - 638.7 / 58.2
     - 74.2 / 232.3
     - 652.5 / 52.3
   * - ``evt_*``
     - lane_pair_2
     - 63 to 280
     - 76.7 / 256.6
     - 557.6 / 57.0
     - 73.8 / 232.7
     - 579.5 / 51.3
   * - ``evt_*``
     - lane_pair_3
     - 63 to 280
     - 76.8 / 252.4
     - 446.5 / 58.2
     - 73.9 / 221.0
     - 508.5 / 59.9
   * - ``bus_in*``
     - lane_pair_0
     - 28 to 820
     - 64.3 / 748.8
     - 92.1 / 31.9
     - 55.2 / 710.5
     - 127.7 / 23.7
   * - ``bus_in*``
     - lane_pair_1
     - 28 to 820
     - 74.0 / 288.0
     - 578.9 / 64.6
     - 84.2 / 275.7
     - 602.1 / 63.2
   * - ``bus_in*``
     - lane_pair_2
     - 28 to 820
     - 73.9 / 285.6
     - 570.5 / 57.7
     - 81.2 / 271.7
     - 598.1 / 54.6
   * - ``bus_in*``
     - lane_pair_3
     - 28 to 820
     - 71.7 / 284.1
     - 582.6 / 62.3
     - 79.6 / 271.3
     - 606.1 / 58.1
   * - ``bus_out*``
     - lane_pair_0
     - 58 to 350
     - 72.2 / 334.8
     - 578.9 / 64.6
     - 81.9 / 308.6
     - 602.1 / 63.2
   * - ``bus_out*``
     - lane_pair_1
     - 58 to 350
     - 72.3 / 334.7
     - 570.5 / 57.7
     - 81.9 / 307.9
     - 598.1 / 54.6
   * - ``bus_out*``
     - lane_pair_2
     - 58 to 350
     - 72.3 / 334.2
     - 582.6 / 62.3
     - 81.9 / 308.3
     - 606.1 / 58.1
   * - ``bus_out*``
     - lane_pair_3
     - 58 to 350
     - 69.4 / 332.2
     - 137.6 / 83.5
     - 70.2 / 308.2
     - 148.9 / 85.9
   * - ``scan_in*``
     - lane_pair_0
     - 0 to 790
     - 77.3 / 671.8
     - 123.7 / 78.2
     - 68.3 / 711.2
     - 111.9 / 71.2
   * - ``scan_in*``
     - lane_pair_1
     - 0 to 790
     - 43.1 / 613.4
     - 175.6 / 47.1
     - 29.3 / 601.7
     - 198.0 / 33.8
   * - ``scan_in*``
     - lane_pair_2
     - 0 to 790
     - 28.0 / 566.5
     - 223.1 / 30.8
     - 27.7 / 570.8
     - 230.1 / 31.1
   * - ``scan_in*``
     - lane_pair_3
     - 0 to 790
     - 53.2 / 660.6
     - 131.1 / 55.9
     - 76.0 / 716.5
     - 107.0 / 83.1
   * - ``scan_en``
     - lane_pair_0
     - - to -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``scan_en``
     - lane_pair_1
     - - to -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``scan_en``
     - lane_pair_2
     - - to -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``scan_en``
     - lane_pair_3
     - - to -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``scan_out*``
     - lane_pair_0
     - 28 to 360
     - 56.1 / 285.3
     - 136.2 / 132.1
     - 58.4 / 299.7
     - 92.6 / 132.7
   * - ``scan_out*``
     - lane_pair_1
     - 28 to 360
     - 57.0 / 280.7
     - 151.6 / 92.2
     - 59.1 / 297.8
     - 103.7 / 93.3
   * - ``scan_out*``
     - lane_pair_2
     - 28 to 360
     - 56.8 / 290.2
     - 166.6 / 90.0
     - 59.7 / 301.4
     - 131.8 / 79.8
   * - ``scan_out*``
     - lane_pair_3
     - 28 to 360
     - 57.1 / 291.1
     - 147.1 / 128.3
     - 59.7 / 288.3
     - 113.3 / 122.5
   * - ``core_rst``
     - statistics
     - 22 to 500
     - 130.3 / 304.3
     - 499.4 / 136.5
     - 150.8 / 360.3
     - 477.6 / 145.8
   * - ``evt_*``
     - statistics
     - 33 to 320
     - 77.8 / 202.1
     - 446.5 / 50.9
     - 70.5 / 181.7
     - 508.5 / 50.5
   * - ``cnt_req_*``
     - statistics
     - 15 to 490
     - 77.5 / 367.5
     - 375.1 / 67.6
     - 94.8 / 333.0
     - 522.1 / 92.6
   * - ``cnt_rsp_*``
     - statistics
     - 33 to 220
     - 52.2 / 169.5
     - 186.5 / 79.0
     - 52.1 / 161.0
     - 199.6 / 82.9
   * - ``stats_ready``
     - statistics
     - 28 to 190
     - 51.8 / 167.4
     - 618.7 / 83.3
     - 54.2 / 160.8
     - 646.2 / 87.0
   * - ``scan_in*``
     - statistics
     - 0 to 770
     - 67.5 / 652.0
     - 158.9 / 72.8
     - 63.8 / 681.0
     - 125.7 / 73.9
   * - ``scan_en``
     - statistics
     - - to -
     - - / -
     - - / -
     - - / -
     - - / -
   * - ``scan_out*``
     - statistics
     - 28 to 340
     - 97.8 / 299.0
     - 116.9 / 136.9
     - 95.0 / 272.3
     - 111.3 / 145.3

The full tables, with the worst setup path through each group at every
corner and mode, are in ``runs/impairment_engine_flat_timing_sixth.txt``.

8. Scan
=======

The block has 24 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, which
shift while ``scan_en`` is 1. ``scan_en`` opens every clock gate and has a
buffer tree at each level. The chains are given in the following table.

=========== ============================= ============ ================
Chains      Level                         Clock        Flops per chain
=========== ============================= ============ ================
0 to 15     lane pair k, chains 4k to     ``clk``      1,347 to 1,348
            4k+3
16 to 19    statistics                    ``clk``      719
20 to 22    top                           ``clk``      1,446 to 1,447
23          top, the AXI slave alone      ``axi_clk``  411
=========== ============================= ============ ================

The four flops of the two reset synchronizers are on no chain. The longest
chain holds 1,447 flops, so a full load at 100 MHz takes about 14.5 us.
Shift mode times every chain at 100 MHz with 2.0 ns in and out at the ports.

9. Power
========

The block's supply pins are its M8 and M9 straps (section 2), and the
chip's bumps must feed every M9 pair. The power of each level on the
testbench's workload run (typical corner, activity from the RTL simulation
without cell delays, so glitch power is left out) and its static IR drop
are given in the following table (run F6, which run F8 repeated). The
power counts each memory once, at the specification's 3 mW per 256x128
and 1.5 mW per smaller macro (``make power-split``), so it is an estimate.
The sign-off command's own figure, in the next column, adds that figure
for each memory to the power of the memory's typical-only view (2.82 mW,
nearly all on its clock pin), so it holds every memory twice, and the
command's IR drop was taken at that higher power. The drop of each level
is taken with its own supply pins as ideal feeds: the partitions' M6 pins,
and the top's M9 straps.

=============== ========== ============ ============== ================== ======
Level           Instances  Power each   Sign-off       IR drop, VDD / VSS Share
                                        figure
=============== ========== ============ ============== ================== ======
lane pair       4          28.0 mW      42.2 mW        0.67% / 0.43%      1%
statistics      1          29.0 mW      51.7 mW        0.66% / 0.63%      1%
top             1          155.3 mW     234.6 mW       1.10% / 0.96%      2%
=============== ========== ============ ============== ================== ======

The top's figures count each partition with the power of its own run, and
141.1 mW of its 155.3 mW is the partitions'. The clock network (tree cells
with their nets, and the registers' clock pins) takes 8.3 mW of each lane
pair, 3.8 mW of statistics and 9.4 mW of the top's own logic, by ``make
clock-power`` on the sign-off runs G5. The spare cells' leakage is under
1 uW a level at the slow corner. The top's drop is worst over lane pairs 0 and 1, whose
current it carries from M9 through M8 and M7. The drops of the top and of
the worst partition add to 1.76% on VDD and 1.59% on VSS, within the 3%
per rail of the specification, which the IR split check holds. The drop along M9 from the chip's bumps to the
block's straps comes on top and is the chip's to keep within the rest.

10. Hand-off views
==================

``make handoff`` builds the hand-off views listed in the following table
from the routed layouts, a router session for each corner. Every timing
view rests on the memories' typical-only models, so its figures are
estimates. The timing views are written from the SDC without its driving
cell and with the extracted SPEF read back, and the clock tree path of
``clk`` states the level's mean register latency.

============ ============================================ ====================== ==========================
View         Content                                      Levels                 Corners and modes
============ ============================================ ====================== ==========================
GDS          layout with the cells and partitions merged  top, both partitions   one
             (the kit's memories have no layout)
LEF          abstract: pins by edge, obstructions (M1 to  top, both partitions   one
             M7 at the top, M1 to M6 in the partitions),
             supply pins (M8 and M9 at the top, M6 in
             the partitions)
Liberty      timing model                                 top, both partitions   slow, typical, fast; func
netlist      gate-level Verilog with the scan chains      top, both partitions   one
SPEF         parasitics of the final layout               top, both partitions   slow, typical, fast
SDC          clocks, port budgets, case analysis          top, both partitions   func and shift at the top,
                                                                                 func for the partitions
============ ============================================ ====================== ==========================

The top's timing model leaves the 5% derates off its clock-to-output arcs,
so its views scale those arcs by the derates and add 5 ps to each
clock-to-output arc, 5 ps to each setup arc and 10 ps to each hold arc. A
cell made from the view must therefore take no further derate.
``make top-view-check`` times every port of the top through its slow and
fast views and flat through the routed block, and fails where a view states
less than flat timing (``runs/impairment_engine_views_first.rst``).
From release 1.3.1 the top's views are those of the changed top, built by
``make eco-views`` into ``build/eco/views`` and checked against its flat
timing in the same way. The partitions' views are release 1.3's.

11. What was checked
====================

The sign-off command ran whole on each level, and the project's own checks
ran on the routed layouts: scan shift through all 24 chains, the four-state
reset simulation, flat timing with every partition instance held to its
budgets, the clock report, the top's views against flat timing, and the
SLVT share, utilization, channel widths and IR split. Every delay cell of
the final layouts was classified by the hold path that it protects
(``runs/clock_trees_second.rst``, section 4), and each clock tree was
measured level by level. The typical corner
was timed only in the views. The memories' timing and power are the kit's
typical-only models with the specification's power figures, so every
timing and power figure through them is an estimate. The block's GDS holds
the memories as empty cells, and the LVS of the command traces metal to the
cells' pins without extracting devices.

12. Spare cells and changes in metal
====================================

From release 1.3 every level carries spare cells, tied and unread, so that
a later change can be made in the metal and via layers alone (the plan,
section 14). The following table gives them by level.

============= ====== ====== ===================================================
Level         Groups Cells  Where
============= ====== ====== ===================================================
lane pair     17     578    a 30 um grid, each port's flow-state update, the
                            table-write landing
statistics    13     462    a 50 um grid, the counter update, the readout
top           32     1,001  a 55 um grid moved into the strip and channels,
                            the AXI slave, the table-write fan-out, the bus
                            bands
============= ====== ====== ===================================================

Every spare's name begins with ``spare_``. Spare logic cells and their tie
nets are held dont_touch, and spare flops (SDFHx1, D, SI and SE tied low)
are on the clock tree and outside the scan chains. A chip-level tool that
removes unloaded cells or buffers must keep them, and a chip-level scan
insertion must leave them out.

A change is made as follows, and ``make eco`` runs steps 2 to 5 for the
change named by ``ECO_NAME``:

#. Write the RTL change as a patch in ``eco/NAME/rtl.patch``, the
   testbench's change as ``bench.patch`` on a copy of the locked bench, and
   the design description's as ``design.patch``, and check them in the
   patched copy (``make bench-eco``).
#. Synthesize the patched RTL and find the patch: the registers that change,
   each proved, and the logic in their fan-in that the routed netlist lacks.
#. Map the patch onto the spare types and prove the routed netlist with the
   patch equal to the new netlist.
#. Assign each patch cell to a spare of its type near its pins, connect
   them, route the changed nets alone, and extract and time the layout.
   A type that runs short or lies too far is barred and the patch mapped
   again. A routing, antenna or timing miss stops the change with its
   figure.
#. Write the DEF, netlist, parasitics and GDS, build the changed top's
   views, and sign the change off in its own configuration, whose frozen
   check holds every cell, pin and the outline of the base.

A change inside a lane pair is made on the lane pair's layout, and all four
instances carry it. The top is then signed off again with the new views.

13. Software notes
==================

The block is brought up in the following order:

#. Assert both resets, then wait for the AXI slave to open. A read of the ID
   register completes once the core is ready, and reads 0x494D5001 up to
   release 1.3 and 0x494D5002 from release 1.3.1. Releases 1.3.2 and 1.4.1,
   whose gap rule also holds a descriptor after an idle just under 2^48 ns,
   read the same ID as releases 1.3.1 and 1.4.
#. Load every loss-profile row and every delay-table row that traffic will
   use. These tables are not cleared by reset and hold unknown values after
   power-up. A core reset alone keeps them.
#. Write the seeds where a run must differ from the default one. Every port
   has a distinct default seed after each core reset, so a run is
   reproducible from its seeds and descriptors. A zero seed must not be
   written: up to release 1.3 it is stored and the port's generator gives
   zero for ever, and from release 1.3.1 its commit is answered SLVERR and
   the generator keeps its state.
#. Start traffic. A port's flow state is initialized by its first
   descriptor, and STATUS bits 7 to 0 show which ports are ready. A
   flow-state write before that gets SLVERR.

A row is written by writing its words and then its last word, which commits
it. One staging register serves every table and seed, so software must finish
one row, commit word included, before it writes any word of another row.
Interleaving the words of two rows, for example a row of delay table 0 and a
row of delay table 1, stores a corrupted row. After an AXI reset the staging
register is 0, so every word of a row is written again. A row whose commit
was answered SLVERR, or lost its response to a core or AXI reset, may differ
between the lane pairs and must be written again. Delay tables 0 and 1 are
committed separately, so a lookup during an update may pair an old point with
a new one. Traffic on a distribution should be stopped while it is changed
where that matters.

A flow's counters are read by reading word 0, which takes a snapshot, and
then words 1 to 4 before the next word-0 read of the same port. Words 1 to 4
read before any word-0 read since the core reset return 0. At full port
rate the 28-bit drop and reorder counters wrap after 0.9 s and the 32-bit
packet counter after 14.4 s, so a flow whose drops or reorders matter must
be read more often than that.

Arrival times of a port must not decrease. After a port has been idle for
2^31 ns (about 2.1 s) or more, its next descriptor is held for about one
aging walk (1.5 us at 256 flows) before it is accepted.

14. Release 1.4: the derivative at 512 flows per port
=====================================================

Release 1.4 is the block ``impairment_engine_f512``: release 1.3.1's
engine built with ``FLOWS_PER_PORT = 512``. Everything in these notes holds
for it except what this section gives. Its cells keep the base's names
(``impairment_engine``, ``lane_pair`` and ``statistics``), so a chip takes
one product or the other, not both. Its figures come from its release run
V10 (commit 6143e68).

14.1 Differences
----------------

The differences that a chip team sees are given in the following table.

=============================== ============================= =============================
Item                            Release 1.3.1                 Release 1.4
=============================== ============================= =============================
outline (um)                    218.592 x 438.480             262.656 x 516.240
memory macros                   28 (4 x 5 + 8)                44 (4 x 7 + 16)
west pins (M4)                  1,563                         1,571 (``desc_flow`` is 72 bits)
bus pins (M5, 96 nm pitch)      x 28.992 to 140.544 um        x 24.144 to 135.696 um
M8 and M9 supply straps         43 + 44 and 11 + 11           51 + 51 and 13 + 13
``clk`` insertion delay         275.0 / 183.2 ps              284.5 / 189.7 ps
(slow / fast)
power, memories once            155.3 mW                      195.7 mW
power, sign-off figure          234.6 mW                      320.0 mW
static IR drop, top + worst     1.76% (VDD)                   1.76% (VSS)
partition
placed cells with spares        121,655                       125,882
=============================== ============================= =============================

Every pin keeps its function, edge and budget (section 5). The interface
specification's product table gives the register values, initialization
and walk times that software sees: the ``FLOWS_PER_PORT`` register reads
512, a port's first descriptor is accepted up to 520 slots after it is
valid, and a descriptor held by an arrival gap waits about one walk of
3.1 us. The partitions keep release 1.3's port budgets, and flat timing
holds every instance inside them.

14.2 Power
----------

The power of each level on the workload is given in the following table,
with each memory counted once at the specification's figures, and the
sign-off command's figure, which adds those figures to each memory's own
view (``make power-split`` on run V10). The figures are estimates.

=============== ========== ============ ============== ================== ======
Level           Instances  Power each   Sign-off       IR drop, VDD / VSS Share
                                        figure
=============== ========== ============ ============== ================== ======
lane pair       4          32.1 mW      51.9 mW        0.62% / 0.51%      1%
statistics      1          53.8 mW      98.9 mW        0.47% / 0.47%      1%
top             1          195.7 mW     320.0 mW       0.97% / 1.25%      2%
=============== ========== ============ ============== ================== ======

The top's figures count each partition with the power of its own run,
and 182.3 mW of its 195.7 mW is the partitions'. The sixteen added
memories account for 36.0 mW of the block's 40.4 mW over release 1.3.1.
The drops of the top and of the worst partition add to 1.59% on VDD and
1.76% on VSS, within the 3% per rail of the specification. The clock network
(tree cells with their nets and the registers' clock pins) takes 8.4 mW of
each lane pair, 4.3 mW of statistics and 9.0 mW of the top's own logic,
47.1 mW over the block against 46.5 mW in release 1.3.1 (``make
clock-power`` on run V10).

14.3 Port timing
----------------

The budgets of section 5 hold unchanged. The top's timing views of run V10
state the following times at the block's pins, in ps from the ``clk`` or
``axi_clk`` edge at its pin, each the worst over the group, with the
inputs driven by a BUFx4_ASAP7_75t_R. An input's setup and hold are the
times before and after the edge that it must be stable, an output's late
and early times its last and first change. The view takes 8 ps off every
output's earliest change (5 ps in release 1.3.1), because the bus's
neighbouring bits switch on the same edge.

====================== ======== ====== ============== ============== ============== ==============
Group                  Clock    Ports  Slow, first    Slow, second   Fast, first    Fast, second  
====================== ======== ====== ============== ============== ============== ==============
descriptor inputs      clk      824    setup -66.1    hold 234.7     setup -83.4    hold 173.7    
``verdict_ready``      clk      8      setup 143.0    hold 241.9     setup 46.5     hold 172.2    
AXI4-Lite inputs       axi_clk  73     setup -82.0    hold 235.9     setup -89.8    hold 179.9    
``bus_in``             clk      1088   setup 15.2     hold 184.1     setup -35.1    hold 154.8    
``scan_in`` (func)     clk      24     setup 52.4     hold 225.3     setup -1.7     hold 172.8    
``desc_ready``         clk      8      late 545.8     early 409.7    late 317.2     early 242.4   
verdict outputs        clk      560    late 550.2     early 392.8    late 318.9     early 235.4   
AXI4-Lite outputs      axi_clk  41     late 574.2     early 412.9    late 331.3     early 245.8   
``bus_out``            clk      1088   late 626.6     early 425.5    late 383.8     early 255.1   
``scan_out`` (func)    clk      24     late 670.9     early 426.5    late 410.4     early 249.0   
====================== ======== ====== ============== ============== ============== ==============

14.4 Scan, spares and hand-off
------------------------------

The block keeps 24 scan chains (section 8): 1,353 to 1,354 flops in each
lane pair chain, 729 to 730 in statistics', 1,449 to 1,450 in chains 20 to
22 and 411 in chain 23. The longest takes 14.5 us to load at 100 MHz. The
spare cells follow section 12: 491 in each lane pair, 694 in statistics
and 1,233 at the top, four of the top's general groups lying beyond
statistics' ends, 127 um from its logic strip.

``make f512-handoff`` builds release 1.4's hand-off views in the
derivative's copy (``build/f512/LEVEL/views``), the same views as section
10 gives. ``make signoff-f512`` builds them too and checks the top's view
against flat timing with the coupling kept and grounded.

15. Releases 1.3.2 and 1.4.1
============================

Releases 1.3.2 and 1.4.1 are releases 1.3.1 and 1.4 with the gap rule
repaired, each laid out again from its sources, and the README gives which
of them is made. Their ports, registers, budgets, clocks, resets, outlines
and scan chains are those of sections 2 to 8 and 14, and the ID register
reads as before (section 13). The figures of sections 3 to 14 are those of
releases 1.3.1 and 1.4.

15.1 Changes seen at the ports
------------------------------

A descriptor whose arrival lies at least 2^31 ns after the port's latest
accepted arrival, counted modulo 2^48, is now held for about one aging walk
before it is accepted, also when the idle lies just under 2^48 ns, and its
flow's releases are rebuilt (the interface specification, section 5.5).
Releases 1.3.1 and 1.4 took such a descriptor at once, and an in-order
flow's next packets kept a release up to about 4.3 s ahead. A port whose
idle times stay below 2^48 - 2^31 ns (3.26 days less 2.1 s) sees no
difference.

15.2 Partition sizes
--------------------

Each partition is hardened at one ``FLOWS_PER_PORT`` and instantiated with
no parameter override, so the top's value and each partition's own must
be equal. The top set to another value alone leaves the partitions at
theirs, and ``make instance-widths`` fails on such a build. A chip team
that needs another size builds every level at it, as the derivative does
(``derivative/f512/``).

