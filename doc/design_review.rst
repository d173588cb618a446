==========================
Headsail-IMP design review
==========================

1. Findings
===========

The plan was read for faults by readers who had no part in it, working
concrete cases through it and recomputing its budgets. A second reading
followed the first round of fixes. Every finding was fixed in the plan and in
the Interface specification, and no requirement was eased. The findings are
listed in the following table. A cover names a testbench run (``+test=NAME``)
or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - Index i = 7 (``u_delay = 0x0780``) on a distribution with
       ``p[j] = 1000 j`` ns read both tables at row ``{d, 0}``, so table 0
       gave ``p[0]`` where ``p[8]`` was needed and the delay came out as 2.1 s
       in place of 7.5 us. The same held for 31 of the 256 indices.
     - Table 0 is read at row ``{d, (i+1)[7:3]}`` for odd i, i = 255 takes
       ``p[255]`` as its second point, the difference is 33-bit signed and
       the delay lies within 0 to 2^32 - 1.
     - ``delay_sweep``, every index and both fraction extremes on all eight
       distributions against the model.
   * - DR-2
     - high
     - A cleared entry meets a first arrival of 5,000,000,000 ns and is
       rebuilt 3.59 s in the future, so an in-order flow is held 3.59 s and a
       reorder-allowed flow counts as reordered. Half of all arrival values
       hit it.
     - After reset a port writes every entry to its first arrival minus
       2^31 ns, state good, before accepting that descriptor.
     - ``arrival``, first descriptors with ``A mod 2^33`` above and below
       2^32, on both kinds of flow.
   * - DR-3
     - high
     - After an idle gap of 2.2e9 ns a combinational ready had 120 ps for a
       48-bit compare, accepting first and holding later took about 1,545
       cycles, and a walk bounded by the old arrival released a packet 80 ns
       late.
     - ``desc_ready`` is a register for a descriptor valid two cycles before
       its accept edge, and a gap of 2^31 ns or more holds the descriptor
       while one walk rebuilds every entry against the new arrival.
     - ``arrival``, gaps of 2^31 - 1, 2^31 and 2^33 ns, and the latency
       figure of ``workload``.
   * - DR-4
     - medium
     - A counter clear of a flow with an event every slot was overwritten by
       the event in flight (N + 1 read where 1 was right), so the flow could
       never be cleared. The aging walk and AXI flow-state writes had the
       same hole.
     - The free-cycle index is compared with the flows in flight. A clear
       makes the event start from zero, the walk skips the entry, and the
       outcome of a flow-state write against a packet of the same flow is
       specified.
     - ``flow_burst``, a clear and a flow-state write during back-to-back
       packets of one flow.
   * - DR-5
     - medium
     - A reset constant inside the common lane-pair netlist gave ports 0,
       2, 4 and 6 the same sequence, so a model with eight seeds disagreed
       from the first packet.
     - The top writes a distinct default seed into each port through the
       table-write fan-out during initialization.
     - ``flow_burst``, equal traffic on every port with default seeds, each
       checked against its own seed and no two alike.
   * - DR-6
     - medium
     - With ``u < P`` a total-loss profile (0xFFFF) passed one packet in
       65,536, which is 4,541 packets per second at 297.6 Mpps, and a
       certain transition could not be set.
     - ``u < P``, with 0xFFFF decoded as certainty.
     - ``loss_extremes``, 0x0000 and 0xFFFF in both states over a long run.
   * - DR-7
     - high
     - An internal divider could put the AXI clock on even or odd core edges,
       leaving an outside master 1 ns off, and gave the AXI side no edge in
       reset. An AXI reset one cycle after a commit let a late acknowledge
       complete the next request, answered OKAY but never written.
     - ``axi_clk`` is an input aligned to every second ``clk`` edge, each
       domain has its own reset, requests carry a tag bit, and the slave
       holds ready low and answers SLVERR while the core is in reset or
       initializing.
     - ``reset_axi`` (in each cycle of a commit and of a counter read),
       ``reset_core`` (mid-transaction, first access after the reset), and
       the four-state reset simulation.
   * - DR-8
     - high
     - A flow under total loss at line rate always has a packet in flight,
       so the walk never visits it and its entry falls out of the 2^32 ns
       window. Its first surviving packet after 4.3 s of loss is released
       about 4.2 s late.
     - Every dropped packet raises its own entry to at least the floor of
       the walk in progress (walk bound minus 2^31 ns). No verdict or counter
       changes otherwise.
     - ``aging``, a flow under total loss for a long time, then passing.
   * - DR-9
     - high
     - The gap was measured from the latest accepted arrival T, which left no
       time for the walk. With the port idle, a descriptor at
       ``T + 2^31 - 1`` was accepted without rebuild, and a packet of an idle
       flow 4 ns later was rebuilt 2^33 ns too high and released 4.29 s late.
     - The gap is measured from G, the bound of the last completed walk, and
       the hold and rebuild start when ``A - G`` reaches 2^31 ns.
     - ``arrival``, a gap just under 2^31 ns from T but not from G.
   * - DR-10
     - high
     - Asynchronous reset assertion reached synchronous-reset flops untimed,
       so a table write could be taken with its request flop still set while
       its address and data had been cleared.
     - Both edges of each reset pass through a plain two-stage synchronizer
       with no asynchronous clear and are timed as ordinary paths. The
       minimum reset lengths include the added cycles.
     - ``reset_core`` and ``reset_axi`` (resets at their minimum lengths,
       alone and together, in mid-traffic), and the four-state reset
       simulation.
   * - DR-11
     - high
     - Flow-state initialization waited for each port's first descriptor and
       held AXI ready low until then, so software could not load tables while
       any port was idle.
     - AXI opens once the counters are cleared and the default seeds loaded.
       Initialization holds only its own port's ``desc_ready``, and a
       flow-state write to an uninitialized port gets SLVERR.
     - ``axi_map``, AXI with every port idle and flow-state writes before
       any descriptor.
   * - DR-12
     - medium
     - Paths between ``clk`` and ``axi_clk`` were signed off with no
       allowance for skew between the two clock pins.
     - The Interface specification limits the pin-to-pin skew to 25 ps, and
       the constraints add it to the setup and hold uncertainty between the
       two clocks in both directions.
     - The constraints' inter-clock uncertainty, checked by the sign-off
       timing runs at every corner.

