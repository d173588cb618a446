===========================================
Lane pair: first route to GDS and sign-off
===========================================

The lane pair was taken from its placed database through clock tree, global
route, detailed route and fill to a GDS and its hand-off views, with
``make views-lane_pair``. Every stage reads the slow and fast corners
together, and the extracted timing at the end reads one SPEF for each.

1. Clock tree
=============

The memories' clock pins were taken off ``clk`` before the tree was built
and hung on the register tree afterwards, each behind a BUFx12 fed from the
net of its nearest leaf buffer. Clock wires were estimated on M5. The final
tree has 504 LVT buffers with at most 20 sinks a leaf.

The first memory hook-up copied the nearest leaf buffer. That gave a memory
clock pin a slew of 67.8 ps at the slow corner, over the limit of 60 ps,
because a memory clock pin loads as much as 40 register pins. It also fed
the loss-profile table from a leaf behind a clock gate. The hook-up now
takes a stronger buffer and only leaves that reach ``clk`` through buffers
alone::

    clock final: late  arrival_mean_ps  205.5 min  199.9 max  220.4 spread  20.5
    clock final: late  port_registers 1821 farthest_from_mean_ps   7.3
    clock final: late  clock_pin_slew_ps  36.4 at u_bus_station.bus_out[843]$_DFF_P_/CLK

2. Hold repair
==============

Every input is timed from a zero minimum delay at the mean clock arrival,
so all 1,821 port registers missed hold by 30 to 65 ps once the tree was
built. With buffers alone, repair stopped at its default cap of 20% of the
cells and left hold at -19.2 ps. Freeing the kit's delay cells
(HB1 to HB4, which the platform bars with all weak cells) and raising the
cap to 40% closed hold. A buffer on the input ports, which sign-off also
asks for, then halved the hold cells, as the following table shows. The
bus inputs later lost their port buffers again (section 3), and their hold
cells returned.

========================================  ==========  ==========  ===========
Tree stage, after repair                  Hold cells  Slow hold   Fast hold
========================================  ==========  ==========  ===========
buffers only, cap 20%                     3,833       -19.2 ps    -7.0 ps
delay cells, cap 40%                      2,282       26.6 ps     10.0 ps
delay cells and input port buffers        1,138       16.0 ps     10.0 ps
========================================  ==========  ==========  ===========

3. Static IR drop
=================

The first whole sign-off passed every layout check but ``ir``, whose
partition share is 1% of the supply::

    fail drop/VDD: 7.5253 % (at most 1), 52.7 mV at input3033 (52.407, 100.17)
    fail drop/VSS: 6.7151 % (at most 1), 47 mV at input3034 (52.407, 99.9)

The drop sat in the rows along the north edge. All 1,088 bus port buffers
stood there and drove each bit's wire to its station flop, the top M6
strap was cut short by port A's flow-state memory, which stood flush with
the edge, and the rows above the last full M6 strap were 10 um deep. Three
changes followed, each judged by ``--only ir``, as the following table
shows.

=============================================================  ==========  ==========
Layout                                                         VDD drop    VSS drop
=============================================================  ==========  ==========
first: M6 pitch 10.8 um, memories flush with the edges         7.53%       6.72%
M6 pitch 5.4 um, flow-state memories 5.4 um in from the edges  2.13%       1.82%
first and last M6 pairs about 1 um inside the core             1.56%       1.36%
no port buffers on the bus (hold cells at the flops instead)   1.36%       1.26%
flow-state memories centred between two M5 straps              under 1%    1.18%
=============================================================  ==========  ==========

The last drop lies above the loss-profile table (77.7, 62.1 um), where the
M5 straps are cut over the table. The M5 strap pitch of 10.8 um is the
remaining lever. Halving it moves the bus pin columns, which are placed
between the M5 straps, so the top level must follow, and that change was
not made in this run.

4. Routing and results
======================

Global route on M2 to M6 at an adjustment of 0.15 ended with no overflow
(M5 42%, M3 39%). Detailed routing and the router's check after fill left
no violation. The figures of the last layout, on extracted parasitics, are
listed in the following table.

=======================================  ==================
Figure                                   Value
=======================================  ==================
Setup WNS, slow / fast                   +56.3 / +253.9 ps
Hold worst, slow / fast                  +23.3 / +2.9 ps
TNS, setup and hold, both corners        0
Global route overflow                    0
Router violations                        0
Cells (no fill or taps)                  20,270
Delay cells (HB) in the layout           2,951
SLVT share                               2.4%
Design area, utilization                 7,307 um2, 57%
Clock latency mean, slow / fast          190.7 / 107.9 ps
Register arrival spread, slow            20.5 ps
=======================================  ==================

Sign-off read setup +69.3 ps and hold +6.9 ps on this layout (``--only
ir,slack``). Fast-corner hold is the thin figure: the bus bits now reach
their flops through the routed wire from the north edge, and detailed
routing took 7 ps of the 10 ps margin that repair left.

5. Sign-off
===========

The layout checks between layouts (``--only slack,electrical,clocks``)
first failed ``electrical``::

    fail port_buffers: 7 ports meet logic with no buffer or pad between:
         acc_valid[0], acc_valid[1], hold_valid[0], hold_valid[1], tw_target[0] and 2 more

The input port buffers cured it. The first whole run of statistics then
failed ``lvs`` on n-wells without a tap in the channels between its
memories, because fill had left out the pin bands' partial blockages. The
final stage now removes those blockages before fill, and ``--only lvs``
passed here too. The first whole run of the lane pair failed ``ir`` as
above, ``structure`` on the unread input ``tw_addr[8]`` (the RTL reads
eight address bits at 256 flows), and ``record``, which asks for a
committed row in runs/signoff.csv. The whole run on the final layout ended
the same way, with 25 checks passed, ``ir`` at 1.18% on VSS only, and
``drc``, ``lvs``, ``routing``, ``slack`` and ``clocks`` passed. Excerpts of
every run are in ``lane_pair_signoff_first.txt``.
