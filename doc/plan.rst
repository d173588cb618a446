=====================
Headsail-IMP plan
=====================

1. Design
=========

Headsail-IMP is the impairment engine of an eight-port 200GbE network
emulator, built in ASAP7 at 1.0 GHz. For every packet descriptor it decides
whether the packet is lost and when it is released, and it keeps per-flow
statistics. What is seen at its ports and registers is given in the Interface
specification. This plan gives the implementation, with its floorplan and
clocking.

The design has two levels. The top level, ``impairment_engine``, holds four
instances of the hardened partition ``lane_pair`` (two ports each), one
instance of the hardened partition ``statistics``, and its own logic. A port
accepts at most one descriptor per 3-cycle slot, which is 333 Mpps against the
297.6 Mpps of minimum-size 200GbE frames. Table writes have a cycle of their
own in every slot, so they never take a descriptor slot.

2. Partitions
=============

The levels and their contents are listed in the following table. Cell counts
are estimates and will be replaced by the first synthesis. The macro counts
hold at ``FLOWS_PER_PORT = 256``. At 128 flows the flow-state and counter
memories keep one macro per port with the top address bit tied to 0, and at
512 flows they take two.

============= ============================ ====== ============ ===============================================
Level         Instances                    Count  Cells (est.) Macros per instance
============= ============================ ====== ============ ===============================================
lane pair     ``u_lane_pair_0`` (north)    4      22,000       2 x fakeram7_256x34 (flow state, one per port),
              to ``u_lane_pair_3``                             1 x fakeram7_128x64 (loss profiles),
              (south)                                          2 x fakeram_256x128 (delay tables 0 and 1)
statistics    ``u_statistics``             1      18,000       8 x fakeram_256x128 (counter banks, one per port)
top           ``impairment_engine``        1      12,000       none
============= ============================ ====== ============ ===============================================

Port A of lane pair k is port 2k and port B is port 2k+1. All four lane pairs
use one netlist, one layout, one constraint file and one set of port budgets,
and are placed in orientation R0. The top holds the AXI4-Lite slave, the
descriptor accept logic and verdict FIFOs of the eight ports, the table-write
fan-out, the counter command path and the reset synchronizers. Macros are
instantiated only through the wrappers ``sram_256x34``, ``sram_128x64`` and
``sram_256x128``.

The signals between the levels are listed in the following table, with their
counts per instance at 256 flows.

============================= ============= ===================== =======
Signals                       From          To                    Wires
============================= ============= ===================== =======
accepted descriptors (acc_*)  top           lane pair, west       204
hold requests (hold_*)        top           lane pair, west       98
port_open, port_floor         lane pair     top                   98
verdicts (vrd_*)              lane pair     top                   140
table writes (tw_*)           top           lane pair, west       141
events (evt_*)                lane pair     statistics            50
counter commands (cnt_req_*)  top           statistics            17
counter responses, ready      statistics    top                   34
bus                           north         south                 1,088
============================= ============= ===================== =======

3. Clocks, resets and modes
===========================

``clk`` (1.0 GHz) clocks the lane pairs, statistics and the core side of the
top. ``axi_clk`` (500 MHz) clocks only the AXI4-Lite slave in the top. The
chip's clock generator divides ``axi_clk`` from the core clock and also clocks
the AXI master, and the block requires that every ``axi_clk`` rising edge
coincides with every second ``clk`` rising edge at the pins, within 25 ps at
every corner. The constraints therefore define both clocks at their ports, in
phase, and time every path between them as a synchronous path with no
synchronizer. The 25 ps is added to the setup and hold uncertainty of every
path between the two clocks in both directions (55 ps setup and 33 ps hold,
against 30 ps and 8 ps within a clock).

Each domain has its own reset. ``rst_n`` and ``axi_rst_n`` are asynchronous at
the pins, and each enters a plain two-stage synchronizer (``sync_2ff``) in
its own domain, with no asynchronous clear or set. Both edges of each reset
are therefore synchronized, and the synchronizer outputs are timed as
ordinary paths. The four synchronizer flops are the only flops without scan.
Every other flop uses synchronous reset, because the ASAP7 scan flop (SDFH)
has no reset pin.

The synchronized core reset is registered once in the top (``core_rst``) and
once more at the input of each partition, so every slot counter in the design
leaves reset in the same cycle. The top's own slot counter takes a copy
delayed by the same stage. The minimum reset lengths (16 ``clk`` cycles for
``rst_n`` and 8 ``axi_clk`` cycles for ``axi_rst_n``) cover the two
synchronizer stages, the two distribution stages, and the deepest pipeline
or handshake that each reset must clear.

The reset windows of the specification follow from these stages. Counting
the first edge that sees the pin change as edge 1, the core reset is out of
its synchronizer at edge 2, in ``core_rst`` at edge 3 and in the second
stage at edge 4, so ``desc_ready`` and the verdict FIFOs are cleared at edge
5. The AXI reset drives the slave's flops straight from its synchronizer,
so the AXI outputs are cleared at edge 3. After ``rst_n`` is released, the
logic runs from edge 5. The default seeds take the first eight slots, and
statistics clears its 256 rows by edge 260. This count does not depend on
``FLOWS_PER_PORT``, because a bank of two macros clears both at once and a
bank of 128 flows clears its whole macro. ``stats_ready`` and the ready flag
of the top follow at edges 261 and 262. The slave samples that flag and
registers its ready outputs on the next two ``axi_clk`` edges, so they rise
by edge 266, within the 280 edges that the specification allows.

While the core is in reset or initializing, the AXI slave holds its ready
outputs low, and it answers SLVERR to a request that it holds when the core
stops being ready. The core is ready
once statistics has cleared its counter banks (one row per cycle) and the
default seeds have been written through the table-write fan-out. It does not
wait for any descriptor. Flow-state initialization runs per port and holds
only that port's ``desc_ready``. A request handed from the AXI side to the
core carries a tag bit, and an acknowledge whose tag differs from the
outstanding request's is ignored, so an acknowledge left over from before an
AXI reset can never complete a new request.

The modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1,
both clock pins at 100 MHz). The constraints also have a ``layout`` mode,
which is ``func`` timing with ``scan_en`` left free, so that repair in the
layout also covers the shift paths.

4. Slot schedule and pipeline
=============================

4.1 Slot schedule
-----------------

A three-phase slot counter in each partition and in the top is started by the
core reset, and all counters stay aligned. Port A is accepted at the edge that
ends phase 0 and port B at the edge that ends phase 1. The memory accesses in
each phase are given in the following table, counted at the edge that ends
the phase.

============================================ ============= ============= =============
Memory                                       Phase 0       Phase 1       Phase 2
============================================ ============= ============= =============
loss profile, delay tables 0 and 1           port B read   table write   port A read
flow state, port A                           free          packet write  packet read
flow state, port B                           packet read   free          packet write
============================================ ============= ============= =============

The free cycle of a flow-state memory serves, in order of priority,
initialization, AXI flow-state writes and the aging walk. Each counter bank
in statistics runs the same read, update and write loop with a free cycle of
its own, which serves counter clears and readout.

``desc_ready[p]`` is a flop, set for the cycle that ends at port p's accept
edge. The top registers ``desc_valid`` and ``desc_arrival`` in every cycle
and sets ready only for a descriptor that was valid two edges before the
accept edge, so the gap compare (48 bits against the registered
``port_floor``) has a full cycle.

4.2 Pipeline and latency
------------------------

The stages of one port are given in the following table, counted from the
edge that accepts the descriptor.

===== ===============================================================================
Edge  Stage
===== ===============================================================================
0     descriptor registered in the top's accept register
1     descriptor in the lane pair's input register, uniforms taken from the generator
2     generator stepped, loss-profile row and both delay-table rows read
3     rows registered, points ``p[i]`` and ``p[i+1]`` selected, loss compares for both states
4     product of ``p[i+1] - p[i]`` and the 8-bit fraction registered in carry-save form
5     product summed and shifted, flow-state read
6     arrival plus delay registered, flow-state data registered
7     update cycle ends with the flow-state write, drop, new state and release offset registered
8     release registered in ``vrd_*``, event registered in ``evt_*``
9     verdict in the output register of the top's FIFO, ``verdict_valid`` asserted
10    verdict transferred, with ``verdict_ready`` high
===== ===============================================================================

The latency, counted as the specification counts it up to the transfer
edge, is 10 cycles against the limit of 12, so up to two stations can be
added where the layout needs them. The verdict FIFO of each port has four
entries, and ``desc_ready`` is set only when the FIFO can take every
descriptor already accepted.

5. Lane pair
============

5.1 Loss and delay
------------------

The loss-profile memory holds 128 rows of four 16-bit probabilities, and
both states' loss compares are made before the flow state is read, so the
update cycle only selects between them. Delay table 0 holds the even points
and table 1 the odd points, four to a row. Table 1 is read at row
``{d, i[7:3]}`` and table 0 at row ``{d, j[7:3]}`` with ``j = i + 1`` for odd
i, because for ``i = 8k + 7`` the next point lies in the next row. For
``i = 255`` the table 0 read is not used and ``p[256]`` is taken as
``p[255]``. The difference is 33-bit signed, so a point pair caught between
two row writes still interpolates between its two points.

5.2 Flow-state loop
-------------------