2. Checked and found sound
==========================

The readings also worked through the phases of the memories that both ports read, the flow-state
loop spacing (write at R+2, next read at R+3), the loop and memory timing
(about 850 ps of logic), the 10-cycle latency and 333 Mpps with a 4-entry
verdict FIFO, 48-bit arrival wrap, counter wrap against the readout rate,
the bus budgets between lane pairs and at both edges, partition and die
areas against the 2:1 outline, macro fit and pin edges, the bus's pin count
and M5 demand (about 40% of M5 in a lane pair, high but not shown to fail),
IR drop against the top's 2% share, and scan chain lengths. No fault was
shown in them.

3. Review of the rebudget
=========================

The rebudget of the partitions' ports, the buffers at every partition pin
and the balance of the top's clock tree (the plan, sections 8.4, 8.6 and
9.1) were read by a reader who had no part in them, with the requirements
and the plan alone. The findings are listed in the following table. The
budget windows were derived from arrivals, not chained from one partition
to the next, and release 1.0 keeps them as they are: flat timing of the
assembled block holds every instance to its windows and shows the real
margins, and a change of the windows now would need every level laid out
and signed off again.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-13
     - high
     - ``bus_out`` is constrained to change no earlier than 28 ps after its
       lane pair's mean clock, while the lane pair below counts on 30 ps.
       With the two instances' registers 10 ps either side of the top's mean,
       which section 8.6 allows, a bit can arrive at 8.5 ps, 21.5 ps under
       the budget, with no cell on the channel.
     - Closed in release 1.1. The budgets are chained (plan, section 9.1):
       ``bus_out`` may change no earlier than 60 ps, and ``bus_in`` counts on
       30 ps, which leaves the 30 ps that section 8.6 allows between two
       instances. Each lane pair holds ``bus_out``'s minimum with its own
       sign-off. No path to ``bus_out`` needs a delay cell for it; 12 stand
       there from the repair on the global routes, and those paths hold by
       12.8 ps or more without them.
     - Release 1.0 (run F2) held by measurement alone. Release 1.1: the
       lane pair's sign-off holds the window, and flat timing reads every
       instance inside it (run C6).
   * - DR-14
     - medium
     - The lane pair's ``evt_*`` window [43, 280] ps meets statistics'
       [40, 280] ps with no room for the channel wire or for clock offset
       between the two partitions (up to 20 ps by section 8.6).
     - Closed in release 1.1. ``evt_*`` leaves the lane pair in 63 to
       280 ps and statistics takes it in 33 to 320 ps, which leaves the
       channel and the 30 ps offset on both sides (plan, section 9.1).
     - Release 1.0: flat timing alone (run F2). Release 1.1: both
       partitions' sign-off and flat timing (run C6).
   * - DR-15
     - medium
     - Section 9.1 read as if lane pair 0's ``bus_in`` maximum of 820 ps came
       from a flat run before the north port's delay cells, which then add
       their slow-corner delay on top of it.
     - The plan states that the maximum was taken from a flat run with the
       north port's delay in place (763.7 ps plus 50 ps).
     - Flat timing: lane pair 0's latest ``bus_in`` arrival is 774.2 ps
       against 820 ps (run F2).
   * - DR-16
     - low
     - In shift the ``bus_out`` and ``evt_*`` windows end at 7,970 ps, while
       the inputs that they feed allow 2,270 ps and 2,000 ps.
     - Closed in release 1.1. In shift ``bus_out`` ends at 2,230 ps and
       ``evt_*`` at 1,960 ps, the inputs' maxima less the channel and the
       offset, and ``scan_out`` at 7,470 ps for the top's scan-out ports.
     - The lane pair's sign-off in shift and flat timing in shift (run C6).
   * - DR-17
     - low
     - Section 8.4 put a buffer at every input pin, ``clk`` included, while
       section 8.6 sizes the buffer at each partition's clock pin per
       instance, which one layout of the lane pair cannot do.
     - The plan states that ``clk`` has no port buffer and that the sized
       buffer stands in the top's tree in front of each partition's pin.
     - The clock report: partitions -0.1 to +8.4 ps (slow) and +1.3 to
       +7.6 ps (fast) from the top's mean (run F2).


