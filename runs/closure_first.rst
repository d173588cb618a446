.. ============================================================================
.. closure_first.rst : partition boundary, rebudget and top clock balance
.. ============================================================================

=================================================================
Runs B1 and A1 to A8: partition boundary, rebudget, clock balance
=================================================================

Run F1 signed the block off, but three things in it rested on the views
misstating the partitions. The top repaired the nets between partition pins
with thousands of buffers, lane pair 0 took ``bus_in`` 112 ps later than
its budget allowed, and the top's tree landed the partitions' registers 18
to 30 ps after its own. These runs find the causes, fix them in the
partitions' port buffering, the top's clock tree and the budgets, and end
with every partition instance inside its budget window in flat timing.
Every run rebuilt the levels that changed with ``make views-lane_pair``,
``make views-statistics`` and ``make route-impairment_engine``, and ran
``make flat-timing``, ``make clock-report`` and, from A2 on,
``make top-view-check``.

1. Partition boundary
=====================

1.1 Cause
---------

The routed lane pair of F1 had no buffer at ``bus_in``, whose first cell
stood 59 um (median) inside the partition, and no output buffers at all:
``bus_out`` was driven by inverters 35 um (median) and up to 95 um from the
pin, ``evt_*`` by inverters up to 75 um away. The view therefore stated
10.5 fF at each ``bus_in`` pin and 5.7 fF with edges of 140 ps at each
``bus_out`` pin (slow corner), for a few microns of channel between them.
The router's repair at the top then found 8,349 nets into or over the
partitions whose edges it judged too slow for the switching of their
neighbours, and put 8,153 buffers on 7,768 of them, 3,772 of those on the
bus between stacked lane pairs. It named 759 partition inputs whose edge
its neighbours could push over the limit, the worst 275 ps at
``u_lane_pair_3/bus_in[997]`` against an aim of 166 ps. The router's own
lines are quoted in ``tools/README.rst``, section 7.

1.2 Fix
-------

Both partitions now put a buffer at every input pin (BUFx2) and drive every
output from one (BUFx4) at its pin, and repair keeps these cells
(``port_buffer_cells`` in ``flow/common/design.tcl``). The views then state
0.8 fF at an input pin (1.9 fF where hold repair put a delay cell in front
of the buffer) and 0.2 to 0.4 fF with an edge of 13 ps into no load at an
output pin. The nets between stacked lane pairs are left untouched by every
stage of the top, and the buffers that the top put between its delay cells
and partition inputs are gone with the wire that they made up for.

Run A3 tried the bus without its input buffer, to save 1,088 cells in each
lane pair. The top's delay cell at the north port then drove lane pair 0's
wire to its station with an edge of 283 ps, and the lane pair's own delay
cells grew from 408 to 1,394, so A5 put the buffer back.

1.3 Counts
----------

The placed cells of each level by kind are given in the following table,
counted by ``scripts/cell_kinds.py`` on the routed DEF of F1 and of A8. A
delay cell is any of the kit's HB cells, also where a port buffer was
turned into one; port buffers are the buffers at the ports.

============= ======= ======= ======= ======= ======= ======= ======= =======
Level         Run       Delay    Port    Slew   Other   Clock   Logic   Total
============= ======= ======= ======= ======= ======= ======= ======= =======
lane pair     F1        2,425     104       3   1,265     356  15,455  19,608
lane pair     A8        2,648   2,916       8   1,538     364  15,380  22,854
statistics    F1        2,607      19      64     873     346   9,452  13,361
statistics    A8        2,387     261      35   1,056     303   9,515  13,557
top           F1        8,286   1,827   7,362   1,456     424  13,804  33,159
top           A8        7,606   2,687   2,300     941     350  13,810  27,694
block         F1                                                      124,952
block         A8                                                      132,667
============= ======= ======= ======= ======= ======= ======= ======= =======

No cell of the top stands on a net between the pins of two stacked lane
pairs, or between a lane pair's event pins and statistics (3,772 and 40 in
F1). At the north port each bus bit has its port buffer and 2.2 delay cells
on average, which bring it to lane pair 0's hold budget (section 2). At the
south port each bit has its port buffer alone. The 2,300 slew buffers left
at the top stand on the top's own nets, 2,542 of the 2,724 slew and wire
buffers in the west strip, where up to 440 um long nets to the four lane
pairs run side by side; the router's repair still judged 3,924 nets into or
over the partitions to need sharper edges (8,349 in F1).