A flow-state entry is 34 bits, the loss state and the low 33 bits of the
flow's last release. The read is made at edge R, its data is registered at
R+1, the update logic runs from that register straight to the memory's write
pins, and the write is captured at R+2. The flow's next packet reads at R+3,
so no bypass is needed. Only the 33-bit compare against the precomputed delay
and a few multiplexers lie in the loop. A dropped packet raises its own entry
to the floor of the walk in progress, because a flow that always has a packet
in flight is never visited by the walk.

5.3 Initialization and aging
----------------------------

Each port keeps T (latest accepted arrival), B (bound of the walk in
progress) and G (bound of the last completed walk). Initialization and the
walk run in the free cycles. A walk reads an entry in one free cycle and
writes it in the next, so a walk of 256 entries takes 512 slots (1.5 us). An
AXI flow-state write takes priority over the walk, and when it takes the
walk's write cycle the entry is read again. The walk skips an entry whose
flow has a packet read at R or R+3 around the walk's own read, because that
packet's write would otherwise overwrite it. The gap is measured from G, so
the bound of a completed walk always lies behind the arrival being checked,
and from T, because an idle just under 2^48 ns leaves ``A - G`` small
modulo 2^48. The hold and rebuild start when either reaches 2^31 ns.
``port_floor`` carries G to the top, where the compare is made, and each
descriptor port keeps its own copy of T, loaded at each accept and at each
hold with the held arrival, which the rebuild makes T. A hold stays
outstanding, and no descriptor is accepted, until the port is seen to open
again, so the compare against the copy is not made before the rebuild ends.
``port_open`` and ``port_floor`` leave the lane pair from registers loaded
at the same edge, and the top samples them together. The lane pair's own T
stays the last accepted arrival until the rebuild ends.

The walk's compare works on forward distances from the window base
``W = G - 2^31``, as the specification gives. Because B and G change only at
the start and end of a walk, two register stages form the limit
``W + (B - G)`` and split the span ``B - G`` at bit 33. The write cycle then
compares the stored bits once against that limit, with the wrap below W
deciding how the result is read, and a span of 2^33 or more raises every
entry. T lies less than 2^31 past G, so a rebuild, whose B is the held
arrival, also raises every entry when ``(B - T) + (T - G)`` carries past
2^48, each difference taken modulo 2^48.

5.4 Bus station and generators
------------------------------

Each lane pair holds one 1,088-bit register station with no enable and no
reset, clocked in every cycle. The top has no flop on the bus, so four
stations give exactly four cycles. Each port has an xorshift128+ generator
stepped once per accepted descriptor. Because all four lane pairs share one
netlist, the top writes each port's distinct default seed through the
table-write fan-out during initialization.

6. Statistics
=============

Each port's fakeram_256x128 counter bank holds one row per flow (packets 32
bits, bytes 40, drops 28, reordered 28). Events arrive at most once per slot
per port. A clear of a flow whose event is between its read and its write is
not written, and that event's update takes zero as its base. A readout of
word 0 copies the whole row into a per-port snapshot register, from which the
other words are read. The top sends one counter command at a time and waits
for its response.

7. Top level
============

The AXI4-Lite slave takes one write and one read at a time. Table, seed and
flow-state writes and counter commands are handed to the core domain as one
request each, held until the core acknowledges it, and the write response is
sent only after the target memory has been written. Row writes are gathered
in one 128-bit staging register in the AXI domain and committed by the
write to the row's last word. Table writes reach the four lane pairs through
pipeline registers in the west strip, and the lane pairs apply them in
phase 1. Each port has a 4-entry verdict FIFO at the west edge.

8. Floorplan
============

8.1 Outline and partition sizes
-------------------------------

The outline holds, from west to east, a strip of top-level logic, the column
of four lane pairs with lane pair 0 in the north, and statistics. Every
figure in this section rests on the estimated cell counts and an estimated
average cell area, and will be replaced by the first synthesis. The average
cell area is taken as 0.144 um^2 (estimate), which assumes one scan flop
(SDFHx1, 0.365 um^2) in four cells and 0.07 um^2 for the rest. The macro areas
come from the kit's LEF views and are given in the following table.

================== ================ ========== ===================
Macro              Size (um)        Area       Use
================== ================ ========== ===================
fakeram_256x128    16.72 x 84.0     1,404.5    delay tables, counters
fakeram7_256x34    8.93 x 42.0      375.1      flow state
fakeram7_128x64    16.72 x 21.6     361.2      loss profiles
================== ================ ========== ===================

The partition outlines are derived in the following table from the starting
utilization, counted as cell and macro area over the core area. The layout
adds a core margin of 1.08 um on every side and rounds the die to steps of
0.432 um across and 2.16 um up, so that pins stay on their tracks and rows
stay whole. The lane pair's core is about 1.3 times as wide as it is tall.
Statistics spans the whole column, so its height is four lane pairs and
three channels, and its width follows from its area. Areas are in um^2.

=========================== ================ ================
Item                        Lane pair        Statistics
=========================== ================ ================
cells (est.)                22,000           18,000
cell area (est.)            3,168            2,592
macro area                  3,920            11,236
total                       7,088            13,828
starting utilization        54%              52%
core area needed            13,126           26,592
core (um)                   130.46 x 101.52  60.91 x 438.48
die (um)                    132.62 x 103.68  63.07 x 440.64
resulting utilization       53.5%            51.8%
=========================== ================ ================

The lane pair's core width of about 130 um gives the bus pins of section 8.4
a margin of about 20%.

The die is derived in the following table.

=========================================== =========== ===========
Item                                        Width (um)  Height (um)
=========================================== =========== ===========
top strip (west)                            18.14
lane pair column (4 x 103.68 + 3 x 8.64)    132.62      440.64
channel between column and statistics       8.64
statistics                                  63.07       440.64
margin north and south of the column                    2 x 4.32
die                                         222.48      449.28
=========================================== =========== ===========

The die is 2.02 times as tall as it is wide. The top's 12,000 cells
(1,728 um^2, estimate) fill about 21% of the strip, and the rest of the strip
carries the west-edge pins' routing into each lane pair and the vertical
runs of the table-write fan-out and the counter path.

8.2 Placement inside the partitions
-----------------------------------

Inside a lane pair, port A's pipeline lies in the north half and port B's in
the south half. The two delay tables stand side by side at the east edge,
vertically centred, the west one mirrored (MY) so that both pin edges face a
10.8 um channel between them, where the point-select logic lies. The
loss-profile memory sits between the two halves, against the back of the
west delay table. Port A's flow-state memory stands at the north edge and
port B's at the south edge, both with their pins to the west, where the
port's pipeline and flow-state loop lie. Every macro has a 1.08 um halo, and
a 4.32 um band in front of each pin edge is held to half density, so that the
hold buffers that the memories' 50 ps hold time needs can sit next to the
pins. The bus station lies as a band at mid-height west of the delay tables.

Statistics places each lane pair's two counter banks side by side at that
lane pair's height, against its east edge, the west bank mirrored so that
both pin edges face a 10.8 um channel for the update logic. The event input
registers, the snapshot registers and the readout multiplexers fill the
west 16.7 um. Every event link therefore crosses only the channel between
the column and statistics.

8.3 Channels
------------

The channels are plain, 8.64 um wide (32 rows), within the specification's
limit of 12 um. The bus crosses only the channels between lane pairs, where
it runs straight down on M5. The event links cross only the channel between
the column and statistics, horizontally on M4 and M6, so the two share no
channel. Counter commands and responses, the core reset and the clock reach
statistics through the channel between lane pairs 1 and 2, on M4 and M6.
About 60 wires run along that channel, which needs under 3 um of M4 and M6
tracks. The rest of a channel's width holds repeaters and hold buffers and
keeps the partitions' boundary halos apart.

8.4 Pins
--------

A lane pair has its descriptor, verdict, hold, table-write, clock, reset and
scan pins on the west edge (692 pins), its event links on the east edge (50
pins), ``bus_in`` on the north edge and ``bus_out`` on the south edge.

The bus pin pitch is derived from the track pitches of the ASAP7 technology
LEF, given in the following table.

====== =========== ============ =========================================
Layer  Direction   Pitch (nm)   Use for pins
====== =========== ============ =========================================
M4     horizontal  48           west and east edges
M5     vertical    48           north and south edges (the bus)
M6     horizontal  64           west and east edges, supply pins
====== =========== ============ =========================================

Pins on the north and south edges need a vertical layer. M1 to M4 are
blocked over the macros (their obstructions cover M1 to M4), and the
partition routes no higher than M6, so the bus uses M5. The 130.46 um core
width has 2,718 M5 tracks. One pin on every second track gives a pitch of 96 nm and a
span of 1,088 x 0.096 = 104.4 um. A pitch of three tracks would need 156.7 um
and does not fit. The pins skip the tracks of the M5 power straps, which
lengthens the span to about 108 um, centred on the edge. The bus takes 40% of the lane pair's M5 tracks along its length.
Bus pins on the north and south edges have equal x positions, so the channel
wires between stacked lane pairs are straight, and the top's bus pins lie
directly above lane pair 0 and below lane pair 3.

Every input pin of a partition but ``clk`` meets a buffer placed at the
pin (BUFx2) and every output leaves from one (BUFx4), so that the wire behind a pin
stays inside the partition, where its delay is timed, and the timing views
state one cell's load and a sharp edge at the boundary. A stacked lane
pair's ``bus_in`` bit is thus driven from the buffer at the facing
``bus_out`` pin across a few microns of channel, with no cell between.

The 692 west pins need 66 um at a pitch of two M4 tracks, within the 103.68 um
edge. The top's west edge holds about 1,555 pins, and each lane pair's
descriptor and verdict pins (346) lie beside that lane pair. The AXI, clock
and reset pins lie at the middle of the west edge.

