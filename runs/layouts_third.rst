.. ============================================================================
.. layouts_third.rst : third layouts of every level and their sign-off
.. ============================================================================

=============================================
Third layouts: views, IR drop and hold budget
=============================================

The second layouts left four items open: the lane pair's static drop on VSS
(1.18% against its 1% share), the top's drop (2.91% on VDD against 2%), the
flat timing of one top port path (-25.7 ps), and the partitions' timing views,
which stated 46 to 64 ps less clock insertion than flat timing showed. The
third layouts change the views, the grids and the partitions' hold budget,
and every level was laid out again from its floorplan with ``make
route-impairment_engine`` and ``make handoff`` (commits 26dc356 to 31c5863).

1. Timing views written without parasitics
===========================================

The views session extracted the routed partition and wrote the SPEF, but
the timer was never given the parasitics, so the timing model came from
wire-free timing. A scratch session on the routed lane pair at the slow
corner gave the following mean register clock arrival (driving cell on
``clk``, late)::

    A no parasitics: 136.1
    B extracted:     136.1
    C read back:     193.1

The view session now reads its own SPEF back before it writes the model. The
model's clock tree path of ``clk`` still states the ideal-driver figure, so
every clock tree path table of ``clk`` is set to the mean register arrival
with the SDC's driving cell, midway between early and late, which is what
the port budgets count from and what the top's tree balances against. Each
view has a record of it beside it (``build/NAME/views/NAME_CORNER.latency``).
The effect at the top, slow corner, is given in the following table.

============================================ ============== ==============
Figure (slow, func)                          Second layout  Third layout
============================================ ============== ==============
lane pair insertion stated by its view       142.0 ps       178.7 ps
statistics insertion stated by its view      152.5 ps       205.7 ps
partition registers after the top's, flat    54 to 61 ps    12 to 20 ps
flat timing, worst setup                     -25.7 ps       +9.1 ps
flat timing, worst hold (slow / fast)        +23.3 / +9.8   +28.7 / +9.9
============================================ ============== ==============

The flat figures of the third layout come from ``make flat-timing`` on the
top of commit 31c5863. The own clock report of the same layouts
(``make clock-report``) puts the partitions' registers 18.5 to 29.5 ps after
the top's mean at the slow corner and 9.2 to 16.6 ps at the fast one, by
the views and measured alike, so the top's tree builder lands the partition
pins about 20 ps late. This is left as it is: flat timing meets with 9.1 ps
to spare.

2. Static IR drop
=================

The lane pair's worst VSS node lay on the M1 rail above the loss-profile
memory, 5.4 um from the nearest M5 strap pair. The M5 pitch went from 10.8 um
to 5.4 um, which moved the bus pin columns (the span from the first bus bit
to the last went from 107.664 um to 111.552 um, still two tracks a bit).

In the top's second layout each lane pair's current crossed up to 20 um of
M8 to the nearest M9 pair: the worst M8 segments beside the M9 straps carried
4.65 mA, and the M7 strap over the middle of the column ran 19 mV below the
supply along its whole length. The M9 pairs now stand every 20 um with one
pair over the middle of the lane-pair column, and the M8 pairs every 10 um.
The figures are given in the following table.

================ ===================== ===================== ======
Level            Second layout         Third layout          Share
================ ===================== ===================== ======
lane pair        0.68% VDD, 1.18% VSS  0.66% VDD, 0.67% VSS  1%
statistics       0.53% VDD, 0.55% VSS  0.57% VDD, 0.59% VSS  1%
top              2.91% VDD, 2.66% VSS  1.03% VDD, 0.90% VSS  2%
================ ===================== ===================== ======

3. Hold budget at the partition ports
=====================================

With input delays of zero for hold, the lane pair's hold repair put 2,145 of
its 2,798 delay cells on input paths, 1,623 of them on ``bus_in``, and
statistics 344 on its event links. Every functional port of a partition is
a flop's output at its source, so outputs now hold for 20 ps after the mean
clock arrival and inputs count on that, in both modes (scan ports keep
zero). The cell counts of the final netlists are given in the following
table.

