.. ============================================================================
.. mutants_second.rst : second answer to the lane pair's mutant survivors
.. ============================================================================

===========================================
Run M2: lane pair survivors after sign-off
===========================================

The whole sign-off run of the lane pair, which tests the partition through
the top's testbench with all four instances mutated alike, caught 27 of 30
in the draw over all modules and 15 of 20 in control logic. Eight mutants
survived. Each was worked through on the RTL against the interface
specification. Two change what the top's ports show, and each now has a
directed test. The other six change nothing that the specification fixes at
the ports, and the reasons are given below.

1. Tests added
==============

The tests added to the testbench are listed in the following table. Each
was run on a copy of the RTL with the mutant written into the source, and
on the unchanged RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 14 46 20 12

   * - Mutant
     - Run
     - Test
     - With the mutant
     - Without
   * - 28
     - ``arrival``
     - A descriptor at ``G + 2^31 - 1``, with bits 30 to 0 of G all ones, is
       taken with no hold.
     - fails, the odd ports hold it
     - passes
   * - 108
     - ``flow_burst``
     - A flow-state write is the last command of each lane pair, and six
       packets of the written flow then toggle its loss state.
     - fails, the second packet drops
     - passes

Mutant 28 clears bit 20 of port B's ``port_floor`` in every cycle but the
last cycle of initialization, so the top sees G up to 2^20 ns low and holds
a descriptor just under the gap limit. The arrival run already sent such a
descriptor after two idle walks, with G's low 31 bits all ones, but never
checked that it was taken. It now checks this, so a floor bit below bit 31
that reads 0 where G has a 1 is caught on every port.

.. code-block:: text

   ERROR edge 38108: port 1 held a descriptor for 7 cycles with no arrival gap
   ERROR edge 38108: port 3 held a descriptor for 7 cycles with no arrival gap

Mutant 108 keeps the lane pair's command pending after it is done, so a
flow-state write repeats in every free cycle of its port until another
command reaches that lane pair. The written flow is set back to its written
state before each packet, and the port's aging walk never runs again. The
earlier flow-state tests used profiles that keep the state, or sent later
table writes to every lane pair. The new test writes state good to one flow
of each lane pair (even ports, then odd ports) and then sends only packets,
whose profile takes the state to bad and drops, then back to good and
passes.

.. code-block:: text

   ERROR edge 57937: port 0 flow 120 handle 027c1 arrival 32686: verdict drop 1
   release 32686, expected drop 0 release 1311653250 (... state 1, previous -1)

2. Survivors that remain
========================

The mutants that no port of the top can tell from the design are listed in
the following table with the reason. The drain figures are those of the
port pipeline, whose busy flag covers stages 1 to 6.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Place
     - Reason it survives
   * - 17
     - ``flow_state_unit.sv:91``, port B, ``walking || (mode == MODE_DRAIN)``
       stuck at 1
     - It adds the closed and initializing modes, in which no flow-state
       write can be pending. The slave answers SLVERR until the port's STATUS
       bit is set, which follows the port opening, and a core reset drops the
       request and clears the lane pair's command together with the mode.
   * - 30
     - ``flow_state_unit.sv:91``, port B, ``mode == MODE_DRAIN`` stuck at 0
     - A write that meets the drain before a gap rebuild waits for the
       rebuild's first free cycle and stores the floor ``A - 2^31`` there. The
       rebuild walk gives the entry that same value in the design. The port
       reopens one slot later, within the two slots that a write may add to a
       walk, and a packet still in flight lands before the write, an order
       that the specification leaves free.
   * - 92
     - ``flow_state_unit.sv:91``, port B, ``mode == MODE_DRAIN`` inverted
     - It is the union of 17 and 30. The write loses the drain and gains the
       closed and initializing modes.
   * - 97
     - ``flow_state_unit.sv:279``, port B, reset of ``hold_request`` lost
     - ``hold_valid`` comes from a top register that is reset in the same
       cycle as the lane pair, so ``hold_request`` differs only in the second
       cycle of a reset. The mode is already closed then, and no reader of
       ``hold_request`` acts on it.
   * - 103
     - ``lane_pair.sv:94``, ``tw_valid`` inverted for ``command_target``
     - ``command_target`` follows ``tw_target`` one cycle late and skips the
       command cycle. The top holds ``tw_target`` at the request's target from
       two cycles before the command until after its write response, and the
       target is read only while the command is pending.
   * - 107
     - ``flow_state_unit.sv:322``, port A, ``walk_fresh`` not set when
       initialization ends
     - The flag reloads B from T at the first walk read after
       initialization, three cycles after the port opens. T still equals
       B = A0 then, because T follows an accept by two edges and nothing is
       accepted before the port opens.

Mutant 30 was checked against the write's latency as well. A drain lasts
at most six cycles, so a deferred write is done about nine cycles after
its command, while the next command reaches the lane pair no earlier than
the write response, which comes eight cycles after the command at the
earliest. No command is therefore replaced. Mutant 17 has the same line
and reason as the survivor of seed 1 in run M1.

3. Figures
==========

The sign-off figures before and after the two tests are given in the
following table. The draw is the same in both runs, and the run after the
tests left no new survivor.

================= ============== ============== =========
Draw              Before         After          Bar
================= ============== ============== =========
all               27/30 (90 %)   28/30 (93 %)   85 %
control           15/20 (75 %)   16/20 (80 %)   70 %
================= ============== ============== =========

The workload run still gives ``FIGURE min_port_mpps 333.3`` and
``FIGURE max_latency_cycles 10``, because neither test touches it. The
arrival run still ends at 60 us, and the flow burst run grows by under
1 us. The top's bench and coverage checks pass on the changed testbench
with coverage as before, 867 of 879 lines (98.6 %) and 336 of 342 branches
(98.2 %).

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 254 s
   SIGNOFF PARTIAL lane_pair (not signed off): 4 passed; not run: coverage, ...
   PASS  coverage     3 of 3 items passed, 184 s
   SIGNOFF PARTIAL impairment_engine (not signed off): 4 passed; not run: mutants, ...

Both verdicts are partial only because the runs were limited to the lock,
design, bench and mutant or coverage checks.

4. Not checked
==============

The six remaining survivors rest on reasoning through the RTL, not on a
proof. They were simulated only as the sign-off run's own mutants, not as
patched copies of the source. The top's mutant draw and gate-level
simulation were not run again on the changed testbench. The new arrival
check covers a floor bit stuck at 0 only where G has a 1, which the chosen
arrival gives for bits 0 to 30 alone.