Between stacked lane pairs one station register launches and the same
register of the next instance captures, under one internal tree, so the
skew is the top's between their clock pins, a few ps. Flat timing puts 60.1
to 68.1 ps of hold slack on those paths (run A8) with no cell on the
channel, and that slack includes the delay cells that each lane pair keeps
behind its ``bus_in`` pins for its own budget, so part of them is more
than the bus between instances needs. Each lane pair has 967 delay cells
behind ``bus_in`` (1,126 in F1). Its
tree clocks the station's registers up to 20 ps after the mean, and the
wide ``bus_in`` window (section 2.2) pulls them towards the north pins,
while the budget lets a bit arrive 30 ps after the mean and repair keeps
10 ps of hold in hand. A8 repairs slews once more after hold repair in both
partitions, because a delay cell of A7 drove a long wire with a 347 ps edge
against the limit of 320, which the sign-off command's electrical check
failed, and the hold that this cost added about 550 delay cells to each
lane pair. The block has 132,667 placed cells, 12% over the specification's
estimate of 118,000 and 7,715 more than F1. The port buffers at both bus
pins account for 8,704 of them (2,176 in each lane pair), against 3,772
buffers that the top's channels no longer carry. Nothing was added to reach
or keep a count.

2. Rebudget
===========

2.1 Derivation
--------------

Flat timing reports, for every port group of every instance, the earliest
and latest arrival at the pins against the instance's mean clock arrival,
and the window of arrivals that the partition's budgets allow
(``scripts/flat_timing.tcl``). At an input the window runs from the
minimum to the maximum input delay. At an output it runs from the hold
uncertainty less the minimum output delay to the period less the setup
uncertainty and the maximum output delay. The budgets were derived in three
steps, each from a flat timing report.

* R1, from B1 (the new boundary on the old budgets): every window from the
  earliest flat arrival at any instance, slow or fast, func or shift, less
  10 ps, to the latest functional arrival plus 25 ps, the minimum rounded
  down to 5 ps and the maximum up to 10 ps. ``bus_in`` takes its minimum
  from lane pairs 1 to 3, which take the bus from a lane pair, and the top
  delays lane pair 0's bits at the north port until they meet it. Scan
  inputs keep the top ports' hold budget of 0, and ``scan_en``, which has
  no timed path in either mode, keeps the plan's budget.
* Misses in A1 and A2: lane pair 0's ``bus_in`` (739.7 ps against 710),
  statistics' ``core_rst`` (390.6 against 380) and ``scan_in`` (718.5
  against 700), the shift arrivals of every input fed from a top port (up
  to 2,241.6 ps against 2,000), then lane pair 3's ``core_rst`` (512.0
  against 490) and statistics' ``cnt_req_*`` (385.4 against 380, and
  41.3 ps early against 45). The top's own arrivals at the partitions had
  moved by up to 82 ps between two top layouts on the same netlist
  (``core_rst`` of lane pair 2, 266.8 ps in A1 and 349.0 ps in A2).
* R2, from A1 and A2: the setup margin became 100 ps where the top's logic
  drives the pin (``core_rst``, ``acc_*``, ``hold_*``, ``tw_*``,
  ``cnt_req_*``) and 50 ps where the top's ports do (``scan_in``, lane
  pair 0's ``bus_in``), and the shift maximum of those groups follows the
  flat shift arrival with the same margin. 25 ps and 10 ps stayed where a
  partition drives the pin.

A3 then had one miss, lane pair 1's ``core_rst`` at 84.5 ps against a
minimum of 85 at the fast corner. That was fixed in the top's flow, not the
budget: every partition input that the top drives is now held to its
partition's hold budget with a margin of 10 ps, measured at the fast
corner against the partition's mean clock arrival as its view states it,
after clock tree synthesis, on the global routes and on the extracted
detailed routes (``pad_driven_partition_inputs``). A6 showed that the
global routes read a counter command bit 23 ps later than extraction, so
A7 holds the inputs once more on the extracted routes. A8, with the slew
repair of section 1.3, is the final layout, and flat timing finds every
instance inside its windows at both corners and in both modes.

2.2 Budgets
-----------

The budgets of R2 are given in the following table, in ps, with the
window that they allow.

