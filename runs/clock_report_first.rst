.. ============================================================================
.. clock_report_first.rst : first runs of the clock report
.. ============================================================================

===========================
Clock report: first runs
===========================

The clock report (``scripts/clock_report.tcl``, target ``clock-report`` in
``scripts/clock_checks.mk``) measures the routed clock trees of every level
at the slow and fast corners, in the func and shift modes. Each level,
corner and mode is one router session on ``build/LEVEL/route/9_final.odb``
with that level's extracted SPEF, with one corner's libraries loaded. The
arrival at a clock pin is the rising-edge arrival midway between early and
late, as the constraints' mean takes it. Registers, memories, clock gates
and, at the top, the partitions' clock pins are reported apart. Port
registers are the registers in the fanout of a timed input or the fanin of
a timed output, and their distance is taken from the constraints' mean of
their clock, from which the port budgets count. At the top each partition's
clock pin arrival plus the insertion delay of its routed view (or of its
latency record, where one is written) is set against the mean arrival of
the top's ``clk`` registers.

The report sets no limit. It fails when a file, corner, mode or session is
missing, when a SPEF does not read cleanly, when a loaded net has no
parasitics, when a latency record cannot be read, and when a clock pin has
no clock arrival in func mode.

1. Inputs
=========

The partitions and the top were routed again while the report was written,
so two sets of layouts were copied out of ``build/`` and measured, and
``CLOCK_BUILD`` named the copy. Layout A has views without a latency
record, and layout B has the views that state the partitions' register
latency in a record beside each view. The files are given in the following
table with the first digits of their SHA-256 and the time they were
written.

==================================================  ==================  ==================
File (below ``build/``)                             Layout A            Layout B
==================================================  ==================  ==================
``lane_pair/route/9_final.odb``                     d247341f2351 19:27  8a0d5e649e9d 22:07
``lane_pair/views/lane_pair_slow.spef``             482ce50192db 19:27  eedf38eb9c3d 22:08
``lane_pair/views/lane_pair_fast.spef``             419bb508ff70 19:27  5bb50f70be2c 22:08
``lane_pair/views/lane_pair_slow.lib``              252ea7a0a5e7 19:27  ec020f278a13 22:08
``lane_pair/views/lane_pair_fast.lib``              c825ebab44cc 19:27  431db1ea36f1 22:08
``lane_pair/views/lane_pair_slow.latency``          none                246e08ac890c 22:08
``lane_pair/views/lane_pair_fast.latency``          none                cb0c8bfedf4b 22:08
``statistics/route/9_final.odb``                    c0cbf432f485 21:05  c0cbf432f485 21:05
``statistics/views/statistics_slow.spef``           67f99e2ef2d7 21:05  67f99e2ef2d7 21:05
``statistics/views/statistics_fast.spef``           caf36bcae523 21:05  caf36bcae523 21:05
``statistics/views/statistics_slow.lib``            4417ef2d08e2 21:05  c4c1bff4a49e 22:08
``statistics/views/statistics_fast.lib``            2d4613060c96 21:05  370177904455 22:09
``statistics/views/statistics_slow.latency``        none                798c702623ee 22:08
``statistics/views/statistics_fast.latency``        none                46dcd1e066e8 22:09
``impairment_engine/route/9_final.odb``             48942acca102 21:06  76475e3f82d3 22:09
``impairment_engine/final/impairment_engine.spef``  b7c4a363c74b 21:06  7701366fec55 22:09
==================================================  ==================  ==================

The make include is not yet part of the Makefile, so both runs were made
with it named on the command line::

    make -f Makefile -f scripts/clock_checks.mk clock-report CLOCK_BUILD=COPY CLOCK_CPUS=11-14

2. Failing run
==============

The check was first run on a copy of layout B with four faults, one for
each kind of input, as the following table gives.

=========================================== ==============================================================
File                                        Fault
=========================================== ==============================================================
``lane_pair_slow.spef``                     cut before the 20,000th of 22,916 nets, at a net boundary
``statistics_fast.spef``                    cut after 14,000,000 of 28,321,944 bytes, inside a net
``lane_pair_fast.lib``                      removed
``statistics_slow.latency``                 first line removed
=========================================== ==============================================================

Eight of the twelve sessions failed and the summary failed on their missing
rows, with exit status 2 from make. The lines were as follows, with the
copy's folder written as COPY::

    Error: clock_report.tcl, 291 clock report lane_pair slow func: 2917 loaded nets carry no parasitics, such as _330927787748_/Y
    clock report lane_pair slow func FAIL: build/clock_report/lane_pair_slow_func.log
    Error: clock_report.tcl, 254 clock report statistics fast func: COPY/statistics/views/statistics_fast.spef does not read:
        [ERROR STA-1670] COPY/statistics/views/statistics_fast.spef line 510360, syntax error at the end of the file.
    clock report statistics fast func FAIL: build/clock_report/statistics_fast_func.log
    Error: clock_report.tcl, 553 clock report: no register latency on the first line of COPY/statistics/views/statistics_slow.latency
    clock report impairment_engine slow func FAIL: build/clock_report/impairment_engine_slow_func.log
    Error: clock_report.tcl, 199 clock report impairment_engine fast func: no file COPY/lane_pair/views/lane_pair_fast.lib
    clock report impairment_engine fast func FAIL: build/clock_report/impairment_engine_fast_func.log
    clock report FAIL: no measurement of lane_pair_slow_func, lane_pair_slow_shift, statistics_fast_func, statistics_fast_shift,
        impairment_engine_slow_func, impairment_engine_slow_shift, impairment_engine_fast_func, impairment_engine_fast_shift

