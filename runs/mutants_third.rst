.. ============================================================================
.. mutants_third.rst : checked premises of the fourteen surviving mutants
.. ============================================================================

=================================================
Run M3: premises of the surviving mutants checked
=================================================

The third layouts' whole runs left fourteen mutants that the benches do not
catch: six in the lane pair's draw, five in statistics' and three in the
top's. Runs M1 and M2 answered each by an argument worked through on the RTL,
and every argument rests on a guarantee of the top level or of the
specification. Those guarantees are now checked. A guarantee that the top's
ports show is an assertion of the testbench, in every run. A guarantee at a
partition's inputs, or inside a partition, is a property proved with SBY,
because the sign-off command's design check forbids a bench that reaches
inside the design. The RTL and the mutant draws are unchanged, so the same
fourteen mutants still survive. What is new is that the premise of each
argument now fails a check when it is broken.

1. Assertions in the testbench
==============================

The checker ``impairment_engine_tb_checks`` stands beside ``dut`` in the
top's testbench and sees only the top's ports. Its assertions are concurrent
SVA and run in every run of the bench, in Verilator and in the simulator. The
following table lists them with the rule of the interface specification that
each states.

=========================== ============================================ ===========
Assertion                   Rule (interface specification)               Section
=========================== ============================================ ===========
``a_core_reset_length``     ``rst_n`` is low for at least 16 ``clk``     3.2
                            cycles
``a_axi_reset_length``      ``axi_rst_n`` is low for at least 8          3.2
                            ``axi_clk`` cycles
``a_ready_low_in_reset``    ``desc_ready`` is 0 from edge 5 of the core  3.2
                            reset
``a_no_accept_in_reset``    no descriptor is taken after edge 4 of a     3.2, 5.6
                            core reset, nor in the 256 cycles of the
                            counter clear after it
``a_no_accept_before_init`` a port takes no descriptor in the            3.2, 5.5
                            ``3 * FLOWS_PER_PORT - 3`` cycles after its
                            first valid one, which its initialization
                            needs
``a_flow_state_slverr``     a flow-state write to port p is answered     6.1
                            SLVERR while STATUS bit p is 0, taken as
                            any write that is whole before port p could
                            have finished its initialization
=========================== ============================================ ===========

The two reset lengths check the bench's own stimulus, since the design's
same-edge reset arguments need a reset of more than one cycle. The bound of
``a_no_accept_in_reset`` after the release is weaker than that of
``a_no_accept_before_init``, so after the release it can fire only together
with it. ``a_flow_state_slverr`` allows five cycles for the decision and
twelve cycles of a core reset before it drops a port's flow state, so it
never judges a write that the slave may still decide with the old STATUS.

Each assertion was seen to fail on a patched copy of the sources, built in
a scratch folder by ``tests/mutants/run_bench.sh`` (``run_demos.sh`` runs all
patches). Verilator stops at the first failed assertion, so the assertions
that fire together with another were read from the simulator's log. The
results are given in the following table.

============================== ====================================== ============================
Patch                          Change                                 Assertion seen
============================== ====================================== ============================
``short_core_reset``           a core reset of 12 cycles in the       ``a_core_reset_length``
                               reset run
``short_axi_reset``            an AXI reset of 6 cycles in the reset  ``a_axi_reset_length``
                               run
``ready_in_reset``             ``desc_ready`` follows ``desc_valid``  ``a_ready_low_in_reset``,
                               while the port is in reset             ``a_no_accept_in_reset``
``accept_before_init``         a port accepts while it is not open    ``a_no_accept_before_init``
``flow_state_before_init``     the slave takes flow-state writes      ``a_flow_state_slverr``
                               without STATUS bit p
============================== ====================================== ============================

The failing lines follow, one for each assertion.

.. code-block:: text

   %Error: impairment_engine_tb_checks.sv:85: Assertion failed in impairment_engine_tb.u_checks.a_core_reset_length:
     rst_n was low for 12 clk edges, under the minimum of 16
   %Error: impairment_engine_tb_checks.sv:155: Assertion failed in impairment_engine_tb.u_checks.a_axi_reset_length:
     axi_rst_n was low for 6 axi_clk edges, under the minimum of 8
   ERROR: tb/impairment_engine_tb_checks.sv:90: desc_ready ff at edge 7 of the core reset
   ERROR: tb/impairment_engine_tb_checks.sv:99: descriptor taken (ports ff) 2 clk edges after the core reset ended,
     before the 256-row counter clear
   %Error: impairment_engine_tb_checks.sv:107: Assertion failed in impairment_engine_tb.u_checks.g_port[1].a_no_accept_before_init:
     port 1 took a descriptor 2 clk edges after its first valid one, before its 256 flows were initialized
   %Error: impairment_engine_tb_checks.sv:161: Assertion failed in impairment_engine_tb.u_checks.a_flow_state_slverr:
     flow-state write to port 0 answered OKAY before the port's flow state could be initialized