8.5 Layers and power grid
-------------------------

Partitions route on M1 to M6, the top on M1 to M7, and M8 and M9 carry power
only. A partition has M1 and M2 follow-pin rails and M5 and M6 straps, with
its supply pins on M6. The lane pair's M5 pairs stand 5.4 um apart and its
M6 pairs 5.4 um apart, and statistics' 10.8 um apart. The macros' supply
pins (M4) join M5 straps of their own. The top joins the partitions' M6 pins
from M8 through M7 vias. Its own mesh has M7 pairs every 5.4 um, M8 pairs
every 10 um and M9 pairs every 20 um, one of them over the middle of the
lane-pair column, and is fed from supply bumps over the block. Its cells in
the west strip and the channels have their own rails and M5 and M6 straps,
on the lane pair's M5 columns.

The static IR drop of 3% per rail is divided between the levels, because
their drops add. The shares are given in the following table at the slow
corner's 0.63 V.

=============== ======= ========
Level           Share   Drop
=============== ======= ========
top             2%      12.6 mV
each partition  1%      6.3 mV
total           3%      18.9 mV
=============== ======= ========

Macro power is taken as 3 mW per fakeram_256x128 and 1.5 mW per smaller
macro, so a lane pair's macros draw 10.5 mW and statistics' 24 mW. The logic's
power comes from the activity of the testbench's workload run. The sign-off
command adds these figures to the power of each memory's own typical-only
view, so its power and IR drop count every memory twice, which leaves the
drop on the safe side. ``make power-split`` gives the block with each
memory counted once.

8.6 Clock structure
-------------------

Every tree is built from SLVT buffers of x8 to x24 with an x24 at its root,
and every clock gate is an ICGx4 SLVT cell, which drives its registers
without a buffer behind it. A tree's insertion delay is mostly cell delay,
because the clusters are small and the trunks are short, so the cells are
chosen for their delay. The following table gives the rising delay of the
candidates in ps from the kit's Liberty, for a 30 ps input edge.

=================== ======= ======= ======= ======= ======= =======
Cell                SS 5 fF SS 20fF SS 40fF FF 5 fF FF 20fF FF 40fF
=================== ======= ======= ======= ======= ======= =======
BUFx12 LVT          30.2    38.5    48.1    19.2    23.3    28.1
BUFx16f SLVT        20.9    25.9    32.1    14.1    16.7    20.2
BUFx24 SLVT         25.3    28.9    33.8    17.3    19.5    22.3
ICGx1 RVT           53.6    149.5   277.2   24.9    64.4    116.7
ICGx4 SLVT          24.2    41.1    62.8    14.9    23.3    33.9
=================== ======= ======= ======= ======= ======= =======

A leaf drives at most 20 sinks within a span of 20 um, which keeps its
edge near 37 ps at the slow corner, against the limit of 60 ps at the
typical corner. The clock nets route on M4 to M6 in a partition and on M4
to M7 at the top. The upper half of each tree's levels has double spacing,
the tree builder's own rule, and the nets at the registers have none. No
wider rule is used, since wire is less than a tenth of each level's delay
(run record of the clock trees). Each level of buffers is expected to take
30 to 40 ps at the slow corner and 20 to 25 ps at the fast corner, cell and
wire together, and the clock port with the root 35 to 40 ps and 20 to
23 ps.

The trees of each level and clock are given in the following table, with
the insertion delay at the registers that each should give.

============= ========= ======= ================================ ========= =========
Level         Clock     Sinks   Topology                         Slow (ps) Fast (ps)
============= ========= ======= ================================ ========= =========
lane pair     clk       5,396   root, 2 branch levels, leaves    135-150   88-100
statistics    clk       2,884   root, 3 branch levels, leaves    160-175   105-115
top           clk       4,341   to the partitions' latency       255-265   165-175
top           axi_clk   413     delay buffers, root, 2 levels    265-285   175-195
============= ========= ======= ================================ ========= =========

In a lane pair the ``clk`` pin lies on the west edge 58 um up, and the root
stands near the middle of the core. With leaves of 20 sinks the 5,391
register and clock-gate pins need about 300 leaves, which two branch
levels of 4 and 30 buffers feed, so each register sees four cells. The
clock gates sit at the leaf level. The memories' clock pins stay on the
register tree, each on a buffer of its own beside the nearest leaf
buffer, fed from the same net. That buffer is an LVT x12, because an x16f
SLVT at the flow-state memory's pin, where the rows end at the macro, drew
the lane pair's VDD drop over its 1% share (run G3). The spread of the
registers' arrivals is expected within 20 ps.

Statistics is 440 um tall with its pin at the middle of the west edge.
Its trunk runs about 220 um each way, which takes one branch level more
than a lane pair, so the registers see five cells and the spread is
expected within 35 ps. The memories are clocked as in the lane pair, each
on an x16f SLVT buffer. The leaf's own, slower cell (run T2) gained their
write data 2 ps of setup and cost 312 delay cells for the memories' 50 ps
hold.

The top's ``clk`` pin sits at the middle of the west edge and the root
beside it. The root drives three branches: one north to lane pairs 0 and
1, one south to lane pairs 2 and 3, and one through the channel between
lane pairs 1 and 2 to statistics. Each partition's clock pin has a buffer
of its own, and the north and south branches each also lead to the top's
registers of their half of the west strip. The partition pins are reached
in 95 to 125 ps at the slow corner. The top's registers are then delayed
to the partitions' register latency (pin arrival and view insertion
delay), and the tree is built with a skew limit of 10 ps. Where the tree
builder leaves the partitions later than the top's registers on average
by more than 5 ps, each of the two register branches gets a buffer in
front, and the round is kept only where it brings that average closer
to 0. Once routed, the buffers at the partitions' pins are sized on the
extracted routes so that every partition's registers arrive within 10 ps
of the mean of the top's at both corners. Two partitions' registers may
thus lie up to 20 ps apart, and the port budgets of section 9.1 allow for
that.

The ``axi_clk`` pin sits beside ``clk`` and drives only the AXI slave in
the west strip, 413 registers on a tree of three levels. In front of its
root stand x16f SLVT buffers, the cell of the ``clk`` tree's branches,
added one at a time after the register branches are delayed, until the
AXI registers' mean is no earlier than that of the ``clk`` registers that
exchange data with them at the slow corner. Most of both clocks' paths
are then SLVT buffers, whose delay scales alike between the corners, but
the leaves differ (clock gates scale more than buffers), and routing
moves the offset again. The offset is therefore read on the extracted
routes at both corners, and the clock report gives it for the final
layouts. It is expected from 0 to 20 ps at the slow corner and of the same
sign at the fast corner. The crossing's hold is not met by the clocks
alone: the two clocks' hold uncertainty of 33 ps lies above any such
offset, so paths in both directions keep delay cells where their own delay
is short.

Two early branches were considered and are not used. A tree of its own
for the lane pair's bus station, fed from the clock port, clocked the
station 21 ps earlier than the other registers at the slow corner and
11 ps at the fast corner, while the rest of the tree came 28 and 11 ps
later (run record of the clock trees). The tree builder needs three cells
for 1,088 registers over 113 x 60 um, one fewer than the rest of the lane
pair, so such a branch gains one level at most. The north port's delay is
cut instead by the minimum of ``bus_in``, which section 9.1 derives from
the new tree. Clocking the top's west input registers early by some time
would move the same time of hold from the port onto their paths into the
lane pairs' ``acc_*`` inputs, which have no room for it, so the delay
cell would move and not go. Each west input keeps one delay cell, because
the specification's hold budget of 0 at the port lies below the 8 ps hold
uncertainty, the register's hold time and the OCV of the top's tree.

9. Timing budgets
=================

9.1 Port budgets
----------------

The lane pair carries one port-budget set, which holds at all four
instances, and statistics one of its own. A budget is a window of arrivals
at the pin, counted from the instance's mean clock arrival. At an input it
runs from the minimum (hold) to the maximum (setup) input delay. At an
output it runs from the hold uncertainty (8 ps) less the minimum output
delay to the period less the setup uncertainty (30 ps) and the maximum
output delay, and the partition's own sign-off guarantees that the pin
changes only inside it. The sets are chained, so that each side can be laid
out and signed off alone and every boundary between the levels still holds.

For every pair of facing pins, an output of one instance and the input that
it drives, the output's window, moved by the channel wire and by the clock
offset between the two instances, must lie inside the input's window:

* earliest change + shortest channel delay - offset >= input minimum
* latest change + longest channel delay + offset <= input maximum

Every window, the top's port budgets included, counts from the mean clock
arrival of the registers of its own level or instance, as the
specification's edge budgets do. The offset allowed between two partitions
is 30 ps: each partition's registers lie within 10 ps of the top's mean at
both corners (section 8.6), and 10 ps cover the 5% OCV on the parts of the
top's tree that lead to one partition's clock pin and not to the other's,
up to 100 ps each at the slow corner. Between the top and a partition it is
20 ps, 10 ps for the balance and 10 ps for the OCV of the two branches. A
channel wire runs straight across the 6.48 um channel (section 13) from the
buffer at an output pin to the buffer at the input pin, with no cell
between, and is taken as 0 to 10 ps.

The windows are derived in three steps.