4. Review of the chained budgets
================================

The chained budgets of release 1.1 (the plan, sections 8.4, 8.6 and 9.1)
were read by a reader who had no part in them, with the requirements and
the plan alone, before any layout of them was signed off. The findings are
listed in the following table, and each fix was made in the plan and the
partitions' constraints before the layouts of run C6.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-18
     - high
     - The 25 ps offset between partitions took its 5 ps of OCV from
       branches of about 50 ps at the fast corner. At the slow corner a
       branch of 80 ps makes the offset 28 ps, and ``bus_out`` to ``bus_in``
       (55 - 28 = 27 against 30), ``evt_*`` (58 - 28 = 30 against 33) and
       both shift maxima miss by 3 ps.
     - The offset is 30 ps, with 10 ps of OCV for branches up to 100 ps at
       the slow corner, and 20 ps between the top and a partition.
       ``bus_out``'s minimum output delay is -52 ps and ``evt_*``'s -55 ps,
       and their shift maxima 7,740 ps and 8,010 ps.
     - Flat timing at both corners and in both modes, every instance
       inside its windows (run C6).
   * - DR-19
     - medium
     - Lane pair 3's ``bus_out`` was not chained to the south port, and
       with lane pair 3's clock taken from the clock port, 350 ps after it
       fails the port's 470 ps.
     - The plan states that every window, the top's port budgets too,
       counts from its own level's mean clock arrival. The south port is a
       row of the chain table: 60 to 350 ps, moved by -20 to +30 ps, inside
       8 to 470 ps, with margins of 32 and 90 ps.
     - Flat timing of lane pair 3's ``bus_out`` and the top's sign-off of
       the port (run C6).
   * - DR-20
     - low
     - The partitions' ``scan_out`` windows in shift ended at 7,970 ps,
       which the top's scan-out ports, with their own 7,970 ps, cannot take
       after the channel and the offset.
     - ``scan_out``'s shift maximum is 2,500 ps at both partitions, which
       leaves the top 470 ps for its own path to the port.
     - Both partitions' sign-off in shift, and flat timing in shift
       (run C6).
   * - DR-21
     - low
     - The delay that the top puts at the north port is needed but not
       sized, nor checked against setup from the 550 ps edge.
     - The run record counts those cells as a class of their own (about
       2.0 a bit) and gives lane pair 0's latest ``bus_in`` arrival in flat
       timing against its 820 ps maximum.
     - ``runs/delay_cells_first.rst``, run C6.
   * - DR-22
     - low
     - Statistics' ``evt_*`` minimum of 33 ps broke the plan's rule of
       rounding to 5 ps, and the ``evt_*`` boundary held only because of it.
     - The rule sets each input's minimum up to 9 ps above the partition's
       own need, with no rounding, and the ``evt_*`` output minimum follows
       from it.
     - The plan, section 9.1, and the port table of run C6.

The reader also found sound the output windows of all nine partition
outputs, the chain table's rows at the stated offset, the cancelling of one
layout's clock offset between stacked lane pairs, every output that the top
receives against its hold budget of 0, the top's padding rule for the inputs
that it drives, and the channel allowance.

5. Review of the clock plan
===========================

