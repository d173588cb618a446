.. ============================================================================
.. impairment_engine_views_first.rst : first top-level hand-off views
.. ============================================================================

===============================================
Top level: first hand-off views and their check
===============================================

The chip places ``impairment_engine`` as one hard block, so the top level now
has hand-off views of its own, written by ``flow/impairment_engine/views.tcl``
from the routed database ``build/impairment_engine/route/9_final.odb`` with
the make rules of ``flow/handoff.mk`` (target ``views-impairment_engine``).
Each corner is one router session, in which the partitions' own Liberty views
of that corner stand for their timing, the SDC is read without its driving
cell, and the parasitics are extracted, written and read back before the
timing model is written. The check ``top-view-check`` times every port of the
top once through the view and once flat, at the slow and fast corners.

1. Inputs
=========

The layouts were copied out of ``build/`` before they were routed again, and
every run below was made on that copy. The inputs are given in the following
table with the first digits of their SHA-256 and the time they were written.
The sources were those of commit 21e988e with the new files added.

==================================================  ============  =====
File (below ``build/``)                             SHA-256       Time
==================================================  ============  =====
``impairment_engine/route/9_final.odb``             878280867b46  22:50
``impairment_engine/final/impairment_engine.v``     91676fbaac9f  22:50
``impairment_engine/final/impairment_engine.spef``  f2145635a65e  22:50
``impairment_engine/final/impairment_engine.gds``   6be6b48cdd69  22:50
``lane_pair/views/lane_pair_slow.lib``              ed2aa435408b  22:49
``lane_pair/views/lane_pair_fast.lib``              1c7b3c13912d  22:49
``statistics/views/statistics_slow.lib``            e93d35ef0bde  22:48
``statistics/views/statistics_fast.lib``            cfd3b348f23c  22:48
==================================================  ============  =====

The make include is not yet part of the Makefile, so the runs named it on the
command line, with the route database, the merged GDS and the partitions'
views held as they were (``-o``), so that make built only the new targets::

    make -f Makefile -f flow/handoff.mk views-impairment_engine top-view-check \
        LAYOUT_CPUS_impairment_engine=4-7 -o build/impairment_engine/route/9_final.odb ...

2. Views
========

The following table lists what ``build/impairment_engine/views`` holds after
the run. Each router session took about 6 s.

====================================  ============================================================
File                                  Content
====================================  ============================================================
``impairment_engine.gds``             the route stage's merged GDS, four ``lane_pair`` and one
                                      ``statistics`` instance with their layouts (the kit's
                                      memories have none and stay empty cells)
``impairment_engine.lef``             abstract, 218.592 by 438.48 um, 3,741 pins
``impairment_engine_CORNER.lib``      timing model of each corner (slow, typical, fast)
``impairment_engine_CORNER.spef``     parasitics extracted in each corner's session
``impairment_engine_CORNER.latency``  mean ``clk`` register arrival that the view states
``impairment_engine.v``               netlist without taps, fillers and decaps
``impairment_engine_func.sdc``        func mode as the routed tree sets it, with the driving cell
``impairment_engine_shift.sdc``       shift mode, likewise
====================================  ============================================================

The LEF was read back with a script of its own and with OpenROAD's LEF
reader. The pins lie as the following table gives, and no signal pin lies off
its edge.

====================================================  =====  ======  =========
Pins                                                  Layer  Edge    Count
====================================================  =====  ======  =========
``desc_*``, ``verdict_*``, AXI, clocks, resets, scan  M4     west    1,563
``bus_in``                                            M5     north   1,088
``bus_out``                                           M5     south   1,088
``VDD``                                               M9     inside  11 straps
``VDD``                                               M8     inside  43 straps
``VSS``                                               M9     inside  11 straps
``VSS``                                               M8     inside  44 straps
====================================================  =====  ======  =========