1. Each input's minimum lies 1 to 6 ps above the earliest arrival that its
   registers hold with the 4 ps margin of section 9.3 and no delay cell, at
   the slow and the fast corner, as the routed partitions of this release's
   trees give it (run record of the clock trees). That arrival follows from
   the buffer at the pin, the wire to the register, its hold time and the
   OCV of the partition's own tree, which the partition's timing takes in
   full, since an input is launched by an ideal clock. It is read from the
   routed partition by ``scripts/delay_cells.tcl`` (its port table).
2. An output that feeds another partition gets the earliest change that
   the input needs: its minimum plus the offset, less the shortest channel.
   The partition then holds that with its own hold repair, which adds a
   delay cell only on a path whose own arrival is earlier.
3. Maxima are kept from release 1.0 where they chain, since setup has room
   on every boundary. Where they do not, the output's maximum is cut to the
   input's maximum less the longest channel and the offset, or the input's
   maximum is raised by as much, whichever side has the slack.

Outputs that the top receives keep a minimum of at least the 20 ps offset,
so that they hold against the top's registers as the top's own ports do
with their hold budget of 0. The top delays every partition input that it
drives, lane pair 0's ``bus_in`` from the north port among them, until its
earliest arrival in the top's own timing lies 6 ps past the partition's
minimum. The top compares that arrival with the midpoint of the early and
late arrival of the clock at the partition's pin, so the 6 ps cover the 5%
OCV of the top's branch to the pin (up to 90 ps at the fast corner, 4.5 ps)
and what extraction after the padding changes. The padding is judged at
the fast corner, where it binds. At the slow corner the partitions' need
is 13 ps lower (port tables of section 9.1, step 1) and a delay cell's
delay 1.6 times its fast figure, which covers the 6.3 ps of OCV of a
125 ps branch there. The
scan inputs keep the top ports' hold budget of 0, and ``scan_en``, which
has no timed path in either mode, keeps the planned budget of 0 to 400 ps.
In shift an input's maximum is the top's 2.0 ns, or the flat arrival with
a margin where the top's ports feed the pin. An output that feeds another
partition gets that input's maximum less the channel and the offset, and
``scan_out``, which feeds the top's scan-out ports, gets 2,500 ps, which
leaves the top 470 ps to carry it to the port within the 2.0 ns budget.
The maxima of the inputs that the top drives keep release 1.0's margin of
100 ps over the top's latest flat arrival, and flat timing checks them.

The derivation assumes that every register at a partition pin is clocked
from its partition's balanced tree, and that no register is clocked apart
on purpose (section 8.6). An early branch for the bus station would move ``bus_in``'s
and ``bus_out``'s windows together, so it would leave the margin between
stacked lane pairs as it is, since the offset of one layout cancels between
two of its instances. At the edges it would cut the delay that the top
puts at the north port, take as much from lane pair 0's setup against the
north port's 550 ps, and move lane pair 3's earliest change at the south
port earlier by as much.

The memories' clock pins stay on the register tree too: clocking them
earlier would take the same time from the write-data paths of the update
loops, whose setup slack at the slow corner was 21 to 53 ps in release 1.0,
while those paths' hold needs up to 30 ps of delay at the fast corner.

The budgets of both partitions are given in the following table in ps.

=========== ================ ==== ====== ======== ================
Partition   Ports            Dir  Min    Max      Shift maximum
=========== ================ ==== ====== ======== ================
lane pair   ``core_rst``     in   16     620      2,000
lane pair   ``acc_*``        in   20     400      2,000
lane pair   ``hold_*``       in   20     390      2,000
lane pair   ``tw_*``         in   20     480      2,000
lane pair   ``bus_in``       in   28     820      2,270
lane pair   ``scan_in``      in   0      790      2,300
lane pair   ``scan_en``      in   0      400      2,000
lane pair   ``port_open``    out  -30    760      2,000
lane pair   ``port_floor``   out  -25    750      2,000
lane pair   ``vrd_*``        out  -20    730      2,000
lane pair   ``evt_*``        out  -55    690      8,010
lane pair   ``bus_out``      out  -50    620      7,740
lane pair   ``scan_out``     out  -20    610      2,500
statistics  ``core_rst``     in   22     500      2,000
statistics  ``evt_*``        in   33     320      2,000
statistics  ``cnt_req_*``    in   15     490      2,000
statistics  ``scan_in``      in   0      770      2,280
statistics  ``scan_en``      in   0      500      2,000
statistics  ``cnt_rsp_*``    out  -25    750      2,000
statistics  ``stats_ready``  out  -20    780      2,000
statistics  ``scan_out``     out  -20    630      2,500
=========== ================ ==== ====== ======== ================

The boundaries chain as the following table shows, in ps. The windows are
those that the budgets allow, and the last column gives the margin at the
early and at the late edge. The top's edge windows follow from the
specification's budgets: the south port's 500 ps output delay leaves 8 to
470 ps, and the 2.0 ns shift budget 8 to 7,970 ps.

==================================== ============= ============ ========== =======
Boundary                             Output window Input window Moved by   Margins
==================================== ============= ============ ========== =======
``bus_out`` to ``bus_in``, func      58 to 350     28 to 820    -30 to +40 0, 430
``evt_*`` to ``evt_*``, func         63 to 280     33 to 320    -30 to +40 0, 0
``bus_out`` to ``bus_in``, shift     58 to 2,230   28 to 2,270  -30 to +40 0, 0
``evt_*`` to ``evt_*``, shift        63 to 1,960   33 to 2,000  -30 to +40 0, 0
``bus_out`` to south port, func      58 to 350     8 to 470     -20 to +30 30, 90
``scan_out`` to scan-out port, shift 28 to 7,470   8 to 7,970   -20 to +30 0, 470
==================================== ============= ============ ========== =======

The scan-out row leaves the top's own path from the partition pin to its
port out of the output window, so the late margin of 470 ps is what that
path may take. Each margin of 0 is a window edge that was set by the rule
above, so the boundary holds exactly at the allowed offset. The extra room
that a layout has lies inside each side, in the spare between a window
edge and the partition's own arrivals, which its sign-off and the run
records show.

9.2 Flow-state loop
-------------------

The flow-state loop has one full cycle from the read register to the
memory's write pins. The memory views are typical only, so their delays and
checks carry a 10% derate. The loop budget at the slow corner is given in the
following table.

========================================== ==========
Item                                       ps
========================================== ==========
clock period                               1,000
uncertainty                                -30
write setup (50 ps, derated)               -55
read register clock to output (est.)       -65
left for logic and wire                    about 850
========================================== ==========

The read cycle before that register has 218 ps (240 ps derated) of macro
clock-to-output, which leaves about 700 ps for the wire to the register.

9.3 Hold margins
----------------

Every level repairs hold on its global routes only where the estimates
show a miss of more than 4 ps (the top: to a margin of 4 ps there), and
then to a margin of 4 ps on its extracted routes after detailed routing,
with the delay cells routed as an ECO. Up to release 1.2 the margin
covered the difference between the router's own extraction and sign-off's:
on the layouts of run C7 sign-off read the lane pair's hold 2.2 ps and
statistics' 1.1 ps below the flow's final figure, and the top's 1.4 ps
above it. From release 1.3 every routed layout is extracted by OpenROAD's
extractor from its DEF, with the kit's cut resistances, as sign-off
extracts it, because the router's extraction read up to 15% less
capacitance on the top's M7 clock trunks and put the clk tree 5.8 ps early
(run X1). The margin then covers flat timing, where hold inside a block
reads a few ps worse than alone. The tree is built
without hold repair, because placement estimates put delay cells on paths
that hold once routed. The router's repair also pads ends that meet hold
by a little at any margin of 0 or more, so the margin is added to the hold
uncertainty while it runs and the repair aims just under 0.

After the last repair a stage of its own judges every delay cell on the
extracted routes at both corners, in the layout mode, which times the func
and the shift paths together with ``scan_en`` left free. A cell is taken out where each of its
paths keeps the 4 ps margin and 2 ps more without it, the 2 ps covering
the change of wire, or takes the smallest size that does so. A cell in
front of a partition input at the top also keeps that input's minimum and
the 6 ps of section 9.1. Every change is timed before the next is judged,
so cells in series on one path go only as far as the path has room. The
changes are routed as an ECO, the extraction is read back by corner and
hold is repaired to the margin once more. The delay cells are free to use
in the hold repair and the padding alone, so that no other repair takes
them as plain buffers.

10. Test
========

Every flop except the reset synchronizers is a scan flop. The chains are
listed in the following table with their lengths as stitched.

=========== ============================== ======================
Chains      Level                          Length (flops)
=========== ============================== ======================
4k to 4k+3  lane pair k                    1,347 to 1,348
16 to 19    statistics                     719 each
20 to 22    top, ``clk`` domain            1,446 to 1,447
23          top, ``axi_clk`` domain alone  411
=========== ============================== ======================

Chains are stitched by placement at each level, so no chain crosses between
the two clock trees, and in ``shift`` both clock pins carry the 100 MHz shift
clock. A full load takes 14.5 us. ``scan_en`` has a buffer tree and
forces every clock gate open. A scan shift simulation passes a pattern
through every chain.

11. Sign-off structure
======================

Each level has ``signoff/NAME.toml``, which includes the specification's
limits in ``signoff/NAME.limits.toml`` (NAME is ``lane_pair``,
``statistics`` or ``impairment_engine``). The partitions are tested where
they stand, by the top's testbench. The workload run prints
``FIGURE min_port_mpps`` (the lowest port's accepted descriptors per
microsecond) and ``FIGURE max_latency_cycles``, whose goals are at least
297.6 and at most 12. Flat timing with extracted parasitics across both
levels, utilization, channel widths, the SLVT share (at most 28% of cells),
clock skew and insertion delay, the scan shift simulation and the four-state
reset simulation are the project's own scripts. The constraints set no slew
limit on clock paths, so no own clock slew check is needed, and the sign-off
command holds the clock pins' slew to 60 ps at the typical corner.