The clock structure of release 1.2, the minima derived from its trees and
the delay cell trim (the plan, sections 8.6, 9.1, 9.3, 10 and 13) were read
by a reader who had no part in them, with the requirements and the plan
alone, before the layouts of the release were made. The reader worked a
case at each corner, in each mode, at each boundary, on a reset and on a
scan path. The findings are listed in the following table, and each fix
was made in the plan, and where it says so in the flow, before run H1.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-23
     - medium
     - The AXI clock's offset was said to keep one sign at both corners
       because both paths are SLVT buffers. A clock gate at a leaf scales
       from slow to fast by 0.54 to 0.62 and an x16f by 0.68, so an offset
       of 5 ps at slow becomes -4.6 ps at fast where the AXI registers sit
       behind a gate and the ``clk`` registers behind a buffer.
     - The chain is tuned last, after the register branches, at the slow
       corner, and the plan claims no sign. The offset is read on the
       extracted routes at both corners and expected from 0 to 20 ps at
       slow with the same sign at fast.
     - The flow's partition clock records and the clock report of the
       final layouts, at both corners (run H4: +17.6 and +14.4 ps).
   * - DR-24
     - medium
     - "The crossing's hold is met by the clocks" fails in both
       directions: the clocks' hold uncertainty of 33 ps lies above any
       offset of up to 21 ps, and a later AXI clock makes ``clk`` to
       ``axi_clk`` paths need up to 54 ps.
     - The claim is removed. Paths in both directions keep delay cells
       where their own delay is short, and hold repair times both.
     - The delay cell classes of the top's register to register paths
       (run record of release 1.2).
   * - DR-25
     - medium
     - With the partitions 8 ps later than the top's registers, a buffer
       of 21 to 26 ps in front of each register branch leaves them 13 to
       18 ps early at slow, outside the 10 ps that section 9.1 counts on.
     - A round of branch buffers is kept only where it brings the
       partitions' mean offset closer to 0, as the flow already did, and
       the plan says so. The buffers at the partitions' pins then set each
       within 10 ps at both corners.
     - The clock report of the final layouts, partitions from the top's
       mean at both corners.
   * - DR-26
     - medium
     - The top's 6 ps over a partition's minimum was derived at the fast
       corner. At slow, lane pair 0's pin is reached in 125 ps, whose 5%
       OCV is 6.25 ps, so the north port's ``bus_in`` keeps -0.25 ps.
     - No change of margin. The plan states that the padding binds at the
       fast corner: at slow the lane pair's need is 13 ps lower and a delay
       cell 1.6 times slower, which covers the 6.3 ps.
     - The top's sign-off hold at slow through the partitions' views, and
       flat timing of every instance's windows at slow.
   * - DR-27
     - medium
     - An ICGx4 leaf with 20 sinks has 3.4 to 4.5 times a buffer leaf's
       drive resistance, so its edge would reach 75 to 100 ps at slow,
       over the 60 ps limit.
     - None in the plan. The tree builder sizes each leaf's load to its
       slew aim, and a gate's registers stay a few fF.
     - The routed trees' worst clock pin slew at slow, 40.0 ps in the lane
       pair and 44.8 ps in statistics (run H4), and the sign-off's clock
       slew check at the typical corner.
   * - DR-28
     - low
     - Section 13 called a 6.48 um channel three rows of cells. With rows
       of 0.27 um it is 24.
     - Corrected.
     - The plan, section 13.
   * - DR-29
     - low
     - The trim stage named its corners but no mode. A cell on a
       ``scan_in`` path, untimed in func, could be taken out and shift
       would then miss hold.
     - The plan states that the trim and the last repair time func and
       shift together, in the layout mode with ``scan_en`` free.
     - Both partitions' and the top's sign-off in shift.
   * - DR-30
     - low
     - Section 10 gave chain lengths of about 1,100 and 900 flops from an
       estimate, where statistics has 2,876 scan flops and the top's
       ``clk`` domain 4,339, so its chains are the longest and a full load
       takes 14.5 us.
     - The table gives the stitched lengths: 1,347 to 1,348 a lane pair
       chain, 719 in statistics, 1,446 to 1,447 in the top's ``clk``
       domain and 411 in its ``axi_clk`` chain.
     - The floorplan check's chain lengths and the scan shift simulation
       of every chain.

The reader also found sound every window and margin of the chain table,
recomputed at both corners and in both modes, the 20 and 30 ps offsets,
the arguments against both early branches, the expected insertion delay
of the lane pair and statistics, the reset sequence and the ``core_rst``
windows, the scan chains' single domain, the flow-state loop budget and
the trim's 4 and 2 ps.

6. Review of the spare cells and changes in metal
=================================================