=========== ============== ==== ====== ======== ====== ====== ================
Partition   Ports          Dir  Min    Max      From   To     Shift maximum
=========== ============== ==== ====== ======== ====== ====== ================
lane pair   core_rst       in   85     620      85     620    2,000
lane pair   acc_*          in   20     400      20     400    2,000
lane pair   hold_*         in   25     390      25     390    2,000
lane pair   tw_*           in   20     480      20     480    2,000
lane pair   bus_in         in   30     820      30     820    2,270
lane pair   scan_in        in   0      790      0      790    2,300
lane pair   scan_en        in   0      400      0      400    2,000
lane pair   port_open      out  -30    760      38     210    2,000
lane pair   port_floor     out  -25    750      33     220    2,000
lane pair   vrd_*          out  -20    730      28     240    2,000
lane pair   evt_*          out  -35    690      43     280    2,000
lane pair   bus_out        out  -20    620      28     350    2,000
lane pair   scan_out       out  -55    610      63     360    2,000
statistics  core_rst       in   105    500      105    500    2,000
statistics  evt_*          in   40     280      40     280    2,000
statistics  cnt_req_*      in   45     490      45     490    2,000
statistics  scan_in        in   0      770      0      770    2,280
statistics  scan_en        in   0      500      0      500    2,000
statistics  cnt_rsp_*      out  -25    750      33     220    2,000
statistics  stats_ready    out  -20    780      28     190    2,000
statistics  scan_out       out  -40    630      48     340    2,000
=========== ============== ==== ====== ======== ====== ====== ================

2.3 Before and after
--------------------

``runs/impairment_engine_flat_timing_fourth.txt`` gives, for every port
group of every instance, the budgets, the earliest and latest flat arrival
and the worst setup and hold slack, before (F1's layouts, measured again
with the new script) and after (A8), and then every corner and mode's table
with the worst setup path through each group. The groups that F1 had
outside their windows are summarized in the following table (latest or
earliest arrival, ps, against the window).

============================= ============================ ============================
Group                         F1                           A8
============================= ============================ ============================
lane pair 0 ``bus_in``        741.3 late (600), 7.8 early  inside
                              (20)
lane pair 0, 3 ``core_rst``   409.5, 448.0 late (400)      inside
every ``scan_in``             590 to 726 late (400, 500)   inside
every ``bus_out``             23.7 to 26.0 early (28)      inside
lane pair 1, 2 ``vrd_*``      26.7, 27.6 early (28)        inside
============================= ============================ ============================

3. Top clock balance
====================

The tree builder at the top had no skew limit and spent skew on data
paths, and its estimates took the top's clock wires as M5 wires, while the
routed trunks run on M7. The top's own registers therefore came about
10 ps earlier once routed than the tree was built for. The tree is now
built with a skew limit of 10 ps, and after detailed routing the buffer in
front of each partition's clock pin (the tree gives each a buffer of its
own) is sized on the extracted routes to bring the partition's registers
closest to the mean of the top's, and its wires are routed again. The
partitions' registers against the mean of the top's ``clk`` registers, by
the clock report on the final SPEF, are given in the following table.

=========== ====================== ======================
Run         Slow, func (ps)        Fast, func (ps)
=========== ====================== ======================
F1          +18.5 to +29.5         +9.2 to +16.6
B1          -3.2 to +7.5           -0.7 to +3.4
A8          -0.1 to +8.4           +1.3 to +7.6
=========== ====================== ======================

4. Run figures
==============

The flow's own timing at the end of each run (final stage, on its
extraction of the routed layout) is given in the following table, setup at
the slow corner and hold at the fast corner, in ps, for the levels that the
run rebuilt. The sign-off figures of the final layouts are those of run G1
in the table of runs.

====== ============ ============ ============ ========================================
Run    Lane pair    Statistics   Top          Change
====== ============ ============ ============ ========================================
B1     +51.7 / 10.0 +35.0 / 10.0 +9.6 / 8.0   port buffers at the pins, top clock
                                              balance, old budgets
A1     +27.2 / 9.3  +42.4 / 10.1 +14.6 / 7.2  budgets R1, lane pair 0 padded
A2     +18.5 / 9.6  +15.1 / 10.2 +57.1 / 15.5 budgets R1 with A1's misses
A3     +0.4 / 9.5   +3.7 / 11.9  +16.5 / 16.6 budgets R2, no buffer at ``bus_in``
A4                               +24.4 / 11.5 top pads every input it drives
A5     +9.7 / 8.4                +33.0 / 9.2  buffer at ``bus_in`` again
A6                               +37.6 / 8.7  top padding margin 10 ps
A7                               +37.6 / 8.7  padding again on extracted routes
A8     +9.3 / 8.9   +4.9 / 11.9  +18.8 / 13.4 slew repair after hold repair
====== ============ ============ ============ ========================================

5. Not checked
==============

The budgets hold on these layouts; a later top layout can move the top's
own arrivals again, which the flat timing check would then report. The
top's inputs keep a hold budget of 0 at every port, which costs 2.3 delay
cells a bit at the north port and the delay cells at the west ports; a
larger hold budget would need a statement of the driving side that the
specification does not give. The lane pair's delay cells behind
``bus_in`` follow from its own tree's skew, which was left as it is. The
views' extra capacitance of a delay cell in front of an input buffer was
not looked into further.
