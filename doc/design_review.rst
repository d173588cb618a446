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
     - None in release 1.0. The windows hold by measurement, not by the
       budgets alone. The fix is a chaining rule that leaves the clock
       offset between instances between an output's window and the next
       input's, which costs delay cells either inside every lane pair or at
       its ``bus_out`` paths.
     - Flat timing: the earliest ``bus_out`` arrival is 56.5 ps, the earliest
       ``bus_in`` arrival at lane pairs 1 to 3 is 53.4 ps, and the hold slack
       between stacked instances 60.1 to 68.1 ps (run F2).
   * - DR-14
     - medium
     - The lane pair's ``evt_*`` window [43, 280] ps meets statistics'
       [40, 280] ps with no room for the channel wire or for clock offset
       between the two partitions (up to 20 ps by section 8.6).
     - None in release 1.0, as DR-13; the chaining rule would give statistics
       ``evt_*`` a minimum of 20 ps and a maximum of 310 ps.
     - Flat timing: latest arrival at statistics 199.7 ps, earliest 48.9 ps,
       setup slack 473.5 ps and hold slack 39.5 ps (run F2).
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
     - None in release 1.0, as DR-13; the shift output delays would follow
       the consumers' maxima.
     - Flat timing in shift: the latest arrivals lie under 400 ps, and shift
       setup slack is over 940 ps.
   * - DR-17
     - low
     - Section 8.4 put a buffer at every input pin, ``clk`` included, while
       section 8.6 sizes the buffer at each partition's clock pin per
       instance, which one layout of the lane pair cannot do.
     - The plan states that ``clk`` has no port buffer and that the sized
       buffer stands in the top's tree in front of each partition's pin.
     - The clock report: partitions -0.1 to +8.4 ps (slow) and +1.3 to
       +7.6 ps (fast) from the top's mean (run F2).