The router's abstract writer gave the supply pins on M9 alone, the grid's
pin layer, and closed every layer in use with a full obstruction, M8 and M9
included. The views session therefore adds the M8 straps to the supply pins
before the LEF is written and takes the M8 and M9 obstructions out after, so
that the LEF holds obstructions on M1 to M7 only (and on the implant layers).
The session fails if the LEF read back has supply pins on other layers than
M8 and M9 or obstructions above M7. OpenROAD's reader gave::

    master impairment_engine 218.592 x 438.48 class BLOCK pins 3741
    VDD POWER M9 11 M8 43
    VSS GROUND M9 11 M8 44
    obstructions LVTN 1 LVTP 1 RVTN 1 RVTP 1 SLVTN 1 SLVTP 1 M1 1 M2 1 M3 1 M4 1 M5 1 M6 1 M7 1

3. Check against flat timing
============================

``scripts/top_view_check.tcl`` runs in sta, one session for each side and
corner. The flat side reads the top's routed netlist and SPEF with each
partition's routed netlist and SPEF in place, and carries the constraints'
derates and the memories' doubled derate. The view side times the view as the
one instance of a wrapper with the top's ports, with no derate, since the view
is meant to hold them. Both sides get the same constraints: the func mode's
clocks and case analysis, a delay of 0 at every port of the constraints' port
groups against its own clock, no uncertainty and a load of 10 fF. Each port is
then measured from its slacks, once with ideal drivers (as the view is
written) and once with the hand-off SDC's BUFx4 on every input, clocks
included. The measured times are the setup and hold times of an input and the
late and early clock-to-output times of an output, all from the clock's edge
at its port. ``scripts/top_view_table.tcl`` sets the two sides against each
other port by port and fails wherever a view's setup, hold or late time is
smaller than flat, or its early time larger, or where the view leaves a port
untimed that flat timing times. A check took about four minutes, most of
it in the two flat sessions. Four AXI address bits (``axi_awaddr[1:0]``,
``axi_araddr[1:0]``) drive nothing and are untimed on both sides, and
``scan_en`` is held at 0 by case analysis and left out.

4. Runs
=======

4.1 Views as written
--------------------

The first views failed at every output group by 24 to 32 ps at the slow
corner and 13 to 18 ps at the fast one, in both directions::

    slow   ideal   bus_out        late     1088     660.45     630.55     -29.90  bus_out[836]  FAIL
    slow   ideal   bus_out        early    1088     401.16     422.26     -30.84  bus_out[656]  FAIL
    top view check: 76 of the groups' times stated less in the view than flat

Flat clock-to-output times were 1.044 to 1.050 times the view's late arcs and
0.945 to 0.951 times its early ones at every output, so the timing model
leaves the constraints' 5% derates off its clock-to-output arcs. Its setup and
hold arcs hold them, since they matched flat timing within a picosecond where
the top's own registers capture. The views session now scales the late
clock-to-output arcs by 1.05 and the early ones (which the writer marks with
an sdf_cond) by 0.95.

4.2 Derates added
-----------------

With the derates, outputs came within 3.0 ps and most inputs within 1.0 ps.
``bus_in`` hold stayed 7.6 ps short at the slow corner and 4.6 ps at the
fast one, and scan hold 3.7 ps with the driving cell. Both are captured inside
the partitions. The lane pair's ``bus_in[751]`` pin, for example, loads a
23.6 fF wire to a hold buffer inside the partition, which its view lumps into
one pin capacitance, so the top's driver is timed as slower than it is and the
data as later. The views session now adds 5 ps to every late clock-to-output
arc and takes 5 ps from every early one, and adds 2 ps to every setup and
10 ps to every hold arc.

4.3 Derates and margins
-----------------------

The check then passed at every group, corner and driver::

    top view check: 0 of the groups' times stated less in the view than flat

The following tables give, for each port group and time, the worst flat and
view figures with ideal drivers and the least margin of the view over flat
timing, with ideal drivers and with the driving cell (a negative margin is a
fault). The first table is the slow corner.