The SPEF cut at a net boundary reads without a message, and only the
annotation check finds it. Its first unannotated driver in the same run on
layout A was a clock buffer (``clkbuf_0__001941742399_/Y``).

3. Passing runs
===============

Both layouts then passed, each in about 20 s for the twelve sessions. The
figures of layout B are given in the following table, in ps. The shift
mode gave exactly the func mode's figures at every level, because the clock
network holds no cell that the mode changes.

=========== ======== ====== ===== ========= ======= ======= ======= ====== ========= ======== ==========
Level       Clock    Corner Mode  Registers Min     Mean    Max     Spread Port regs Port     Port from
                                                                                     spread   mean
=========== ======== ====== ===== ========= ======= ======= ======= ====== ========= ======== ==========
lane pair   clk      slow   func  5,391     164.7   178.5   194.0   29.3   1,822     27.4     14.1
lane pair   clk      slow   shift 5,391     164.7   178.5   194.0   29.3   1,822     27.4     14.1
lane pair   clk      fast   func  5,391     90.4    101.8   114.3   23.9   1,822     21.5     12.4
lane pair   clk      fast   shift 5,391     90.4    101.8   114.3   23.9   1,822     21.5     12.4
statistics  clk      slow   func  2,876     185.3   204.4   223.8   38.5   257       36.2     18.7
statistics  clk      slow   shift 2,876     185.3   204.4   223.8   38.5   257       36.2     18.7
statistics  clk      fast   func  2,876     107.2   122.3   141.3   34.0   257       30.7     19.0
statistics  clk      fast   shift 2,876     107.2   122.3   141.3   34.0   257       30.7     19.0
top         clk      slow   func  4,341     315.1   325.8   333.0   17.8   3,137     16.8     10.3
top         clk      slow   shift 4,341     315.1   325.8   333.0   17.8   3,137     16.8     10.3
top         clk      fast   func  4,341     180.2   188.9   195.7   15.4   3,137     14.2     8.2
top         clk      fast   shift 4,341     180.2   188.9   195.7   15.4   3,137     14.2     8.2
top         axi_clk  slow   func  413       306.4   322.6   328.7   22.2   115       22.1     16.0
top         axi_clk  slow   shift 413       306.4   322.6   328.7   22.2   115       22.1     16.0
top         axi_clk  fast   func  413       164.4   172.5   175.9   11.5   115       11.5     8.1
top         axi_clk  fast   shift 413       164.4   172.5   175.9   11.5   115       11.5     8.1
=========== ======== ====== ===== ========= ======= ======= ======= ====== ========= ======== ==========

Memories and clock gates stand apart in the tables in ``build/clock_report``.
At the slow corner the lane pair's five memory clock pins arrive at 173.3
to 188.4 ps and its 65 clock gates at 89.4 to 134.3 ps. The router's own
mean in the constraints takes the memories in, because the kit's memory
views are not marked as macros, and it differs from the registers' mean by
at most 0.02 ps.

4. Partitions against the top
=============================

The balance of the partitions against the top's ``clk`` registers at the
slow corner, func mode, is given in the following table for both layouts.
The view figure is the mean of the view's min and max clock tree path at
the pin's slew, or the record where one exists. The measured figure takes
the partition's own mean register arrival from its session of the same
corner and mode in place of the view.

================= ========== =========== ============== ========== =========== ==============
Instance          A: pin ps  A: view ps  A: by view,    B: pin ps  B: view ps  B: by view,
                                         measured ps                           measured ps
================= ========== =========== ============== ========== =========== ==============
u_lane_pair_0     145.7      129.0       -25.2, +36.5   152.8      193.1       +20.1, +5.5
u_lane_pair_1     147.7      129.7       -22.5, +38.5   151.0      193.1       +18.2, +3.6
u_lane_pair_2     154.9      129.1       -15.9, +45.8   153.5      193.1       +20.7, +6.1
u_lane_pair_3     153.3      128.7       -17.9, +44.2   153.2      193.1       +20.4, +5.8
u_statistics      111.0      129.7       -59.2, +15.6   116.0      221.8       +11.9, -5.4
================= ========== =========== ============== ========== =========== ==============

Layout A's views stated about 129 ps at the slow corner against the
partitions' measured means of 190.7 ps (lane pair) and 204.4 ps
(statistics), so the top's tree, balanced against the views, left the lane
pairs' registers 36 to 46 ps after the top's. Layout B's records state the
mean of the late arrivals (193.1 ps for the lane pair), while the
constraints' mean, midway between early and late, is 178.5 ps. The late
mean is 14.6 ps higher at the slow corner and 7.7 ps at the fast corner,
so the views now overstate the partitions' latency by that much. The
measured balance of layout B is within 6.1 ps at the slow corner and 5.0 ps
at the fast corner.

5. Not checked
==============

The rule on a clock pin without a clock arrival in func mode was not seen
to fail, because no bad input for it was made. The partitions' own means
are taken with their constraints' driving cell on ``clk``, which gives a
clock slew of about 31 ps at the pin, where the top's tree gives about
22 ps. The top has one SPEF for both corners, as its flow writes it. The
measured balance was not compared with flat timing, which was running on
other files at the time. Every figure rests on the memories' typical-only
views for their clock pin loads.