12. Changes to the first plan
=============================

The following changes were made after the later findings of the Design
review, and the Interface specification includes them:

* Each reset passes through a plain two-stage synchronizer on both edges,
  without asynchronous clear, and the synchronizer outputs are timed as
  ordinary paths. The minimum reset lengths include the added cycles.
* The AXI slave opens once the counters are cleared and the default seeds
  are loaded, without waiting for descriptors. Flow-state initialization
  holds only its own port's ``desc_ready``, and a flow-state write to an
  uninitialized port gets SLVERR.
* The arrival gap is measured from G, the start of the last completed walk,
  and not from the latest accepted arrival.
* A dropped packet raises its own flow-state entry to the floor of the walk
  in progress.
* The specification limits the pin-to-pin skew between ``clk`` and
  ``axi_clk`` to 25 ps, and the constraints add it to the uncertainty
  between the two clocks.

13. RTL freeze and outline
==========================

The RTL is frozen at commit 34bb9e3, the last commit that changed ``rtl/``.
Coverage over all ten runs of the testbench is 98.6% of lines and 98.2% of
branches, against 90% for each. A later change to the RTL needs a reason
from a report, a review finding or a failing test, and is listed in
``runs/``.

The outline is fixed from the first synthesis. The synthesized cell areas
replace the estimates of section 8.1, and each partition's core is sized
for its starting utilization, counted as cell and macro area over the core
area. The derivation is given in the following table (areas in um^2).

=========================== ================ ================
Item                        Lane pair        Statistics
=========================== ================ ================
synthesized cells           15,491           9,477
cell area with scan flops   2,922.9          1,691.1
macro area                  3,920.2          11,235.8
starting utilization        54%              52%
core (um)                   128.30 x 99.36   58.75 x 423.36
utilization of that core    53.7%            52.0%
die (um)                    130.464 x 101.52 60.912 x 425.52
=========================== ================ ================

The lane pair's core keeps the aspect of section 8.1 (about 1.3 times as
wide as tall). Statistics takes the height of the column, four lane pairs
and three channels (4 x 101.52 + 3 x 6.48 um), and its width follows from
its area. The die rounds to steps of 0.432 um across and 2.16 um up.

The channels are 6.48 um wide, 24 rows of cells, which is within the
limit of 12 um and carries the bus between stacked lane pairs (M5) and the
event links into statistics (M4). The die is derived in the following
table.

=========================================== =========== ===========
Item                                        Width (um)  Height (um)
=========================================== =========== ===========
top strip and core margin (west)            19.440
lane pair column                            130.464     425.520
channel between column and statistics       6.480
statistics                                  60.912      425.520
core margin (east), rounded up              1.296
margins north and south of the column                   2 x 6.480
die                                         218.592     438.480
=========================================== =========== ===========

The die is 218.592 um wide and 438.480 um tall, 2.01 times as tall as it is
wide. Its outline is fixed with the RTL. The partitions' placed utilization
is checked against the starting figures by ``make utilization`` and the
channels by ``make channel-widths``.

14. Spare cells and changes in metal
====================================

Every level carries spare cells from release 1.3 on, so that a change found
after tape-out can be made in the metal and via layers alone. A spare cell
is a placed cell with its inputs tied low and its output open. A change
connects spares into the logic and routes only the nets whose pins change.

14.1 Changes planned for
------------------------

The spares are sized for the changes that a block of this kind typically
gets after tape-out. The following table lists them with the cells that
each needs.

=================================== ==================================================
Change                              Cells needed
=================================== ==================================================
a fix of about a dozen gates        12 two- to four-input gates, AOI, OAI, an inverter
anywhere in the logic               or two, within one grid pitch of the logic
a reduction of 128 register bits    34 four-input gates of one kind and 8 of the
beside a register interface         other (32, 8, 2, then a two-input gate)
a 32-bit compare beside a register  32 XNOR2 or XOR2, then 8 four-input gates, 2, 1
interface
a stage of a few flops              2 to 4 flops on the level's clock, and a gate
                                    each for its reset
hold or drive repair on a changed   a delay cell, or a buffer or inverter of two sizes
net
=================================== ==================================================

Every flop of the design gives QN alone (DFFHQN and SDFH), so a zero detect
over register bits starts with NAND4 and an all-ones detect with NOR4. The
kit has no two-input multiplexer, so AO22 with an inverter stands for one.

14.2 Groups
-----------

Spares are placed in groups of three mixes, listed in the following table.
All are RVT, the threshold of most of the logic and the lowest leakage. The
four-input NAND and NOR are the kit's xp75 cells, the only four-input ones
that it has. The general group holds a dozen-gate fix, a stage of two flops
and the cells for hold and drive repair. The wide group holds a quarter of
a 128-bit reduction at either polarity and a quarter of a 32-bit compare.
The band group holds only delay cells and buffers, for the top's bus bands,
where no logic and no flop may stand.

=================== ============ ======= ==== ====
Type                Drive        General Wide Band
=================== ============ ======= ==== ====
NAND2x1             x1           2       2
NOR2x1              x1           2       2
NAND3x1             x1           1
NOR3x1              x1           1
NAND4xp75           xp75         1       8
NOR4xp75            xp75         1       8
AOI21x1             x1           1
OAI21x1             x1           1
AOI22x1             x1           1       1
OAI22x1             x1           1       1
XOR2x1              x1           1       4
XNOR2x1             x1           1       8
AO22x1 (mux)        x1           1
INVx1               x1           2       2
INVx3               x3           1
BUFx2               x2           1            2
BUFx4               x4           1            2
HB1xp67             delay        1       1    2
HB4xp67             delay        1       1    2
SDFHx1              scan flop    2
TIELOx1             tie          5       8    1
cells                            29      46   9
=================== ============ ======= ==== ====

14.3 Placement
--------------

General groups stand on a grid over the core. A grid point that falls on a
macro or a partition moves to the nearest free row within half the pitch,
and is dropped if there is none. Wide groups, and at the top two more
general groups whose flops take ``axi_clk``, are spread over the registers
of the regions where changes are expected, found by name after global
placement. A region's box is that of its registers with the outer tenth of
them cut on each of the four sides, so that a few far registers do not
stretch it. The top's band groups are spread along the bus pins of the
north and south edges. The following table gives the grid and the regions
of each level.

============= ===== ================================================= ======
Level         Pitch Regions (groups)                                  Groups
              (um)
============= ===== ================================================= ======
lane pair     30    flow-state update of port A (2 wide) and port B   17
                    (2 wide), table-write landing (1 wide)
statistics    50    counter update (4 wide), counter readout (1 wide) 13
top           55    AXI slave (6 wide, 2 general on ``axi_clk``),     32
                    table-write fan-out (3 wide), bus bands north
                    and south (2 band each)
============= ===== ================================================= ======

The groups go in after the last repair of the placement stage, at their
points, and the detailed placement of that stage legalizes them with the
rest. The following table gives the distance from each logic cell to the
nearest spare of a type (Manhattan, between cell centres) on the layouts of
run K7, as ``make spare-cells`` reports it.

============= ======================= ======================= =======================
Level         NAND2x1 mean / max (um) NAND4xp75 mean / max    HB1xp67 mean / max
============= ======================= ======================= =======================
lane pair     13.6 / 35.8             13.2 / 33.4             13.7 / 38.1
statistics    14.7 / 54.6             14.9 / 55.8             14.7 / 56.1
top           28.9 / 98.8             29.6 / 99.1             20.5 / 58.0
============= ======================= ======================= =======================

At the top the farthest cells are the bus bands' port buffers and delay
cells, which carry no logic and are served by the band groups. In
statistics one column of general groups on a 50 um pitch leaves the
farthest logic 55 um from a spare, so a fix there costs up to two such
wires.

A change inside a lane pair is made once on its layout, and all four
instances carry it. The top's layout is then unchanged, but the top is
signed off again with the lane pair's new views, with flat timing, and
with DRC and LVS on the merged GDS, because the four instances meet
different neighbours at their pins.

14.4 Ties, exclusions and clocks
--------------------------------

Each group has its own tie cells (TIELOx1) beside it, each driving at most
14 spare inputs, about 15 fF with the group's short wires against the
cell's limit of 46 fF. A tie net that spares leave keeps its other loads,
and an unloaded tie cell stays as it is. Outputs stay open. Spare cells and
their tie nets are held dont_touch, so that no repair, resizing or removal
of buffers takes them, and the delay cell trim, the delay cell
classification and hold repair leave out every cell whose name begins with
``spare_``. The groups hold no TIEHI, and a patch whose mapping ties a pin
to a constant stops the assignment (section 14.7).

Spare flops are SDFHx1 with D, SI and SE tied low. They are not held
dont_touch, because a held flop stops the tree builder. Their clock pin
joins the level's clock net before the tree is built, so that the tree
builder takes them as sinks and a flop put to use is already on a balanced
branch. At the top the flops of the AXI region take ``axi_clk`` and all
others ``clk``. They stay out of the scan chains, which are stitched before
the spares are placed, and the floorplan and scan shift checks accept
spare flops outside the chains. A flop put to use is stitched into its
level's chain by three changes of net (SI, SE to ``scan_en``, and the next
element's SI), and the scan shift simulation then takes the new order from
the netlist. Because every other flop is reset by logic, each used flop
that needs a reset value takes one more gate of the group.