============= ============================ ============================
Level         Second layout                Third layout
============= ============================ ============================
lane pair     20,086 cells, 2,798 hold     19,608 cells, 2,135 hold
statistics    13,307 cells, 2,447 hold     13,361 cells, 2,545 hold
top           33,324 cells, 5,488 hold     33,159 cells, 5,639 hold
block         126,975                      124,952
============= ============================ ============================

The lane pair still puts 1,264 delay cells on ``bus_in``, because the flow's
10 ps hold margin and the station flops clocked up to 15 ps after the mean
leave the 20 ps bound short. Statistics gained about 100, and the top about
150, which now meets the bound at lane pair 0's ``bus_in``.

The block's 124,952 placed cells are 6% over the specification's 118,000.
The top holds 33,159 of them against 13,809 after synthesis. Besides 5,639
delay cells and 3,708 port buffers, the slew repair at the top's global
route inserted 8,153 buffers on 7,768 nets that run into or over the
partitions (the router's repair of nets whose neighbours' switching it
judged to need sharper edges), 3,024 of them on the bus nets
between stacked lane pairs and from the north port to lane pair 0, which a
lane pair's views allow 305 ps of slew at the pin. These were not reduced in
this run.

4. First whole runs of the partitions (R3)
==========================================

The first whole runs of the partitions' third layouts failed on items that
the new budget brought in::

    lane_pair  FAIL electrical port_buffers: 88 ports meet logic with no buffer or pad between: bus_in[169], ...
    lane_pair  FAIL hold/shift/TT: -0.009015 ns, bus_in[418] to u_bus_station.bus_out[418]$_DFF_P_/D; 119 of 11284 endpoints miss
    statistics FAIL hold/shift/FF: -0.005536 ns, evt_length[45] to event_length[45]$_DFF_P_/D; 11 of 6940 endpoints miss

The timer still times the scan flops' data pins in shift, so the 20 ps bound
now holds in shift too, and the sign-off port budgets say so. The bus bits
that hold repair left without a delay cell get the port buffer after hold
repair (187 on this layout). The lane pair's IR item passed in this run
(0.66% and 0.67%).

5. Whole runs (R4)
==================

lane_pair and statistics then ended SIGNOFF PASS with ``--record``
(``runs/lane_pair_signoff_third.txt``, ``runs/statistics_signoff_third.txt``).
The top's first whole run on the same partition GDS, with ``--record``,
passed every check but three whose pending rows nothing failed under any
longer::

    FAIL  ir      fail pending/*: nothing fails under the pending row impairment_engine:ir: remove the row
    FAIL  levels  fail pending/*: nothing fails under the pending row impairment_engine:levels: remove the row
    FAIL  record  fail pending/*: nothing fails under the pending row impairment_engine:record: remove the row

Its static drop was 1.03% on VDD (7.19 mV over ``u_lane_pair_1``) and 0.90% on
VSS, against 2.91% and 2.66% on the second layout. With the rows removed, a
second whole run of the same layout, without ``--record``, ended::

    SIGNOFF PASS impairment_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks on the same layouts (``make own-checks``) then printed::

    slvt_share PASS  highest 4.3% (statistics), block 3.4%, limit 28%
    utilization PASS  lane_pair 53.7% at start (target 54%), 56.7% final; statistics 52.0% at start (target 52%), 53.9% final
    channel_widths PASS  7 channels 6.480 to 6.480 um, limit 12 um, no overlap
    ir_split PASS  every level within its share, worst sum 1.69% against 3%

The scan shift simulation of the routed netlists shifted all 24 chains
(longest 1,447 flops), and the four-state reset simulation passed on the RTL
and on the routed netlists.

6. Not checked
==============

The views' insertion delay is one figure for every input slew of ``clk``.
The top's tree builder lands the partitions' registers about 20 ps after the
top's own at the slow corner. The bus hold cells were not reduced below the
figures above.