=============  =====  =====  =======  ==============  =============  ===============  =============  ============
Group          Time   Ports  Flat ps  View ps before  View ps after  Margin before    Derates only   Margin after
=============  =====  =====  =======  ==============  =============  ===============  =============  ============
desc_in        setup  816    -17.80   -17.69          -15.69         0.04 / -0.49     0.04 / -0.49   2.04 / 1.51
desc_in        hold   816    206.88   206.78          216.78         -0.18 / -0.59    -0.18 / -0.59  9.82 / 9.41
verdict_ready  setup  8      175.77   176.29          178.29         0.07 / -0.46     0.07 / -0.46   2.07 / 1.54
verdict_ready  hold   8      214.16   214.01          224.01         -0.15 / -0.32    -0.15 / -0.32  9.85 / 9.68
axi_in         setup  73     -74.18   -74.22          -72.22         -0.07 / -0.19    -0.07 / -0.19  1.93 / 1.81
axi_in         hold   73     236.59   236.56          246.56         -0.06 / -0.49    -0.06 / -0.49  9.94 / 9.51
bus_in         setup  1088   -13.91   -14.08          -12.08         -0.29 / -0.78    -0.29 / -0.78  1.71 / 1.22
bus_in         hold   1088   226.86   221.35          231.35         -7.55 / -7.60    -7.55 / -7.60  2.45 / 2.40
scan_in        setup  24     86.78    86.57           88.57          -0.33 / -0.99    -0.33 / -0.99  1.67 / 1.01
scan_in        hold   24     201.29   201.26          211.26         -1.25 / -3.74    -1.25 / -3.74  8.75 / 6.26
desc_ready     late   8      534.75   509.35          539.81         -25.45 / -25.57  -0.08 / 0.09   4.92 / 5.09
desc_ready     early  8      429.62   451.94          424.34         -23.76 / -24.64  0.24 / -0.36   5.24 / 4.64
verdict_out    late   560    562.89   536.22          568.03         -26.67 / -26.78  -0.16 / 0.02   4.84 / 5.02
verdict_out    early  560    404.56   425.27          399.01         -24.74 / -25.61  0.22 / -0.37   5.22 / 4.63
axi_out        late   41     619.27   590.52          625.05         -28.75 / -28.87  0.25 / 0.53    5.25 / 5.53
axi_out        early  41     412.44   433.79          407.10         -27.83 / -28.29  0.12 / -0.10   5.12 / 4.90
bus_out        late   1088   660.45   630.55          667.07         -29.90 / -30.01  0.11 / 0.30    5.11 / 5.30
bus_out        early  1088   401.16   422.26          396.15         -30.84 / -31.72  -2.43 / -3.02  2.57 / 1.98
scan_out       late   24     676.36   645.10          682.35         -31.26 / -31.38  0.14 / 0.33    5.14 / 5.33
scan_out       early  24     461.71   485.69          456.41         -31.00 / -31.88  -0.82 / -1.43  4.18 / 3.57
=============  =====  =====  =======  ==============  =============  ===============  =============  ============

The second table is the fast corner.