14.5 Cost
---------

The following table gives the cost of the spares on the layouts of run
K7. Leakage is the mean over the states that Liberty lists, at the
typical corner of the power check and at the slow corner.

===================================== ========== ========== ========
Item                                  Lane pair  Statistics Top
===================================== ========== ========== ========
spare cells                           578        462        1,001
share of the level's cells            2.8%       3.8%       3.9%
spare cell area (um^2)                75.4       61.3       129.3
utilization of the core added         0.59 pt    0.25 pt    n/a
leakage, TT / SS (nW)                 33 / 444   26 / 357   57 / 768
spare flops on the clock tree         24         16         38
===================================== ========== ========== ========

The block holds 3,775 spare cells (four lane pairs). They take no
starting utilization, which is counted from the synthesized cells. Each
spare flop's clock pin switches on every cycle, about 1 uW a flop, which is
far above the spares' leakage. The clock network power, routing
congestion, IR drop and the clock trees of the release 1.3 layouts are
given in the release record beside those of release 1.2.

14.6 A change in metal
----------------------

A change is made on the routed database of the release it changes, and
the frozen release's RTL and scripts stay as they are. The steps are:

1. The change is written in the RTL as a patch in ``eco/NAME/``, with the
   testbench's change as a patch on a copy of the locked bench.
2. The patched RTL is synthesized as the level's own synthesis does it.
   The register, clock gate and partition inputs whose function differs
   are found by simulation and proved by an SMT solver against the routed
   netlist, and every other one is proved unchanged. The logic of the new
   netlist in their fan-in that has no proved equal in the routed netlist
   is the patch. A rewired input keeps the delay cells in front of it.
3. The patch is mapped onto the spare logic types alone, and the routed
   netlist with the mapped patch is proved equal to the new netlist.
4. Each patch cell takes a free spare of its type, scarcest type first,
   the nearest to a target point that relaxation over the patch's own
   nets gives from the pins that it joins. A type that runs short, or
   whose spare lies over 60 um from its target, is barred and the patch
   is mapped and proved again, three rounds at most, and then the step
   stops and lists the missing cells by type.
5. The spares are connected, their dont_touch lifted for the change alone,
   and only the nets whose pins change lose their wires and are routed
   again, globally and then in detail. No cell is added, removed or moved,
   so no diode can be added, and a routing or antenna violation stops the
   change.
6. The layout is extracted as sign-off extracts it. The changed inputs are
   timed before and after at both corners, every end of the design is
   timed for setup and hold, since a spare input on a net slows the other
   paths of its driver, and slew, load and fanout are held to their
   limits. A miss stops the change with its figure. The final DEF,
   netlist, parasitics and GDS are written.
7. The change has its own sign-off configuration with the same limits. Its
   frozen check holds the base release's cells, fill, placement, pins and
   outline, and its equivalence check compares the layout with the
   synthesis of the patched RTL. It runs in a copy of the project with the
   patches applied, beside the project, where the partitions are signed
   off again first, because a partition's run holds the RTL and testbench
   that it judged and the top's levels check compares them.

``make eco`` runs steps 2 to 6 and builds the patched copy, and
``make signoff`` runs it after the base release is built.

14.7 Limits of a change in metal
--------------------------------

Some changes cannot be made this way, and the following are stated so
that a change is judged against them before it is written:

* A change that lengthens the flow-state or counter update loop by more
  than its setup slack (21 to 53 ps on the lane pair's write paths), since
  one spare gate and its wires cost 30 to 90 ps at the slow corner.
* A change across a full datapath width, such as a 33-bit select, which
  needs more multiplexers than a level holds.
* A new signal between levels, because the pins are frozen, and a change
  that differs between lane pair instances.
* A long net that needs a repeater, since the procedure does not insert
  spare buffers as repeaters, and a net that breaks an antenna rule after
  routing.
* A patch whose mapping ties a pin to a constant, or that needs a cell
  type that no spare group holds.

15. Derivative at 512 flows per port
====================================

The derivative ``impairment_engine_f512`` is the engine of release 1.3.1
sized for 512 flows per port, the largest figure that the specification
accepts. Its function, pins and targets are the base's, except for what
the interface specification's product table lists. Its levels are
``lane_pair_f512`` (four instances), ``statistics_f512`` and
``impairment_engine_f512``, each with its own sign-off configuration.

15.1 Sources and build
----------------------

Each hardened level carries ``FLOWS_PER_PORT`` from its own top module into
its units, and the flow-state unit and the counter bank already bank their
memories by flow bit 8 above 256 flows. The derivative's sources are the
base's with two patches, applied by ``make f512-project`` to a copy of the
project beside it: release 1.3.1's change (``eco/zero_seed``) and
``derivative/f512/rtl.patch``, which sets the default of ``FLOWS_PER_PORT``
to 512 in the three modules that the levels harden. The partitions are
instantiated with no parameter override, as in the base. This keeps every
base source byte for byte as releases 1.3 and 1.3.1 were built, so both
rebuild unchanged, and the derivative's difference is one patch of three
changed lines that is reviewed and tested on its own. A configuration
package was not used, because it would have changed the base's RTL and the
patch of release 1.3.1 with it.

The copy keeps the base's module and level names, and its build folder is
``build/f512``, so every derivative level builds in a folder of its own.
Its bench is the locked bench with release 1.3.1's patch and the
derivative's (section 15.10). Its layout settings
(``derivative/f512/flow/LEVEL/settings.tcl``, for the lane pair,
statistics and the top) replace the base's in the copy. The top's differ
from the base's in the delay cell trim's order and the view's early
margin (section 15.13). The closure also changed scripts that the base
shares, each so that the base's layouts do not change: the sizing of a
partition's own clock branch, which acts only beyond the 10 ps limit
(15.8), the trim's new order, which only the derivative's settings
select, and the flat timing's and view check's reading of coupling, which
moves no cell. Releases 1.3 and 1.3.1 were rebuilt from commit afce8d0,
whose layout scripts release 1.4 keeps, with their layouts equal to run
F8's byte for byte.
The stage scripts are the base's, except for the five that the
following table lists with their reason.

============================== =============================================
Script                         Reason
============================== =============================================
lane pair ``macros.tcl``       two flow-state memories a port (15.5)
statistics ``floorplan.tcl``   width from the memory columns, height from
                               the utilization, offset on the column (15.4)
statistics ``macros.tcl``      sixteen counter memories, four to a row (15.5)
statistics ``pins.tcl``        event pins moved inwards where statistics is
                               shorter than the column (15.6)
top ``macros.tcl``             statistics centred on the column (15.4)
============================== =============================================

15.2 First synthesis
--------------------

The first synthesis of the derivative (run V1) is compared with release
1.3's (run F8) in the following table. The counts are synthesized cells,
before scan, repair and spares.

=================== ============ ============ ========= ==================
Level               Base         Derivative   Change    Registers (base, derivative)
=================== ============ ============ ========= ==================
lane pair           15,639       15,794       +155      5,391, 5,414
statistics          9,540        10,745       +1,205    2,876, 2,917
top                 13,814       14,043       +229      4,754, 4,763
block               85,910       87,964       +2,054    n/a
=================== ============ ============ ========= ==================

Statistics grows most, by the 128-bit select of each port's two counter
memories (1,024 two-input selects) and the bank selects. The lane pair
adds the 34-bit select of each port's flow-state memories and the ninth
flow bit through its pipelines, and the top adds the ninth flow bit of
eight descriptor ports. The macro area doubles in statistics and grows by
750 um^2 in the lane pair, which sets the new outline.

15.3 Memory organization and the flow-state loop
------------------------------------------------

A port's flow index f addresses row f[7:0] of memory f[8]. The memory port
is shared by the packet read, the update write, initialization, AXI writes
and the aging walk, as section 5.2 gives. The address, write enable and
write data go to both memories, and each memory's chip enable is the
access's enable with its own value of f[8]. The bank of a read is
registered with it, and the read data of the two memories is selected by
that register. The select therefore lies in the read cycle, after the
memory's clock-to-output, and the update cycle, from the read register to
the write pins, is the base's with a second load on each write-data net.

The loop's worst paths on the placed lane pair (run V3, ``make
state-loop``) are given in the following table. They are at the slow
corner with ideal clocks, the placement's wire estimates and the
memories' typical-only views, so they are estimates.

=========================== ============= ============= =====================
Path                        Port A (ps)   Port B (ps)   Budget
=========================== ============= ============= =====================
update, read register to    +101.1        +109.1        about 850 ps of logic
memory write data                                       (section 9.2)
read, memory clock to       +583.8        +571.4        about 700 ps of wire
read register, with select                              and select
=========================== ============= ============= =====================

The update path is the 33-bit compare against the previous release and
the write-data select, 814 ps to the memory's pin, with 13 ps of wire into
the two memories. On the routed lane pair (run V5's layout, the flow's
extraction, which equals sign-off's, and the tree's delays) the update
paths keep +68.3 and +72.5 ps and the read paths +553.1 and +546.7 ps.
These routed figures are the ones that count. A spare gate and its wires
cost 30 to 90 ps, so the loop stays among the limits of a change in metal
(section 14.7). Initialization writes all 512 entries, one in each free
cycle, so a port accepts its first descriptor at most 520 slots after it
is valid. A walk that has every free cycle takes 1,024 slots (3.1 us),
twice the base's, and a descriptor held by the gap rule waits about that
long. Both stay far inside the 2^31 ns window that the walk keeps.

