.. ============================================================================
.. impairment_engine_route_first.rst : first top-level route to GDS
.. ============================================================================

=================================================
Top level: first route to GDS and flat timing
=================================================

The top level was taken from its placed database through clock tree, global
route, detailed route and fill to a DEF, a GDS with four instances of the one
lane pair layout and one statistics layout, and parasitics, with
``make route-impairment_engine``. Every stage after placement reads the slow
and fast corners together. The run was made first on the partitions' placed
abstracts, then on their routed views (``TOP_PARTITION_VIEWS = views`` in
``flow/flow.mk``).

1. Clock tree on the placed abstracts
=====================================

The placed abstracts have ideal clocks inside. Each lane pair's ``clk`` pin
loads 2.26 pF and states no insertion delay, so the tree builder balanced
4,341 top registers against pins with a 2.2 ns slew. It built chains of up to
48 buffers and a latency of 966 to 1,325 ps, with a skew of 360 ps and a
slew of 2.18 ns at a register::

    timing tree: slow  setup_ps  -912.4 setup_tns_ps -487601.2 hold_ps -1007.5

Timing on these views tells nothing of the top, so only the mechanics of the
stages were judged on them. The ``axi_clk`` tree came out 960 ps ahead of the
``clk`` registers that it exchanges data with. The tree step now puts buffers
in front of the ``axi_clk`` root until the two means lie within 10 ps at the
slow corner.

2. Detailed route on the placed abstracts
=========================================

Hold repair on the placed abstracts put 4,539 delay cells and 1,200 buffers on
the bus nets in the channel between lane pairs 0 and 1, under 1,088 M5 bus
wires. Global route showed no overflow, but detailed routing stopped with
2,252 violations after seven rounds, all in that channel (887 end-of-line
keep-outs, 649 shorts). With the bus nets between lane pairs set dont_touch,
because each lane pair's own budget holds their setup and hold, the same route
closed with no violation (section 4 gives how far that holds).

3. Routed views
===============

On the routed views (insertion delay 147 ps for a lane pair, 152 ps for
statistics, slow corner) the clock and repair steps closed at both corners.
The first sign-off check between layouts asked for a buffer on every port, so
the placement now buffers each port with an LVT BUFx3, where the repair's own
choice was an SLVT cell on 3,700 ports. The first tree was bounded in skew by
an option that only the installed router has. The tree is now built with
OpenROAD's own options (LVT buffers, clusters of 20 sinks over at most
20 um), which gave a sharper clock and less port skew, as the following
table shows.

==========================================  ===============  ================
Figure, slow corner                         Skew-bounded     OpenROAD options
==========================================  ===============  ================
clk latency at top registers, mean          290.7 ps         259.3 ps
Top register arrivals                       283 to 300 ps    254 to 275 ps
Partitions, pin arrival and view delay      289 to 297 ps    268 to 280 ps
Port register farthest from mean, late      25.1 ps          14.3 ps
Clock pin slew, worst                       51.8 ps          38.6 ps
Setup / hold after extraction               +11.9 / +19.2    +59.6 / +11.4
==========================================  ===============  ================

4. Hold after extraction
========================

The lane pair's views changed four more times while the top was routed (its
M6 supply pins, its netlist and its insertion delay), and the top was routed
again on each. On the views of 19:13 the extracted hold at the fast corner
missed by 0.98 ps on bus bits from lane pair 2 into lane pair 3, which were
dont_touch. Those nets are now bare only through placement and setup repair,
and hold repair may give them delay cells. Hold then missed by 0.83 ps on
``bus_in[823]`` into lane pair 0, a port path on which extraction read 11 ps
less hold than the global routes, so the repair on the global routes now
keeps 20 ps of hold in hand. That closed hold, but flat timing then failed
the same path by 132.7 ps at the slow corner: the new delay cell (HB1) drove
the lane pair's 100 um input wire, which its view hides, in 264 ps. Each
partition input that a delay cell drives now gets a BUFx4 in front of its
pin, the driver that the partitions were closed with (1,267 pins).

==============================================  ==========  =========  ===========
Layout                                          Fast hold   Hold TNS   Flat setup
==============================================  ==========  =========  ===========
Bus nets dont_touch, hold margin 10 ps          -1.0 ps     -7.0 ps    not run
Bus nets free for hold repair                   -0.8 ps     -0.8 ps    not run
Route hold margin 20 ps                         +10.2 ps    0          -132.7 ps
Partition inputs buffered after delay cells     +12.2 ps    0          see below
==============================================  ==========  =========  ===========