=============  =====  =====  =======  ==============  =============  ===============  =============  ============
Group          Time   Ports  Flat ps  View ps before  View ps after  Margin before    Derates only   Margin after
=============  =====  =====  =======  ==============  =============  ===============  =============  ============
desc_in        setup  816    -46.21   -46.22          -44.22         -0.02 / -0.30    -0.02 / -0.30  1.98 / 1.70
desc_in        hold   816    135.08   134.98          144.98         -0.13 / -0.29    -0.13 / -0.29  9.87 / 9.71
verdict_ready  setup  8      76.28    76.59           78.59          0.01 / -0.26     0.01 / -0.26   2.01 / 1.74
verdict_ready  hold   8      131.79   131.73          141.73         -0.06 / -0.11    -0.06 / -0.11  9.94 / 9.89
axi_in         setup  73     -53.53   -53.49          -51.49         0.01 / -0.04     0.01 / -0.04   2.01 / 1.96
axi_in         hold   73     132.45   132.40          142.40         -0.07 / -0.27    -0.07 / -0.27  9.93 / 9.73
bus_in         setup  1088   -41.84   -41.94          -39.94         -0.18 / -0.44    -0.18 / -0.44  1.82 / 1.56
bus_in         hold   1088   138.47   135.52          145.52         -4.64 / -4.64    -4.64 / -4.64  5.36 / 5.36
scan_in        setup  24     10.82    10.68           12.68          -0.25 / -0.25    -0.25 / -0.25  1.75 / 1.75
scan_in        hold   24     129.09   128.97          138.97         -0.48 / -2.73    -0.48 / -2.73  9.52 / 7.27
desc_ready     late   8      284.79   271.28          289.84         -13.54 / -13.56  -0.09 / 0.01   4.91 / 5.01
desc_ready     early  8      238.83   251.35          233.78         -13.00 / -13.39  0.04 / -0.24   5.04 / 4.76
verdict_out    late   560    300.17   285.93          305.23         -14.24 / -14.25  -0.10 / 0.00   4.90 / 5.00
verdict_out    early  560    225.61   237.34          220.47         -13.53 / -13.92  -0.04 / -0.33  4.96 / 4.67
axi_out        late   41     313.20   298.38          318.29         -14.82 / -14.85  -0.04 / 0.04   4.96 / 5.04
axi_out        early  41     217.43   228.70          212.26         -14.08 / -14.30  0.14 / 0.03    5.14 / 5.03
bus_out        late   1088   365.13   348.42          370.84         -16.71 / -16.73  0.18 / 0.28    5.18 / 5.28
bus_out        early  1088   229.72   241.82          224.73         -17.35 / -17.74  -1.28 / -1.57  3.72 / 3.43
scan_out       late   24     389.55   372.22          395.83         -17.99 / -18.01  0.04 / 0.12    5.04 / 5.12
scan_out       early  24     256.23   269.64          251.15         -17.83 / -18.22  -0.38 / -0.66  4.62 / 4.34
=============  =====  =====  =======  ==============  =============  ===============  =============  ============

Setup and hold times are negative or small where the clock reaches the
capturing registers later than the data. The AXI inputs' setup times count
from the 2 ns period of ``axi_clk``.

4.4 Failing input
-----------------

The check was run once on a copy of the final views in which the late
clock-to-output arc of ``verdict_valid[2]`` in the slow view (both its
``cell_rise`` and ``cell_fall`` tables) was made 20 ps smaller. It failed at
that port alone, although the group's worst view figure still lay above flat
timing::

    slow   driven  verdict_out    late      560     573.94     579.26     -14.61  verdict_valid[2]  FAIL
    slow   ideal   verdict_out    late      560     562.89     568.03     -14.79  verdict_valid[2]  FAIL
    top view check: 2 of the groups' times stated less in the view than flat
    make: *** [flow/handoff.mk:53: top-view-check] Error 1

The table step also failed, as it should, when it was given a folder without
records.

5. Final layouts
================

The check was run again on the final layouts (run A8 of
``runs/closure_first.rst``), after the setup margin of the views was raised
from 2 ps to 5 ps, because on run A6 the slow view stated a setup time at
``scan_in[17]`` 0.02 ps below flat timing with the driving cell. The least
margin of view over flat timing for each group, time and corner, the worse
of the two drive conditions, is given in the following table.