2. Proofs
=========

Two SBY jobs in ``formal/`` hold the guarantees that the ports do not show.
Each binds a checker into the RTL as it stands, and each is run from that
folder with ``sby -f JOB``.

``top_interfaces.sby`` takes the top's RTL with the lane pairs and statistics
cut out, so that every output of theirs is free, and checks what the top
drives into them. ``top_harness.sv`` gives ``axi_clk`` on every second rise
of ``clk``, resets that start asserted and keep their minimum lengths, and
free values on every other input. Two assumptions stand in for the
partitions: ``port_open`` is low in the cycle after a partition reset, and
statistics answers once for each command. The job has two tasks. The
``induction`` task proves every property but one without a bound
(``abc pdr``). The ``bounded`` task checks all of them for 220 steps of the
global clock (``abc bmc3``), which are 110 ``clk`` cycles from power-up and
cover the first reset, the seed load and the first requests of the AXI
slave. The property left out of the induction task (read data own) was
still undecided when a first run that held it too was stopped after 20
minutes, so it is covered by the bounded task alone. It was also checked by
hand to 500 steps (250 ``clk`` cycles), which passed in 23 minutes.

``partition_guarantees.sby`` proves three properties inside the lane pair
and statistics by k-induction (``smtbmc z3``, depth 4), with the memory
macros cut out and their read data free.

The properties are listed in the following table.

================================ ============================================================== ===========
Property (checker)               Statement                                                      Proof
================================ ============================================================== ===========
target steady                    at each lane pair, ``tw_target`` equals the command's target   induction
(``top_interface_checks``)       in the two cycles before ``tw_valid`` and, for a table
                                 command, in the 12 cycles after it
no second command                no command reaches a lane pair within 12 cycles of a table     induction
                                 command
flow state after opening         a flow-state command for port p reaches the lane pair only     induction
                                 after ``port_open`` of p has been high since the partition
                                 reset
hold in reset                    ``hold_valid`` is 0 in the last cycle of the partitions'       induction
                                 reset
ready in statistics' reset       ``core_ready`` is 0 in the cycle after every cycle of          induction
                                 statistics' reset, whatever ``stats_ready`` shows
accept after statistics          no descriptor is accepted before ``stats_ready`` has been      induction
                                 seen since statistics' reset
counter fields steady            ``cnt_req_op``, ``cnt_req_port``, ``cnt_req_flow`` and         induction
                                 ``cnt_req_word`` hold from the cycle before ``cnt_req_valid``
                                 until the response
read data own                    an OKAY counter read returns the response to its own read      bounded
                                 command, not that of a clear
command address use              bit 7 of the lane pair's command address reaches an enabled    induction
(``lane_pair_checks``)           memory only in a delay-table or flow-state write
update after read                a packet in the last-read stage writes its own flow's entry    induction
(``port_pipeline_checks``)       in the next cycle
clear meets event                a clear that meets an event read of its flow is followed by    induction
(``counter_bank_checks``)        the event's write to that row, from a zero base
================================ ============================================================== ===========

On the unchanged RTL every task passed. The bounded task took 86 s of
process time and the induction task 674 s.

.. code-block:: text

   SBY [top_interfaces_bounded] summary: engine_0 (abc bmc3) returned PASS
   SBY [top_interfaces_induction] summary: engine_0 (abc pdr) returned PASS
   SBY [partition_guarantees_lane_pair] summary: successful proof by k-induction.
   SBY [partition_guarantees_statistics] summary: successful proof by k-induction.

Each property was seen to fail on a patched copy of the RTL, by
``tests/mutants/run_formal_demos.sh``, which runs the bounded task of the
top's job and names the failed assertion from the witness instead of
replaying the trace. The results are given in the
following table.

================================== ============================================= ==========================
Patch                              Change                                        Failed property
================================== ============================================= ==========================
``target_late``                    ``tw_target`` reads 0 in ``TABLE_ISSUE``      target steady (before)
                                   until the issue slot
``target_not_held``                ``tw_target`` reads 0 in ``TABLE_SETTLE``     target steady (after)
``command_repeated``               a second command in the settle's issue slot   no second command
``flow_state_before_init``         the slave takes flow-state writes without     flow state after opening
                                   STATUS bit p
``hold_in_reset``                  ``hold_valid`` follows ``desc_valid`` in      hold in reset
                                   reset