Each counter bank has two 256x128 memories, chosen by flow bit 8 in the
same way, with the read data selected by a register of the read cycle.
The initial clear writes the same row of both memories in one cycle, so it
takes 256 cycles as in the base, and the AXI slave still opens within 280
``clk`` edges of the core reset's release.

15.4 Outline and partition sizes
--------------------------------

The derivative's outline is derived from its first synthesis in the
following table (areas in um^2). Statistics cannot span the column as in
the base. Its sixteen memories stand four to a lane pair's row in four
columns, so its core is as wide as an event strip of 8.64 um, four
memories of 16.72 um, two update channels of 17.28 um each and the 2.16 um
between the two ports' pairs, 112.24 um, rounded up to whole 0.432 um
steps. The starting utilization then sets its height.

=========================== ================== ==================
Item                        Lane pair          Statistics
=========================== ================== ==================
synthesized cells           15,794             10,745
cell area with scan flops   2,955.2            1,842.4
macro area                  4,670.4            22,471.7
starting utilization        54%                52%
core (um)                   118.80 x 118.80    112.32 x 416.88
utilization of that core    54.0%              51.9%
die (um)                    120.960 x 120.960  114.480 x 419.040
=========================== ================== ==================

The lane pair's core is square, against 1.3 times as wide as tall in the
base, so that the die is about twice as tall as wide. Its 120.96 um edge
holds the bus at two M5 tracks a bit (15.6). At an aspect of 1.03 a tap
column of the grid stage lay under the loss-profile memory's pin band
(15.5), which the placement cannot legalize, and 1.00 clears it. The
placed lane pair is at 54.03%, 8 um^2 of core short of 54%. Statistics is
84.24 um shorter than the column, which does not split into equal whole
2.16 um steps, so it stands 41.04 um from the column's south end and
43.20 um from its north end. The die is derived in the following table.

=========================================== =========== ===========
Item                                        Width (um)  Height (um)
=========================================== =========== ===========
top strip and core margin (west)            19.440
lane pair column                            120.960     503.280
channel between column and statistics       6.480
statistics, centred on the column           114.480     419.040
core margin (east), rounded up              1.296
margins north and south of the column                   2 x 6.480
die                                         262.656     516.240
=========================================== =========== ===========

The die is 262.656 um wide and 516.240 um tall (135,594 um^2), 1.97 times
as tall as wide, against 218.592 x 438.480 um (95,848 um^2) in the base.
The channels stay 6.48 um wide.

The top's rows east of the column beyond the ends of statistics run to the
die's edges, 115.776 um wide and 47.52 um (south) and 49.68 um (north)
tall, 11,254 um^2 or 8.3% of the die. In run V6 they held filler and decap
cells, two spare groups each (section 15.9), and 122 other cells: clock
buffers, repair buffers and delay cells of nets that pass them. None of the
top's logic belongs there by its data flow. The descriptor, verdict, AXI
and scan ports, the descriptor ports and verdict FIFOs lie on the west
edge, the table-write fan-out and the counter readout reach the lane pairs'
west pins and statistics through the channel between lane pairs 1 and 2,
and the bus has no flop at the top. Logic placed in these areas would only
lengthen its wires. The column sets the die's height, so the areas cannot
be given back without shortening statistics below its memory columns.

15.5 Macro placement
--------------------

The lane pair keeps the base's delay tables at the east edge and the
loss-profile memory against the west table's back, between the port
halves. Each port's two flow-state memories stand in its half, west of the
loss profiles, with their pins facing each other across a channel of
12.67 um that holds the port's update logic. The west memory is mirrored
for that. Both stand 21.6 um apart (the smallest whole number of strap
pitches over a memory and a 10.8 um channel), each centred half a pitch
off the M5 straps, so that the straps beside a memory lie over rows beyond
its 1.08 um halo and every rail in the channel reaches two straps of each
supply. The
grid stage puts a tap on alternate rows every 24.948 um from the core's
west edge, and a tap under a pin band's partial blockage is illegal, so
the pair moves west by whole strap pitches until both its pin bands are
clear, and the script stops if the loss-profile memory's band is not.
Taps of a row piece that starts beside a memory follow that piece, so the
placement's legality check remains the check of every band. The memories
of port A stand at x 18.36 and 39.96 um, y 71.28 um, and those of port B
at the same x, y 8.64 um.

In statistics, the four memories of ports 2k and 2k+1 stand in one row
centred on lane pair k, and the rows of lane pairs 0 and 3 are kept inside
the core. Each port's two memories face each other across its update
channel, the west one mirrored, and the two ports' pairs stand back to
back, port 2k+1 at the east edge. The rows are given in the following
table, in statistics' coordinates.

=========== ================= ================= ===============
Lane pair   Lane pair centre  Row centre        Offset (um)
=========== ================= ================= ===============
0           401.76            374.64            -27.12
1           274.32            273.12            -1.20
2           146.88            145.68            -1.20
3           19.44             44.16             +24.72
=========== ================= ================= ===============

15.6 Pins
---------

The lane pair's pins stand on the base's edges. The 1,088 bus pins take
two M5 tracks a bit, 111.552 um from the first bit to the last on the
120.96 um edge, with ``bus_out[i]`` exactly below ``bus_in[i]``, so the
wires between stacked lane pairs stay straight. Each port's 26 event pins
(valid, nine flow bits, 14 length bits, drop and reorder) leave the east
edge above and below the delay tables, as in the base.

The pins whose width follows the flow index are given in the following
table, in bits. Every other pin is the base's.

================================== ================ ============
Pins                               Base             Derivative
================================== ================ ============
top ``desc_flow``                  64               72
lane pair ``acc_flow``             16               18
lane pair ``evt_flow``             16               18
lane pair ``tw_addr``              9, bit 8 unread  9
statistics ``evt_flow``            64               72
statistics ``cnt_req_flow``        8                9
================================== ================ ============

Statistics' 208 event pins stand on its west edge at the height of the
lane pairs' own pins. Lane pair 0's port A pins lie above statistics and
lane pair 3's port B pins below it, so each of those two groups is moved
inwards as one by whole 2.16 um steps (which keep the pins on their M4
tracks), and those 52 links run about 38 um along the channel, to which
no budget of section 9.1 gave room (15.8). Counter
requests, the clock, reset and scan still reach statistics through the
channel between lane pairs 1 and 2.

15.7 Power grid and IR drop
---------------------------

The grid is the base's at every level. The static drop stays shared as 2%
for the top and 1% for each partition (design review, finding DV-3).
Statistics' memory power
doubles to 48 mW at 3 mW a memory, but its area grows 1.85 times, so its
memory power per unit area rises by about 8%. The lane pair's memory power
grows from 10.5 to 13.5 mW on 10% more area, 16% more per unit area, and
its four flow-state memories stand in pairs across channels that macros
bound on both sides. Its drop is measured, not derived: 0.62% on VDD and
0.51% on VSS in run V6, against its 1% share and release 1.3's 0.67% and
0.43%.

15.8 Clocks and budgets
-----------------------

The clock structure and its aims are section 8.6's: every partition's
mean clock arrival within 10 ps of the top's mean, and the top's insertion
delay within 290 ps at the slow corner. The partitions' port budgets are
the base's for the first full pass, chained as section 9.1 derives them,
and flat timing of the routed top holds every instance to them. They are
derived again from the derivative's flat arrivals where flat timing shows
that they do not hold.

Statistics' own tree is 186.2 ps deep at the slow corner, against 166.1 ps
in the base. It is about as tall as the base's (419 against 426 um) but
1.88 times as wide, and its registers lie around four memory columns in
place of one. The estimates that the top's
tree is built on read its clock wires as M5 wires, while its trunks are
routed on M6 and M7, which have about 60% of M5's resistance. Once routed,
the top's registers came 12 ps earlier than the tree was built for, and
statistics' pin only 7 ps earlier, so statistics ended 11.1 ps after the
top's mean (run V6). The buffer at its clock pin was already at its
fastest size. After routing, the top therefore sizes the rest of a
partition's own branch as well, from the pin upwards while a buffer drives
that branch alone, wherever the pin's buffer leaves the partition more
than the 10 ps skew limit from the top's registers. In the derivative this
is one buffer, which takes the x16f size in place of x12. The base's
partitions end within the limit, so its layout does not change. The
sizing is made on the extracted routes before the partition inputs are
padded and hold is repaired again, and before the trim, so every later
hold step sees the sized branch. The top's insertion delay, the mean of
its registers from which the port budgets count, is 284.5 ps at slow,
within the 290 ps aim. The
partitions' mean register clocks against the top's mean are given in the
following table, in ps, with the trees' own depths (run V8, and run F8 for
release 1.3.1).

=================== ============ ============ ============ ============
Figure              1.3.1 slow   1.3.1 fast   Deriv. slow  Deriv. fast
=================== ============ ============ ============ ============
top's mean          275.0        183.2        284.5        189.7
lane pair tree      142.4        93.4         138.8        91.5
statistics tree     166.1        114.1        186.2        125.7
lane pairs offset   -0.0 to 2.5  -6.1 to 2.6  -2.9 to 2.2  -3.6 to 1.0
statistics offset   -0.5         0.3          5.2          4.2
=================== ============ ============ ============ ============