5. Power grid
=============

The last whole sign-off run (``runs/impairment_engine_signoff_first.txt``)
failed the static drop, 2.29% on VDD and 2.33% on VSS against the top's share
of 2%, at the middle of statistics, whose own run states 51.1 mW. Rerunning
the sign-off's own drop script with one layer's resistance cut to a quarter
showed where the drop lies: 1.86% for M7, 1.84% for M8, 2.19% for V6 and no
change for M9, which feeds the net along its length. The M8 rails now stand
20 um apart and the M7 straps 5.4 um apart, half the spans before.

6. Results
==========

The figures of the last layout, with the grid of section 5, on the partition
views of 19:27 and on extracted parasitics, are listed in the following
table.

==========================================  ===========================
Figure                                      Value
==========================================  ===========================
Setup WNS, slow / fast                      +24.8 / +233.6 ps
Hold worst, slow / fast                     +31.7 / +15.4 ps
TNS, setup and hold, both corners           0
Global route overflow                       0 (M5 15.9%, M3 14.0%)
Router violations, after route and fill     0
Cells (no fill or taps)                     28,223
Delay cells (HB)                            6,866
SLVT share                                  3.3%
clk latency at top registers, slow / fast   272.2 / 156.6 ps
Top register arrivals, slow                 266.3 to 286.5 ps
Partitions, pin arrival and view delay      279.9 to 290.0 ps (slow)
axi_clk against exchange registers          +17.4 ps slow, -0.9 ps fast
Port register farthest from mean, late      22.6 ps
Clock pin slew, worst                       39.0 ps
==========================================  ===========================

Every input is timed from a zero minimum delay at the mean clock arrival, so
each input path needs about 40 ps of delay, and a quarter to a third of the
top's cells are delay cells (6,866 to 11,844 over the last layouts).

The top's GDS files up to 19:12 held empty lane_pair and statistics
cells. The merge named the partitions' LEF files by relative paths, which the
reader looks up beside the DEF; finding none, it made empty cells with a
warning only. The rule now passes full paths and stops on that warning, and
the GDS holds as many shapes in each partition cell as the partition's own
file does (205,609 and 158,839 on the last layout).

7. Flat timing
==============

``make flat-timing`` times the routed top with each partition's routed
netlist and SPEF in place (``read_spef -path``), one session for each corner
and mode, and writes a table for each port group of every instance to
``build/flat_timing``. It stops on a missing file, an instance left unlinked
and a loaded net without parasitics, and was seen to fail on each of the
three (the excerpt has them). The last one read::

    Error: flat_timing.tcl, 135 flat timing: 14645 loaded nets carry no parasitics, such as u_statistics/_000319303654_/Y

On the last layout every boundary path meets setup and hold at both corners
and in both modes, with at least +29.4 ps of setup (lane pair ``scan_in``,
slow) and +19.1 ps of hold (``bus_in``, shift). The partitions' registers
arrive later in the flat design than their views state: the top's registers
average 293.1 ps (late, slow), the lane pairs 347.2 to 353.6 ps and
statistics 353.9 ps. The top tree balances the views' insertion delay, so the
gap comes from the views, which state less than the partitions' mean
register latency. The gap also moves the flat mean clock arrival, from which
the port budgets count, so that a top port path fails flat by 25.7 ps
(``verdict_ready[3]`` to the verdict FIFO) while it passes on the views. Two
budgets are passed at the pin on their worst path, each with positive flat
slack: ``bus_in`` (747 ps against 600, behind the port's delay cells) and
``scan_in`` (678 and 664 ps against 400 and 500, where the top's own budget
is 500). The excerpt is in ``runs/impairment_engine_flat_timing_first.txt``.

8. Not checked
==============

The partitions were rebuilt while the top was routed, six times for the
lane pair. Each top layout was routed on the views of its start, and the
sign-off runs of the earlier layouts compared the top against newer partition
layouts (see ``runs/impairment_engine_signoff_first.txt``). The last layout,
with the grid of section 5, was judged only by ``--only ir,slack`` (drop
1.19% on VDD and 0.96% on VSS, setup +33.5 ps, hold +16.8 ps), because a
whole run did not fit before the end of the session. In every drop analysis
the lane pairs counted 0 W, since no whole run of theirs had judged the GDS
in use.