``core_ready_unreset``             ``core_ready`` without its reset              ready in statistics' reset
``ready_without_statistics``       ``core_ready`` without ``stats_ready``        accept after statistics
``counter_command_early``          ``cnt_req_valid`` from the unsampled request  counter fields steady
                                   flag
``read_data_from_clear``           ``ack_data`` loaded by clears only            read data own
``loss_write_enables_delay_table`` a loss-profile write enables the even delay   command address use
                                   table
``update_skipped``                 a packet's update dropped when a read         update after read
                                   follows it
``clear_base_kept``                the event after a clear counts from the       clear meets event
                                   memory's row
================================== ============================================= ==========================

The script's lines follow. A frame is one step of the global clock, half a
``clk`` cycle.

.. code-block:: text

   command_repeated: top_interface_checks.sv:105.21-105.48 frame 143
   core_ready_unreset: top_interface_checks.sv:135.13-135.34 frame 107
   counter_command_early: top_interface_checks.sv:168.13-168.95 frame 129
   hold_in_reset: top_interface_checks.sv:124.13-124.49 frame 43
   read_data_from_clear: top_interface_checks.sv:210.13-210.49 frame 145
   ready_without_statistics: top_interface_checks.sv:148.13-148.33 frame 111
   target_late: top_interface_checks.sv:98.21-98.76 frame 137
   target_not_held: top_interface_checks.sv:104.21-104.66 frame 139
   flow_state_before_init: top_interface_checks.sv:110.21-110.64 frame 137
   clear_base_kept: check_1114 at counter_bank_checks.sv:28.13-28.41 step 2
   loss_write_enables_delay_table: check_1202 at lane_pair_checks.sv:23.13-23.58 step 1
   update_skipped: check_533 at port_pipeline_checks.sv:23.13-23.29 step 2

3. Survivors
============

The fourteen survivors are listed in the following table with the guarantee
that each argument rests on and what now checks it. The mutant numbers are
those of the third layouts' runs, which the draws of this run repeat.

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Mutant
     - Place
     - Guarantee
     - Checked by
   * - lane pair 17
     - ``flow_state_unit.sv:91``, port B, ``walking || (mode == MODE_DRAIN)``
       stuck at 1
     - No flow-state write is pending in the closed and initializing modes:
       the slave answers SLVERR until STATUS bit p is set, and the command
       reaches the lane pair only after ``port_open`` has risen.
     - ``a_flow_state_slverr``, ``a_no_accept_before_init``; flow state
       after opening (induction)
   * - lane pair 30
     - ``flow_state_unit.sv:91``, port B, ``mode == MODE_DRAIN`` stuck at 0
     - A write deferred by a drain is done about nine cycles after its
       command, before the target changes or the next command arrives.
     - target steady, no second command (induction)
   * - lane pair 92
     - ``flow_state_unit.sv:91``, port B, ``mode == MODE_DRAIN`` inverted
     - Those of 17 and 30.
     - as 17 and 30
   * - lane pair 97
     - ``flow_state_unit.sv:279``, port B, reset of ``hold_request`` lost
     - ``hold_valid`` is 0 in the last cycle of the partition reset, and a
       core reset lasts more than one cycle.
     - hold in reset (induction); ``a_core_reset_length``
   * - lane pair 103
     - ``lane_pair.sv:94``, ``tw_valid`` inverted for ``command_target``
     - ``tw_target`` holds from two cycles before a command until the
       command is done.
     - target steady, no second command (induction)
   * - lane pair 107
     - ``flow_state_unit.sv:322``, port A, ``walk_fresh`` not set when
       initialization ends
     - Nothing is accepted before the port opens, so T still equals A0 at
       the first walk read.
     - ``a_no_accept_before_init``
   * - statistics 15
     - ``counter_bank.sv:88``, ``~clear_hits_read`` stuck at 1
     - A clear that meets an event of its flow is followed by the event's
       write to that row from a zero base, which overwrites the clear's
       extra write of 0.
     - clear meets event (induction)
   * - statistics 27
     - ``statistics.sv:127``, ``|bank_done`` stuck at 0
     - Only a clear's response data changes, and it reaches no output: a
       write response carries no data, and a counter read returns the
       response to its own command.
     - read data own (bounded)
   * - statistics 31
     - ``statistics.sv:156``, reset of ``stats_ready`` lost
     - ``core_ready`` is held low by the same reset in the cycle that could
       read the late ``stats_ready``, and a core reset lasts more than one
       cycle.
     - ready in statistics' reset (induction); ``a_core_reset_length``
   * - statistics 108
     - ``statistics.sv:75``, ``cnt_req_valid`` inverted for the request
       fields
     - The command fields hold from one cycle before the command until its
       response.
     - counter fields steady (induction)
   * - statistics 111
     - ``counter_bank.sv:66``, ``init_active`` stuck at 0 in ``event_read``
     - No event arrives during the counter clear after reset, because
       nothing is accepted before statistics is ready.
     - accept after statistics (induction); ``a_no_accept_in_reset``,
       ``a_no_accept_before_init``
   * - top 21
     - ``axi_lite_slave.sv:248``, bit 7 of a loss-profile write's row index
     - The 128-row loss table takes address bits 6 to 0, and bit 7 reaches
       only idle memory pins in a loss-profile write.
     - command address use (induction)
   * - top 94
     - ``flow_state_unit.sv:95``, ``last_read_flow == walk_index`` stuck
       at 0
     - The packet read one cycle before the walk's write writes the entry
       itself in the next cycle.
     - update after read (induction)
   * - top 108
     - ``flow_state_unit.sv:91``, lane pair 3, port A, ``walking`` stuck at 1
     - As lane pair 17, for port A.
     - as lane pair 17