The spare cells of release 1.3 and the procedure of a change in metal (the
plan, section 14) were read by a reader who had no part in them, with the
requirements and the plan alone, after the first layouts with spares (run
K4) and before the base of release 1.3 was laid out and before the change
of release 1.3.1 was made. The reader worked each case through with its
numbers. The findings are listed in the following table, and each fix was
made in the plan and, where it says so, in the flow before run K6.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-31
     - high
     - The wide group (6 NAND4, 4 NOR4, 6 XOR-type) held less than a
       quarter of a 128-bit reduction (8 first-level gates) or of a
       32-bit compare (8), and an all-ones reduction (34 NOR4) could not
       be built in the lane pair (32) or statistics (28). The plan's table
       gave 28 cells where the mix held 29.
     - The wide group holds 8 NAND4, 8 NOR4, 8 XNOR2 and 4 XOR2 (46 cells
       with its ties): 52 NOR4 in the lane pair, 48 in statistics and 50
       in the AXI region. The mapping is barred from a type that runs
       short or lies too far and is mapped again (section 14.6, step 4).
     - ``make spare-cells`` on run K6; run M1, which barred AOI21 and
       OAI21 and mapped again.
   * - DR-32
     - high
     - Only hold at the changed register inputs was timed. A spare input
       on a loop register's net adds about 3 fF, 21 ps through an x1
       driver, the loop's least slack, and a 150 um net on an xp75 driver
       costs 150 to 200 ps.
     - Step 6 times every end of the design for setup and hold at both
       corners and holds slew, load and fanout to their limits, and stops
       with the figure. Changes that a loop's slack cannot take, datapath
       widths and repeaters are stated as limits (section 14.7).
     - Run M1: every end met, worst setup +37.3 ps and hold +3.0 ps
       after the change, no limit broken, longest new net 81.1 um.
   * - DR-33
     - medium
     - The plan sized a fix for spares within 30 um, and its own figures
       gave 35.6, 52.9 and 55.6 um at the farthest, with general-only
       types one a group.
     - The aim is stated as one grid pitch, the distances are given as
       measured, and the assignment stops a spare over 120 um from its
       target. No groups were added in statistics, since one column on a
       50 um pitch leaves 55 um at most.
     - ``make spare-cells`` on run K6.
   * - DR-34
     - medium
     - A change inside a lane pair that rewires a driver of ``evt_*`` or
       ``bus_out`` could lose the delay cells in front of the pin, whose
       windows meet with a margin of 0, and the top was not signed off
       again.
     - Partition and clock gate inputs are sinks as register inputs are,
       and keep the delay cells in front of them. The plan states that the
       top is signed off again, with flat timing and DRC and LVS of the
       merged GDS, after a change in a lane pair.
     - Plan section 14.3; the patch finder's rewire rule
       (``scripts/eco_patch.py``). No lane pair change was made.
   * - DR-35
     - medium
     - Delay cells were one HB1 and one HB4 a general group, none in the
       wide groups, so the table-write fan-out had none, and a rewired
       33-bit memory write needing 33 delay cells found 24 in a lane pair.
     - The wide group holds an HB1 and an HB4 too. A rewired memory input
       keeps its padding as any sink does. Buffers and inverter pairs as
       a fallback are not automated.
     - ``make spare-cells`` on run K6 (HB1xp67: 17 in the lane pair).
   * - DR-36
     - medium
     - A spare flop put to use was a plain DFFHQN, unscanned, with no
       reset, and put X into its cone in every capture.
     - Spare flops are SDFHx1 with D, SI and SE tied low, so a used flop
       is stitched into its chain by three changes of net. Each used flop
       that needs a reset value takes a gate of its group.
     - The floorplan check and the scan shift simulation of run K6 and of
       the release runs.
   * - DR-37
     - medium
     - Any antenna violation stops a change, and no limit on an ECO net's
       length is stated.
     - None in the flow: no cell, and so no diode, may be added. The
       limit is stated (section 14.7). The antenna check runs after the
       change's routing.
     - Run M1: 0 antenna violations with a longest new net of 81.1 um.
   * - DR-38
     - low
     - The bus bands' groups held flops that no bus bit may use, and
       logic that no bus bit needs.
     - The band group holds only delay cells and buffers, spread along
       the bus pins.
     - Run K6.
   * - DR-39
     - low
     - "Without their outer tenth" was ambiguous, and a box by register
       name can sit far from a region split across the column.
     - The plan states a tenth cut on each of the four sides. Statistics'
       readout group covers the readout registers, which lie together.
     - ``runs`` record of the spares (group positions).
   * - DR-40
     - low
     - The utilization added was given as 1.0 and 0.5 points, where the
       area gives 0.47 and 0.19, and the spare flops' clock power was not
       counted.
     - The figures are corrected for the final mix (0.59 and 0.25 points)
       and the clock pins' power is stated against the leakage.
     - Plan section 14.5; the clock power of the release record.
   * - DR-41
     - low
     - Spares and tie nets are held dont_touch, which bars the changes of
       connection that step 5 makes.
     - Step 5 lifts the hold on the cells that it uses and on their tie
       nets for the change alone, and sets it again.
     - Run M1.
   * - DR-42
     - low
     - Some changes cannot be made in metal at all (a new signal between
       levels, a change that differs between lane pair instances).
     - None: stated as limits (section 14.7).
     - None.

