.. ============================================================================
.. derivative_first.rst : derivative at 512 flows, first full pass
.. ============================================================================

=========================================================
Runs V1 to V5: the derivative's first synthesis and pass
=========================================================

The derivative at 512 flows per port was built in its copy of the project
(``make f512-project``), whose build folder is ``build/f512``, with the
base's stage scripts, its own settings and the five scripts that the plan
(section 15.1) replaces. Layout ran with four threads a level, and the
sign-off command with six.

1. Run V1: first synthesis
==========================

The three levels were synthesized with the base's script and settings from
release 1.3.1's RTL with the derivative's patch (commit 24ee2b9 holds the
same patch). The counts are given in the following table against the
synthesis of run F8.

=================== ============= ============= =========== ============
Level               Cells (base)  Cells         Registers   Estimate of
                                                            the slack
=================== ============= ============= =========== ============
lane pair           15,639        15,794        5,414       -62 ps
statistics          9,540         10,745        2,917       -66 ps
top                 13,814        14,043        4,763       +3 ps
=================== ============= ============= =========== ============

The slack is synthesis's own estimate with its wire and port allowances,
which the base's levels also miss by 62 to 70 ps before layout. Its worst
paths are the partitions' output ports (``port_open`` and ``stats_ready``),
whose budgets leave the partition little time, not the flow-state or
counter loops.

2. Run V2: first layouts
========================

The lane pair's first placement, at an aspect of 1.03, failed its
legality check: 37 taps of the grid stage lay under the partial blockages
in front of memory pins, in two columns (x 26.028 and 50.976 um), under
the west flow-state memories' and the loss-profile memory's pin bands.
The macro script was changed to move each flow-state pair west by whole
strap pitches until its bands are clear of the tap columns and to stop
if the loss profiles' band is not. It then stopped at an aspect of 1.03,
and an aspect of 1.00 cleared the loss profiles' band. The lane pair
then placed with a worst slack of +18.5 ps.

The first full layout then routed every level but statistics, whose
detailed routing left 52 violations (``RightWayOnGridOnly`` on M4), all
at the event pins of lane pair 0's port A and lane pair 3's port B. These
two groups had been moved inwards by a distance that was not a whole
number of M4 tracks. The move is now a whole number of 2.16 um steps.

3. Run V3: the layout of the first pass
=======================================

Every level was laid out through GDS and hand-off views in 6 min 14 s
(``make -j3 handoff`` in the copy) with no routing violation. The figures
at the end of each level's flow are given in the following table, on the
flow's own extraction (slow corner for setup, worse corner for hold).

=================== ============ ============ =========== =========== ============
Level               Placed slack Setup (ps)   Hold (ps)   Hold at     Die (um)
                    (ps)                                  fast (ps)
=================== ============ ============ =========== =========== ============
lane pair           +18.5        +15.5        +10.3       +4.5        120.960 x 120.960
statistics          +57.0        +22.7        +24.7       +1.6        114.480 x 419.040
top                 -2.1         +32.8        +29.0       +6.1        262.656 x 516.240
=================== ============ ============ =========== =========== ============

The placed slacks are within 5% of the period at every level, with scan
flops, clock gates, 5% derates and 30 ps of uncertainty in. The flow-state
loop's worst paths on the placed lane pair (``make state-loop``) are given
in the following table.

=========== ================ ================
Port        Update (ps)      Read (ps)
=========== ================ ================
A           +101.1           +583.8
B           +109.1           +571.4
=========== ================ ================

The update path runs from the read register through the 33-bit compare to
the memory's ``wd_in``, 814 ps with 13 ps of wire into the two memories.
The memory select is in the read path, which keeps over 570 ps. No RTL
change was needed for timing.

The top's tree came to a mean insertion delay of 284.1 ps with the
partitions' clock pins 14.0 ps apart. The top put one delay cell in front
of each of the 1,088 bits of lane pair 0's ``bus_in`` at placement and
none on the extracted routes.

4. Run V4: first sign-off run, stopped
======================================

``make signoff-f512`` was started before the bench was sized for 512
flows. Both partitions' runs failed bench, gate simulation, coverage,
mutants, power and IR drop, all on the workload run: the locked bench
drives 64 bits of ``desc_flow`` into the 72-bit port, and every run
printed ``BENCH FAIL`` (first: ``port 7 flow 28 ... release 131056,
expected ... 122567``). The record check failed for want of rows. The
layout checks passed. The run was stopped during the top's sign-off and
run V5 replaced it.

5. Run V5: the first full pass
==============================