No survivor is left without a check of its premise. None is proved
unobservable at the ports: the step from each guarantee to the mutant's
harmlessness is still the argument of run M1 or M2.

4. Sign-off runs
================

The lock, design and bench checks were run at every level, and the mutant
checks at every level, on the unchanged RTL with the new testbench. The
results are given in the following table, against the third layouts' whole
runs (for the lane pair, after the two tests of run M2).

=================== ==================== ==================== ===========
Check               Before               This run             Bar
=================== ==================== ==================== ===========
top, bench          10 runs passed       14 of 14 items       all
lane pair, bench    10 runs passed       13 of 13 items       all
statistics, bench   10 runs passed       13 of 13 items       all
top, all            29/30                29/30                26
top, control        18/20                18/20                14
lane pair, all      28/30                28/30                26
lane pair, control  16/20                16/20                14
statistics, all     27/30                27/30                26
statistics, control 18/20                18/20                14
=================== ==================== ==================== ===========

The same fourteen survivors were named, with the same numbers. The lines of
the runs follow.

.. code-block:: text

   impairment_engine --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        14 of 14 items passed, 90 s
   figures: bench_min_port_mpps=333.3 bench_max_latency_cycles=10
   SIGNOFF PARTIAL impairment_engine (not signed off): 3 passed; not run: coverage, mutants, ...

   lane_pair --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        13 of 13 items passed, 100 s

   statistics --only lock,design,bench
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 0 s
   PASS  bench        13 of 13 items passed, 104 s

   impairment_engine --only mutants
   PASS  mutants      2 of 2 items passed, 550 s
   SIGNOFF PARTIAL impairment_engine (not signed off): 1 passed; not run: lock, design, bench, ...

   lane_pair --only mutants
   PASS  mutants      2 of 2 items passed, 222 s
   SIGNOFF PARTIAL lane_pair (not signed off): 1 passed; not run: lock, design, bench, ...

   statistics --only mutants
   PASS  mutants      2 of 2 items passed, 146 s
   SIGNOFF PARTIAL statistics (not signed off): 1 passed; not run: lock, design, bench, ...

The verdicts are partial only because each run was limited to the checks
named. The workload run still prints ``FIGURE min_port_mpps 333.3`` and
``FIGURE max_latency_cycles 10``. The ten runs of the bench took 2.9 s of
simulation in the top's bench check, against 3.2 s in the third layouts'
whole run of the top, so the checker adds no time that can be measured. All
ten runs also passed in the simulator on the unchanged sources.

5. Not checked
==============

The fourteen mutants still survive, and the arguments from each guarantee to
the mutant's harmlessness were not proved. The top's properties hold for any
behaviour of the lane pairs' and statistics' outputs that meets the two
assumptions, which were not themselves proved on the partitions' RTL. The
read data property (statistics 27) is bounded to 110 ``clk`` cycles in the
job and 250 in the run by hand, which covers the first counter requests
after the first reset only. The 12-cycle hold window rests on run M2's
estimate of a deferred flow-state write, not on a proof of the lane pair's
latency. The induction job inside the partitions proves one-cycle pipeline
facts of the lane pair and the counter bank.

Of the two checks that ``target steady`` makes before a command, only the
one-cycle check was seen to fail. ``a_no_accept_in_reset`` and
``a_ready_low_in_reset`` were seen to fail in the simulator only, because in
Verilator another assertion of the same edge stopped the run first. Coverage
and gate-level simulation were not run again on the changed testbench, and
the proofs are not part of continuous integration.