7. Review of the derivative at 512 flows per port
=================================================

The derivative's plan (the plan, section 15) was read twice for faults.
The first reading, of its first figures, found DV-1 to DV-3 before its
first synthesis. The second was by a reader who had no part in it and had
the requirements and the plan alone, after the first synthesis and
placement (runs V1 to V3) and before the first full pass. That reader
worked the state loop with the memory select at the slow corner,
back-to-back packets of flows 255 and 256, a counter readout of flow 511,
writes during the 512-entry walk, the bus pins at the narrower edge, IR
drop over statistics' sixteen memories and the event links' crossing of
the channel. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DV-1
     - high
     - Sized from its area alone, statistics at the column's full height
       fits five memory rows, so sixteen memories need four columns and
       leave about 25 um for its two update channels and event strip,
       against 35 to 42 um in the base. Widened to fit, its utilization
       falls to about 44% against 52%.
     - Statistics' width is set by its four memory columns and its height
       by the starting utilization, centred on the column (plan 15.4).
     - ``make utilization`` and ``make channel-widths`` of run V4.
   * - DV-2
     - medium
     - With no outline in the derivative's top limits, a layout that moved
       the die by 15 um would still pass every level.
     - The outline is fixed at the derivative's RTL freeze and held by a
       goal on ``die_area_um2`` in the specification's limits for the
       top (plan 15.12).
     - The top's goals check.
   * - DV-3
     - low
     - The first plan shared the drop as 1.5% and 1.5%, because statistics'
       memory power doubles, but its current density barely changes.
     - The base's split of 2% for the top and 1% for each partition stands.
     - Each level's ``ir`` check and ``make ir-split`` of run V4.
   * - DV-4
     - medium
     - Taps every 24.948 um from the core's west edge put a column at
       x 99.79 um, inside the east delay table's pin band when that table
       stands flush with the core's east edge.
     - None needed in the flow. Taps of a row piece that starts beside a
       memory follow that piece, and the placement's legality check fails
       on any tap under a band. It did so in run V2 (37 taps under the
       loss profiles' and a flow-state memory's bands), and the placement
       script now moves the flow-state pair clear and stops on the loss
       profiles' band (plan 15.5).
     - The placement check of runs V2 and V3.
   * - DV-5
     - medium
     - The 52 event links that run about 38 um along the channel meet a
       budget with no margin: the lane pair's outputs may change until
       280 ps and statistics' inputs take them until 320 ps, which leaves
       10 ps of channel wire where these links have seven times the
       length.
     - Flat timing holds every instance to its windows, so it judges these
       links on their extracted wires. In run V5 statistics' event inputs
       arrive by 219.1 ps, 101 ps inside the window, so they need no
       budget of their own.
     - Flat timing of run V5.
   * - DV-6
     - medium
     - The lane pair's macro power rises from 10.5 to 13.5 mW while its
       area grows by 10%, and the base was near its 1% share. Each port's
       two flow-state memories now face one channel with their clock
       buffers and the update logic.
     - The grid is kept, and the drop was measured before the outline was
       fixed: 0.62% on VDD and 0.51% on VSS in run V5.
     - The ``ir`` check of ``lane_pair_f512`` in run V5 and ``make
       ir-split``.
   * - DV-7
     - low
     - The statistics and top drop was argued from average density alone,
       with no base figure for statistics.
     - The base figures are in the release record (0.66% statistics,
       1.10% top), and the derivative's are measured.
     - The ``ir`` checks of run V5 and ``make ir-split``.
   * - DV-8
     - low
     - The loop's placed slack of 101 ps has ideal clocks. Routed, the
       base's update paths kept 21 to 53 ps, so the derivative's margin is
       likely near that, too little for a change in metal to the loop.
     - The routed figure is the one that counts (+68.3 and +72.5 ps on run
       V5's layout), and the loop stays a limit of changes in metal
       (plan 14.7).
     - ``make state-loop LOOP_STAGE=9_final`` on run V5's layout, and the
       lane pair's sign-off timing.
   * - DV-9
     - low
     - Flows 44 and 300 share row 44. A compare on the row alone would drop
       a clear of flow 300 against an event of flow 44, or skip entry 300
       in the walk.
     - None needed: every collision compare (walk skip, AXI merge, counter
       clear) is on the full flow index.
     - ``upper_flows`` (row twins back to back, writes and clears beside a
       busy twin); a merge compare cut to eight bits fails it.
   * - DV-10
     - low
     - The plan gave the pin widths only at 256 flows, and not what an
       access to flow 512 or above returns.
     - The plan lists the pins that widen (15.6). The interface
       specification states that its maps name flows 0 to 511 only at 512
       flows, since the address of flow 512 is the next port's flow 0.
     - ``axi_map`` and ``upper_flows``.
   * - DV-11
     - low
     - Initialization of 512 entries takes about 1,536 cycles, twice the
       base's, so a port's first descriptor and its flow-state writes wait
       that long after reset.
     - None. Writing both memories in one cycle would change a base module
       that releases 1.3 and 1.3.1 share. The interface specification
       gives 520 slots for the derivative.
     - ``upper_flows``, first descriptor of every port within 520 slots.
   * - DV-12
     - low
     - The column is 84.24 um taller than statistics, 39 steps of 2.16 um,
       so statistics cannot stand 41.04 um from both ends.
     - The plan gives 41.04 um (south) and 43.20 um (north).
     - Plan 15.4.
   * - DV-13
     - low
     - The sum of statistics' width was given as 112.08 um, where its parts
       add to 112.24 um.
     - Corrected; the die is unchanged.
     - Plan 15.4.
   * - DV-14
     - low
     - The lane pair's core of 118.80 x 118.80 um is at 54.03%, 8 um^2
       short of 54%.
     - Stated; ``make utilization`` reads the placed figure.
     - ``make utilization`` of run V5.
   * - DV-15
     - low
     - The plan named a bench section that it did not hold, a finding
       (DV-3) that it did not define, and a pin band that its macro
       section did not describe.
     - The bench is section 15.10, DV-3 is named as this review's, and
       15.5 describes the band.
     - Plan 15.

The reader also worked the following and found them sound: the macro
areas (4,670.4 and 22,471.7 um^2), statistics' height and the die (1.97 to
1), the flow-state pair's spacing and grid, the counter rows' grid and
tap clearance, the loop's cycles (read at R, write at R+2, next read at
R+3) with the select in the read cycle, a readout of flow 511 from memory
1 row 255, the counter clear in 256 cycles, the walk of 3.07 us against
the 2^31 ns window, the bus pins (two M5 tracks a bit, 111.552 um, 44% of
the edge's tracks) and budgets between lane pairs, and the channel's
tracks for the moved event links.

8. Review of the derivative's closure
=====================================

The closure of the derivative's first pass changed its clock balance, the
trim of its delay cells, its timing view and the reading of flat timing
(the plan, sections 15.4, 15.8, 15.11 and 15.13). Before the release run,
a reader who had no part in the closure and had the requirements and the
plan alone tried to break these changes. It worked statistics' branch
sizing at both corners, the merge of delay cells against the partition
input floors, the west inputs' floor, the power with each memory once, the
coupling read in flat timing, the IR drop and the spares beyond
statistics' ends. The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DW-1
     - medium
     - The merge of two delay cells into one was stated with the 4 ps
       margin and 2 ps guard alone. A cell in front of a lane pair's
       ``acc_*`` input must also keep the input's hold budget and 6 ps
       (section 9.3), which the margin does not imply, and a merge of a
       pair whose middle net has other loads takes delay off them.
     - The merge takes the same acceptance as a removal: every load's
       hold, setup, the net's limits and the partition input floors. It
       is tried only where the first cell drives the second alone (plan
       15.13).
     - The trim's floor test in ``merge_delay_cell_pairs``; flat timing
       of the release run holds every instance in its windows.
   * - DW-2
     - medium
     - Kept coupling counts 2.0 fF of ``bus_out[926]``'s 3.6 fF, all of it
       to neighbouring bus bits that switch on the same edge. Where they
       switch together the edge is not slowed, and the earliest change
       comes as early as the grounded reading put it, 1.75 ps before the
       view in run V6.
     - The derivative's top view takes 8 ps off every output's earliest
       change (5 ps in the base), and the view is checked against flat
       timing with the coupling kept and with it grounded (plan 15.13).
       No timing of the project or of sign-off analyses crosstalk.
     - ``make top-view-check`` and ``make top-view-check-grounded`` in
       the release run.
   * - DW-3
     - low
     - The plan put statistics' deeper tree down to its height, but the
       base's statistics was as tall (426 um). It is 1.88 times as wide,
       with its registers around four memory columns. Which figure the
       290 ps aim measures was not stated.
     - Cause restated, and the aim named as the top's register mean, from
       which the budgets count (plan 15.8).
     - ``make clock-report`` of the release run.
   * - DW-4
     - low
     - The derivative's partition pins are reached at 143 to 148 ps (slow),
       beyond section 8.6's ranges, so the OCV on the unshared branches is
       up to about 1.5 ps over the allowances that section 9.1 derives.
     - The budgets are kept and their hold at every instance is shown by
       flat timing, which times the branches as routed (plan 15.8).
     - ``make flat-timing`` of the release run.
   * - DW-5
     - low
     - The floor of 909 was given with one shortfall of 22 to 23 ps, while
       ports 0, 2 and 3 are clocked 5.7 to 7.3 ps later, and with the 4 ps
       margin where the trim keeps 6 ps.
     - The shortfall is given by port and the floor by the cells' delays
       in place, with the trim's margin and guard (plan 15.13).
     - ``make delay-cells`` of run V8, whose layouts the release run V10
       rebuilt byte for byte.
   * - DW-6
     - low
     - The lane pair's memory power per unit area rises 16%, twice
       statistics', and its four flow-state memories stand across
       channels bounded by macros, but only statistics' drop was argued.
     - The lane pair's drop is stated as measured (plan 15.7).
     - The ``ir`` check of ``lane_pair_f512`` and ``make ir-split``.
   * - DW-7
     - low
     - The plan said the first pass signed off every level while listing
       its open items, and a proof does not change the sign-off command's
       count of the surviving mutant.
     - The pass's result is restated. The mutant stays counted as a
       survivor, with the proof as the reason it cannot be killed, since
       the RTL stays frozen (plan 15.12 and 15.13).
     - ``make formal``; the mutants check of the release run.
   * - DW-8
     - low
     - The plan listed the derivative's replaced scripts but not the base
       scripts that the closure changed.
     - Listed, each with why the base's layouts do not move (plan 15.1).
     - Releases 1.3 and 1.3.1 rebuilt from commit afce8d0, whose layout
       scripts the release commit keeps, byte-equal to run F8.
   * - DW-9
     - low
     - The order of the branch sizing against the last hold repair and the
       trim was not stated; sized after them, paths out of statistics
       could lose up to 4 ps of hold.
     - Stated: the sizing precedes the partition input padding, the hold
       repair on the extracted routes and the trim (plan 15.8).
     - The detailed route stage's order; hold in the release run.
   * - DW-10
     - low
     - The four general spare groups beyond statistics' ends lie 127 um
       from the top's logic strip, beyond the 120 um reach of section 14.
     - None. The groups (80 cells) cost little and can still serve the
       nets that pass them; their reach stays listed.
     - ``make spare-cells``.

The reader also recomputed the memory counts and their power at the
specification's figures, the outline and statistics' offsets, the areas
beyond its ends, the clock table's offsets against the 10 ps aim, the IR
split and the channels, and found no fault in them.


9. Review of the repaired gap rule
==================================

The gap rule was found to miss an idle just under 2^48 ns, which wraps
``(A - G) mod 2^48`` below 2^31, and the rebuild's span wrapped the same
way. The repair measures the gap from T as well, and a rebuild raises every
entry when ``(B - T) mod 2^48 + (T - G) mod 2^48`` reaches 2^33 (the plan,
section 5.3, and the interface specification, section 5.5). A reader who
had no part in the repair, with the requirements and the plan alone, worked
idles of 2^31, 2^33, 2^48 - 2^31 and 2^48 - x ns (x below, equal to and
above T - G), bursts that move T far from G, the largest steps that pass,
walk ends, an abandoned walk, a core reset and reorder-allowed flows
through it, and found T less than 2^31 past G wherever the rule reads it.
The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DI-1
     - high
     - After a hold the top's copy of T holds the held arrival, so the
       compare no longer holds the descriptor, and the plan named nothing
       else that keeps it back while ``port_open`` is still seen high.
       Accepted before the rebuild, a descriptor after an idle of
       2^48 - 1,000 ns kept flow 5's release 3 s ahead.
     - A hold stays outstanding until the port is seen to open again,
       and no descriptor is accepted while it does (the descriptor port's
       outstanding-hold flag). The lane pair's T is not loaded at the
       hold. Stated in the plan, section 5.3.
     - The bench's ``idle_wrap`` run (every port holds once and releases
       at A + D) and the ``arrival`` run.
   * - DI-2
     - medium
     - If ``port_open`` were seen high one stage before ``port_floor``
       carries the new G, the compare would use the old G: a second
       rebuild after a long idle, or an initialization that takes more
       than ``FLOWS_PER_PORT + 8`` slots.
     - Both leave the lane pair from registers loaded at the same edge and
       are sampled together in the top. Stated in the plan, section 5.3.
     - The bench's ``arrival`` run (gaps of 2^31 and 2^33 ns, one hold
       each) and its check of the first descriptor's wait.
   * - DI-3
     - low
     - A release written by software at A + 100 would be raised by a
       rebuild to F, so the walk would change a verdict.
     - None needed: a flow-state write carries only the loss state, and
       the entry's release is written as the walk's floor F (the
       interface specification, section 6.3).
     - The bench's ``axi_map`` and ``flow_burst`` runs.

An idle of ``k * 2^48 + y`` ns with y below 2^31 is still seen as y, as the
interface specification, section 4.3, states. The 48-bit field cannot tell
it apart.