``make signoff-f512 SIGNOFF_THREADS=6 SIGNOFF_RECORD=1`` ran on commit
21ac9c2 with the derivative's bench, on run V3's layouts (the hand-off
step found every stage's inputs unchanged and streamed the GDS and views
again), in 105 min. Each level's sign-off ended SIGNOFF PASS, with its
figures written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS lane_pair_f512: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS statistics_f512: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS impairment_engine_f512: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The logs are ``lane_pair_f512_signoff_first.txt``,
``statistics_f512_signoff_first.txt`` and
``impairment_engine_f512_signoff_first.txt``. The main figures are given
in the following table against release 1.3's (run F8).

=========================== ================= ================= =================
Figure                      Lane pair         Statistics        Top
=========================== ================= ================= =================
setup slack, slow (ps)      +15.9 (+27.5)     +23.9 (+9.5)      +77.1 (+62.7)
hold slack, worst (ps)      +4.4 (+5.0)       +4.4 (+5.5)       +5.8 (+5.4)
placed cells                21,651 (20,920)   14,832 (12,014)   24,790 (25,961)
power on the workload (mW)  51.9 (42.2)       98.9 (51.7)       320.1 (234.6)
IR drop, worse rail         0.62% (0.67%)     0.47% (0.66%)     1.25% (1.10%)
mutants, all / control      28/30, 15/20      28/30, 18/20      29/30, 18/20
=========================== ================= ================= =================

Coverage of the top's bench is 98.6% of lines and 98.3% of branches. The
workload ran at 333.3 Mpps on its slowest port with a latency of 10
cycles. The outline goal (135,594 um^2) passed at the top.

The own checks are given in the following table. Two of them failed first
because they read the base's run folders, ``build/signoff/LEVEL``
(``ir_split FAIL  build/signoff/lane_pair/report.json is missing``,
``no file build/signoff/impairment_engine/parasitics/SS.spef``). They now
take the runs' ending from ``SIGNOFF_RUN_SUFFIX``, which ``make
signoff-f512`` sets, and passed when run again in the same build (commit
060278c).

=========================== ======= ===================================================
Check                       Result  Figures
=========================== ======= ===================================================
scan shift                  PASS    24 chains, longest 1,450 flops, 5,861 cycles
four-state reset, RTL and   PASS    no control output unknown over 610 cycles
routed netlists
flat timing                 PASS    +24.0 ps setup (slow, func), +1.8 ps hold (fast,
                                    shift), every instance inside its budgets
clock report                PASS    top 284.1 / 189.4 ps (slow / fast); partitions
                                    -2.9 to +11.1 ps (slow), -3.6 to +7.0 ps (fast)
                                    from the top's mean
top view check              FAIL    ``bus_out`` early at slow stated 4.5 ps late in
                                    the view (margin -1.75 ps at ``bus_out[926]``)
SLVT share                  PASS    12.3% lane pair, 6.1% statistics, 4.8% top,
                                    10.1% block
utilization                 PASS    54.0% and 51.9% at start, 58.7% and 53.3% final
channel widths              PASS    seven channels of 6.48 um
IR split                    PASS    worst sum 1.76% (VSS, top and lane pair)
spare cells                 PASS    491 a lane pair, 694 statistics, 1,233 top
extraction compare          PASS    31,448 nets, equal on every clock net and sample
=========================== ======= ===================================================

Flat timing's table is ``impairment_engine_f512_flat_timing_first.txt``.
Statistics' event inputs, the 52 moved ones among them, arrive from
62.6 ps to 219.1 ps against their window of 33 to 320 ps.

6. Misses and open items
========================

The misses of the first pass are listed by class in the following table.

=================== ======================================================= ==================================
Class               Miss                                                    Cause, where known
=================== ======================================================= ==================================
hand-off views      the top's view states ``bus_out``'s earliest change     not traced; the base's margin
                    at the slow corner up to 1.75 ps later than flat        there was +0.64 ps
                    timing finds it (``make top-view-check`` fails)
clock               statistics' registers are 11.1 ps from the top's mean   statistics' own tree grew to
                    at the slow corner, against the plan's aim of 10 ps     186.2 ps (166.1 ps in the base)
floorplan           the areas beyond statistics' ends, 114 um wide and 41   statistics is shorter than the
                    and 43 um tall, hold little logic (about 7% of the die) column (plan 15.4)