=======  ==============  =====  ======  =========  =========  ==========  ================
Corner   Group           Time    Ports    Flat ps    View ps   Margin ps  Least at
=======  ==============  =====  ======  =========  =========  ==========  ================
fast     axi_in          hold       73     145.28     155.20        9.61  axi_wdata[17]
fast     axi_in          setup      73     -72.04     -67.09        4.93  axi_wstrb[2]
fast     axi_out         early      41     234.19     229.18        4.99  axi_rdata[1]
fast     axi_out         late       41     314.88     319.89        4.97  axi_rdata[11]
fast     bus_in          hold     1088     112.65     121.88        9.11  bus_in[841]
fast     bus_in          setup    1088     -31.75     -27.12        4.40  bus_in[51]
fast     bus_out         early    1088     269.42     264.82        4.47  bus_out[976]
fast     bus_out         late     1088     364.61     369.88        5.06  bus_out[1032]
fast     desc_in         hold      816     143.61     153.74        9.86  desc_flow[37]
fast     desc_in         setup     816     -58.08     -53.58        4.41  desc_arrival[138]
fast     desc_ready      early       8     242.85     238.33        4.50  desc_ready[1]
fast     desc_ready      late        8     287.23     292.33        5.09  desc_ready[4]
fast     scan_in         hold       24     136.99     146.86        8.06  scan_in[15]
fast     scan_in         setup      24      -5.85      -1.11        4.34  scan_in[19]
fast     scan_out        early      24     247.68     242.53        4.30  scan_out[18]
fast     scan_out        late       24     392.93     397.67        4.74  scan_out[15]
fast     verdict_out     early     560     236.06     231.54        4.43  verdict_release[80]
fast     verdict_out     late      560     304.18     309.36        5.01  verdict_handle[112]
fast     verdict_ready   hold        8     133.32     143.27        9.95  verdict_ready[7]
fast     verdict_ready   setup       8      68.09      75.67        4.47  verdict_ready[1]
slow     axi_in          hold       73     254.19     264.11        9.32  axi_wdata[17]
slow     axi_in          setup      73    -100.34     -95.46        4.87  axi_araddr[17]
slow     axi_out         early      41     444.26     439.25        4.93  axi_rdata[2]
slow     axi_out         late       41     623.00     628.58        5.52  axi_rdata[18]
slow     bus_in          hold     1088     168.61     176.67        7.75  bus_in[54]
slow     bus_in          setup    1088      21.90      26.58        4.02  bus_in[653]
slow     bus_out         early    1088     481.80     477.64        4.07  bus_out[976]
slow     bus_out         late     1088     646.21     651.39        5.18  bus_out[254]
slow     desc_in         hold      816     220.10     229.99        9.30  desc_flow[37]
slow     desc_in         setup     816     -49.05     -44.96        4.02  desc_arrival[381]
slow     desc_ready      early       8     438.67     434.47        4.20  desc_ready[7]
slow     desc_ready      late        8     537.40     542.53        5.13  desc_ready[2]
slow     scan_in         hold       24     226.79     236.60        7.57  scan_in[15]
slow     scan_in         setup      24      51.32      55.62        3.91  scan_in[19]
slow     scan_out        early      24     478.56     473.43        4.15  scan_out[18]
slow     scan_out        late       24     705.97     711.87        4.92  scan_out[7]
slow     verdict_out     early     560     422.81     418.28        4.12  verdict_release[310]
slow     verdict_out     late      560     571.45     576.70        4.99  verdict_release[253]
slow     verdict_ready   hold        8     226.01     235.97        9.75  verdict_ready[3]
slow     verdict_ready   setup       8     163.10     173.23        4.06  verdict_ready[2]
=======  ==============  =====  ======  =========  =========  ==========  ================

.. code-block:: text

   top view check: 0 of the groups' times stated less in the view than flat

6. Not checked
==============

- The typical view is written but not compared, because flat timing runs at
  the slow and fast corners only.
- The views are of the func mode. The shift SDC is written, but there is no
  shift-mode timing view, and ``scan_en`` has no arcs in the func view.
- Only the setup, hold and clock-to-output arcs were compared, at two input
  drives and one output load. The clock tree path arcs, the pulse width and
  period arcs, the reset pins, the output transitions and the pin
  capacitances were not. The ``clk`` tree path states the mean register
  arrival with the driving cell, while ``axi_clk`` keeps the model's own
  table, which has no driving cell.
- The margins rest on this one layout. A new layout can need more, which the
  check will show.
- All timing through the partitions rests on the memories' typical-only
  views and is an estimate. The Liberty files say so in a comment, and also
  that their arcs hold the block's derates, so that the chip must not derate
  the cell again.
- The LEF has no antenna figures. Neither the GDS nor the LEF was run through
  DRC or LVS here, and the sign-off command was not run.
- The make rules were run with the route database, the merged GDS and the
  partitions' views held by ``-o``, so their digest chain from a clean
  checkout was not exercised.