The derivative's partition pins are reached later than section 8.6's
ranges assume (the lane pairs' at 143 to 148 ps at slow and 95 to 99 ps at
fast, statistics' at 104 and 68 ps), so the OCV on the unshared branches
is up to about 1.5 ps over the allowances that section 9.1 derives. The
budgets are kept, and flat timing, which times every branch as routed,
holds each instance inside them at both corners.

Each partition's view states its insertion delay with the driving cell of
its constraints on ``clk``, the figure from which its own port budgets
count, and the top's tree balances the partitions against that figure. In
place a clock buffer of the top drives the pin, and flat timing of run
V17's layout clocked the lane pairs' registers 7 to 12 ps and statistics'
3 to 8 ps earlier than their views state at the fast corner. Flat timing
counts the stream inputs' hold budget from the mean of every register of
the block, which lay 8.1 ps before the top's own mean (191.7 against
199.8 ps, early arrivals), and those inputs missed hold by 1.5 ps. The
derivative's hold repair and trim therefore aim the stream inputs 10 ps
past the top's mean (``input_hold_margin``), which the constraints apply
only while hold is repaired. The base's flat timing meets hold on these
inputs without it.

15.9 Spare cells
----------------

The spare cells follow section 14 with the base's settings: general
groups on a 30 um grid in the lane pair and a 50 um grid in statistics,
wide groups over each port's flow-state update and the table-write
landing registers in the lane pair, and over the counter update and the
readout registers in statistics.

15.10 Testbench
---------------

The derivative's bench is the locked bench with release 1.3.1's patch and
``derivative/f512/bench.patch``, applied to a copy in the derivative's
``bench/``. The patch sizes the bench for 512 flows (``FLOW_BITS`` of 9,
the workload's flows over all 512, counter probes over nine bits) and
scales the waits of the ``arrival`` and ``aging`` runs to the walk of 1,024
slots, whose arrival gaps would otherwise reach 2^31 ns within one walk
and hold descriptors as section 5.5 requires. Every check of the locked
bench runs unchanged. One run is added, ``upper_flows``, because the bench
takes twelve runs at most. It is listed in the following table.

=========================================== ==================================
Case                                        Checks
=========================================== ==================================
``FLOWS_PER_PORT`` register                 reads 512
initialization                              every entry of every port, first
                                            descriptor within 520 slots
flows 255 and 256 back to back, row twins   verdicts against the model, with
(f and f + 256), one flow above 255         the loss state toggled per packet
flow-state writes beside a busy row twin    outcome of section 7
aging and gap walks                         every flow after 2^32 ns of
                                            arrivals and after a gap rebuild
counters of flows 0, 255, 256 and 511       readout, clear of 256 and 511
                                            with their twins unchanged
=========================================== ==================================

A flow index of 512 cannot be named in the flow-state or counter map, so
no refusal is tested. Faults planted in the memory select, the AXI merge
compare, the initialization's address, the walk's address, the walk of
the upper entries and the counter clear each fail the bench, and four of
them fail only ``upper_flows``.

15.11 Cost
----------

The cost of the derivative beside release 1.3 is given in the following
table, from the sign-off runs V5 (the first pass), V10 (release 1.4) and
F8 and the spare cell check. Power is
on the workload at the typical corner with each memory counted once, at
the specification's 3 and 1.5 mW (``make power-split``), so it is an
estimate. The sign-off command adds the limits' figure for each memory to
the power that the memory's own typical-only view states (2.82 mW at
1 GHz, nearly all of it on the clock pin), so its figure holds every
memory twice. Leakage is Liberty's, from the same runs, and 3.61 and
5.67 mW of it are the memories' views.

=================================== ============ ============ ============
Item                                Release 1.3  V5           V10
=================================== ============ ============ ============
memory macros                       28           44           44
die (um)                            218.592 x    262.656 x    262.656 x
                                    438.480      516.240      516.240
die area (um^2)                     95,848       135,594      135,594
placed cells, without spares        117,880      122,335      121,991
spare cells                         3,775        3,891        3,891
placed cells, with spares           121,655      126,226      125,882
power, memories once (mW)           155.3        195.8        195.7
memories' share of it (mW)          66.0         102.0        102.0
sign-off power figure (mW)          234.6        320.1        320.0
leakage of the block (mW)           3.79         5.90         n/a
=================================== ============ ============ ============

The die grows by 41%, nearly all of it the sixteen new memories and the
wider statistics. The placed cells grow by 3.8% in V5, the selects of
section 15.2 and the repair of the longer wires, and by 3.5% in V10, whose
trim took 344 more delay cells off the top (section 15.13). With each memory counted once,
power grows by 40.5 mW (26%): 36.0 mW for the sixteen added memories at
the specification's figures, 3.9 mW of other logic and 0.6 mW of clock
network. Statistics' logic outside its memories grows from 5.0 to 5.8 mW
for 23% more cells, nearly all of it in its taller clock tree and the
repair buffers of the longer wires. The sign-off figure grows by 85.5 mW,
since it also counts the new memories' views (45.0 mW). The spare cells
follow the rules of section 14 on the new areas: 491 a lane pair (578),
694 in statistics (462) and 1,233 at the top (1,001).

15.12 RTL freeze and outline
----------------------------

The derivative's RTL is frozen with its first full pass (run V5), in
which the sign-off command passed at every level and no change of RTL was
needed. The project's own view check failed in that pass, and the items
of section 15.13 stayed open. Its sources are
``rtl/`` with ``eco/zero_seed/rtl.patch`` and ``derivative/f512/rtl.patch``
as of commit 21ac9c2. A later change to them needs a reason from a report,
a review finding or a failing test, and is listed in ``runs/``.

The outline is fixed at 262.656 um wide and 516.240 um tall (135,594
um^2), as section 15.4 derives it. The specification's limits for the
derivative's top hold it as a goal on ``die_area_um2`` (135,593 to
135,594 um^2).


15.13 Closure of the first pass
-------------------------------

The first full pass (runs V5 and V6) left four items open besides the
statistics clock of section 15.8. Each was traced to its cause, and the
fixes below change no RTL and no budget.

The top's timing view failed its check against flat timing, which put
``bus_out``'s earliest change at the slow corner up to 1.75 ps before the
view (``bus_out[926]``). The view was right. Flat timing reads each
partition's parasitics at its instances, and with coupling grounded the
reader dropped a partition's coupling at its own port nodes. The net of
``bus_out[926]``, driven inside lane pair 3, runs its last 7 um beside
``bus_out[925]`` and ``bus_out[927]`` and read 1.60 fF flat, against
3.61 fF in the lane pair's and the top's extractions together. The lane
pair's view and the top's view hold the whole net. Flat timing and the
view check now read every extraction with its coupling kept, as sign-off
and each level's own timing read it. No timing of the project or of
sign-off analyses crosstalk, and coupling counts as grounded capacitance
everywhere. The bus's neighbouring bits switch on the same edge, though,
and where they switch together their coupling does not slow an edge, so
the earliest change of ``bus_out`` can come as early as the grounded
reading put it. The derivative's top view therefore takes 10 ps off every
output's earliest change, where the base takes 5 ps, and the view is
checked against both readings: ``make top-view-check`` with the coupling
kept and ``make top-view-check-grounded`` with the partitions' port nodes
read as before. Release 1.3's flat timing gives the same worst figures
with either reading, and its view check passes with both.

The top's west inputs held 1,240 delay cells against 1,044 in release
1.3. Every west input is captured by a register of the top's descriptor
ports, verdict FIFOs or AXI slave, within 17 um of its pin, with 14 to
15 ps of path. The specification's hold budget of 0 then leaves each
descriptor bit short at the fast corner by the OCV between the earliest
launch and its register's latest clock (about 26 ps), its hold time and
the 8 ps uncertainty, less the path: 21 to 24 ps where the register is
clocked with the reference, and 27 to 29 ps at ports 0, 2 and 3 of run
V6, whose registers are clocked 5.7 to 7.3 ps later. In place, an HB3
gives 31 ps and an HB4 41 ps at the fast corner, so with the trim's 4 ps
margin and 2 ps guard one cell holds every data bit whose shortfall is
under 35 ps, and a handshake input needs at most one small cell. That
floor is 909 cells at the 4 ps margin (run V6), the bits short by more
taking two. The rest had two cells on one path. The hold repair
on the global routes put an HB2 and an HB3 on the bits of ports 0, 2 and 3,
whose capturing registers are clocked 5.7 to 7.3 ps after the reference,
and the trim after routing, which judges the largest cells first, could
shrink the HB3 but then had to keep the HB2. The derivative's top
therefore trims in another order: every cell is first judged for removal
alone, smallest first, then each pair of cells in series is tried as one
cell, and only then is the rest downsized. A pair is tried only where the
first cell drives the second alone. The first cell takes the smallest
size with which every load of the second keeps the 2 ps guard over the
4 ps margin at both corners, the path keeps its setup, the net its limits
and each partition input behind it the floor of section 9.3, as a
removal must, or the pair is put back. The base keeps the
largest-first order, so releases 1.3 and 1.3.1 rebuild unchanged.

The power figure of the sign-off command counts every memory twice
(section 15.11). The block's figure for a chip team counts each memory
once, at the specification's 3 and 1.5 mW, and ``make power-split`` gives
it from the sign-off runs.

The surviving mutant of the lane pair that inverts bit 6 of the walk
index's reset value cannot reach an output. Every initialization starts
with a hold request, which loads the index, and a proof in ``formal/``
holds that the index is used only after such a request and then counts
the walk's steps. ``make formal`` runs every proof, and the derivative's
sign-off runs them on its RTL.