mutants             lane pair mutants 17, 30, 92, 97, 103 and 107 and       as in the base (the mutant
                    statistics 17, 29, 107 and 111 survive, at the places   record's third run); the guarantees'
                    of the base's survivors                                 proofs pass on the derivative (section 8)
mutants             lane pair 96 (reset value of ``walk_index``, bit 6)     masked: every initialization
                    survives, new in the derivative                         starts from a hold request,
                                                                            which sets the index to 0
=================== ======================================================= ==================================

The derivative's partitions keep release 1.3's port budgets, and flat
timing found every instance inside them. The top's port classes hold
2,328 delay cells, over the aim of 2,000 (section 8). The clock network
power was not measured (``make clock-power``), and every figure through
the memories rests on their typical-only models, so it is an estimate. The
bench's ``arrival`` and ``aging`` runs wait and step in proportion to the
flow count, so their stimulus differs from the locked bench's while their
checks do not. The seed of the merge-collision part of ``upper_flows`` is
the one that sign-off uses, and no other seed was tried.

7. Releases 1.3 and 1.3.1 and CI
================================

The derivative changes no base source. From a clean clone of commit
bed03e0, ``make handoff`` and ``make eco`` rebuilt release 1.3 and release
1.3.1's change with every routed DEF, GDS and netlist, and the change's
synthesized netlist, equal byte for byte to run F8's (13 files compared).
The sign-off of releases 1.3 and 1.3.1 was not run again. CI (``.ci/run``
with an empty HOME and the lock beside the clone) passed 12 of 12 steps in
710 s on that commit, with ``bench-f512`` (lock, design, bench and
coverage of the derivative) in 255 s beside the base's benches.

From a clean clone of commit bed03e0 with an empty build folder, ``make
-j3 f512-handoff`` rebuilt the derivative's three levels in 7 min 12 s
with every routed DEF, GDS and netlist equal to run V5's byte for byte (9
files compared), so V5's layouts come from the committed files alone.

8. Delay cells and the survivors' proofs
========================================

``make delay-cells`` ran on run V5's layouts in the derivative's copy
(12 min). The block holds 3,567 delay cells (4 x 201, 226 and 2,537),
against release 1.3's 3,912. Their classes are given in the following
table.

========== ========================= ===== =========== =========== ====== ============ ===============
Level      Class                     Cells Needed fast Needed slow Needed Without, min Without, median
========== ========================= ===== =========== =========== ====== ============ ===============
lane pair  partition pin to register 110   2           0           2      -0.6         3.2
lane pair  register to partition pin 25    8           0           8      -1.0         4.6
lane pair  register to memory pin    41    38          0           38     -15.2        -8.1
lane pair  scan path                 25    11          2           11     -15.9        0.4
lane pair  all                       201   59          2           59     -15.9        1.9
statistics partition pin to register 3     0           0           0      2.3          2.9
statistics register to memory pin    206   158         0           158    -24.0        -7.0
statistics scan path                 17    8           1           8      -19.8        0.0
statistics all                       226   166         1           166    -24.0        -5.9
top        top port to register      1,240 1,240       1,218       1,240  -43.8        -25.2
top        top port to partition pin 1,088 954         0           954    -21.0        -10.2
top        register to register      175   166         0           166    -17.6        -7.5
top        scan path                 30    8           2           8      -25.4        1.9
top        no timed hold path        4     0           0           0      -            -
top        all                       2,537 2,368       1,220       2,368  -43.8        -18.2
========== ========================= ===== =========== =========== ====== ============ ===============

The top's port classes hold 2,328 cells, against the aim of 2,000 and
release 1.3's 2,881. Each north bit takes one cell (1,088), where 749 bits
took two in release 1.3. The west inputs take 1,240 cells, against 1,044 in
release 1.3. Eight of the 196 more are the new flow bits, and the rest was
not traced.

The proofs behind the surviving mutants' guarantees (``formal/``) were run
on the derivative's RTL, a copy of its ``rtl/`` with the base's
``formal/``: ``partition_guarantees.sby`` proved its lane pair and
statistics properties by k-induction (6 s), and ``top_interfaces.sby``
passed its bounded task in 3 min and its induction task in 31 min. These
proofs were run by hand on that copy, and no make target runs them on the
derivative.

9. Run V6: the whole pass again from an empty build folder
==========================================================

``make signoff-f512 SIGNOFF_THREADS=6`` ran on a clean clone of commit
d5b5aee with an empty build folder and the lock beside it, in 102 min. It
rebuilt the three levels with DEF and GDS equal to run V5's byte for byte,
and each level's sign-off ended SIGNOFF PASS, now with its record check
against V5's figures:

.. code-block:: text

   SIGNOFF PASS lane_pair_f512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS statistics_f512: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS impairment_engine_f512: 30 passed; not applicable: frozen, antenna, rebuilt, faults

17 of its 18 steps passed, the IR split and the extraction compare among
them, with V5's figures. The top's view check failed as in V5 (margin
-1.75 ps at ``bus_out[926]``), and it stays the pass's open miss.
