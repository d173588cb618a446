.. ============================================================================
.. derivative_closure.rst : closure of the derivative's first pass, runs V7 to V11
.. ============================================================================

==================================================================
Runs V7 to V11: closure of the derivative and release 1.4
==================================================================

The derivative's first full pass (runs V5 and V6) signed off every level
but left the top's view check failing, statistics' clock 11.1 ps after the
top's, 2,328 delay cells in the top's port classes, an unexplained power
rise and one surviving mutant. Each item was traced on run V6's layouts
(byte-equal to V5's) and fixed at its cause without a change of RTL or
budget. Run V7 laid out the top again with the clock fix, run V8 every
level with all fixes, runs V9 and V10 are the release runs of release
1.4, and run V11 renewed the top's record.

1. Hand-off views
=================

``make top-view-check`` failed in runs V5 and V6 at the slow corner, where
flat timing put ``bus_out``'s earliest change before the top's view
states it on 9 bits, by up to 1.75 ps (``bus_out[926]``). The path of that
bit was read arc by arc in three sessions: flat timing, the top's view,
and the top's netlist with the partitions' views. Every arc agreed within
0.7 ps but one, lane pair 3's output buffer ``output6018``, which drove
1.93 fF in flat timing and 2.83 fF in the lane pair's own session. The
lines of the net in the two readings of flat timing follow.

::

    Net u_lane_pair_3/bus_out[926]      (coupling grounded, as before)
     Wire capacitance: 1.602-1.602
    Net u_lane_pair_3/bus_out[926]      (coupling kept)
     Wire capacitance: 3.613-3.613

The lane pair's extraction gives the net 2.96 fF, 2.05 fF of it coupling
to ``bus_out[925]``, ``bus_out[927]`` and two other nets along its last
7 um, and the top's extraction gives its continuation 0.65 fF. Read under
``-path`` with coupling grounded, the reader dropped every coupling
capacitor at the partition's port node, so flat timing saw 1.60 fF. With
``-keep_capacitive_coupling`` it sees the 3.61 fF that the two
extractions hold, which the views hold too. Flat timing and the view
check now read so (commit 485a8f4). The figures of ``bus_out[926]`` at
the slow corner, in ps, are given in the following table.

============================== ============ ============
Reading                        Early        Late
============================== ============ ============
flat, coupling grounded (V6)   516.42       589.04
flat, coupling kept            522.61       595.44
top's view, 5 ps margin        518.17       601.07
============================== ============ ============

With the coupling kept, the check passed on run V6's layouts with at
least 3.68 ps on every group (``bus_out`` early 4.09 ps at ``bus_out[2]``).
Release 1.3's flat timing gave the same worst figures in both readings
(setup 9.5 ps slow, hold 0.3 ps fast), and its view check's least
``bus_out`` margin rose from 0.64 to 4.40 ps.

The fresh reader of the closure (design review, section 8, DW-2) pointed
out that the bus's neighbouring bits switch on the same edge, so where
they switch together the coupling does not slow the edge and the grounded
reading is the earliest. No timing of the project or of sign-off analyses
crosstalk. The derivative's top view therefore takes 8 ps off every
output's earliest change, where the base keeps 5 ps, and ``make
top-view-check-grounded`` checks it against the grounded reading as well.

2. Clock balance
================

Statistics' registers sat 11.1 ps after the top's mean at the slow corner
in run V6. The partition clock reports of the top's stages show the
cause.

::

    tree stage (estimates)   top registers 296.1 ps   statistics 302.2 ps   (+6.1)
    routed                   top registers 284.1 ps   statistics 295.2 ps   (+11.1)
    clock tree: u_statistics driven by BUFx16f_ASAP7_75t_SL, offset 11.0 ps, 11.0 before

The tree is built on estimates that read the top's clock wires as M5
wires, and its trunks are routed on M6 and M7 (888 um of its 2,114 um of
clock wire). Once routed, the top's registers came 12 ps earlier, and
statistics' pin, reached through two buffers from the root, only 7 ps.
The buffer at its pin was already at its fastest size. The detailed route
stage now sizes the rest of a partition's own branch where the pin's
buffer leaves it more than 10 ps from the top's registers (commit
cf91032).

::

    clock tree: u_statistics branch sized (clkbuf_2_4__f_clk BUFx16f_ASAP7_75t_SL), offset 5.6 ps, 11.1 before

Run V7 laid out the top again from run V6's placement with this change
alone. The partitions' mean register clocks against the top's mean are
given in the following table, in ps.

=================== ========= ========= ========= =========
Figure              V6 slow   V6 fast   V7 slow   V7 fast
=================== ========= ========= ========= =========
top's mean          284.1     189.4     284.5     189.7
lane pairs          -2.9..2.3 -3.6..1.1 -2.9..2.2 -3.6..1.0
statistics          11.1      7.0       5.2       4.2
=================== ========= ========= ========= =========

3. Delay cells at the west inputs
=================================

Run D4 traced the rise of the west inputs' delay cells from 1,044
(release 1.3) to 1,240 (run V5) in flat timing at the fast corner, on run
F8's and run V6's layouts. The record is ``runs/delay_cells_third.rst``.
The need of a descriptor bit is the same in both products, but 332 bits
carried two cells against 149. The hold repair on the global routes put
an HB2 and an HB3 on the bits of ports 0, 2 and 3, whose capturing
registers are clocked 5.7 to 7.3 ps late, and the trim, largest first,
shrank the HB3 and then had to keep the HB2, at port 1 too, where one HB3
would hold. The floor that the specification's hold budget of 0 sets is
909 cells. The derivative's top now trims with removal first, then pairs
merged into one cell, then downsizing (commit 460362a). The trim's lines
of run V6 and run V8 follow.

::

    V6  delay cells: 2779 examined, 242 removed, 843 downsized (HB3 310, HB1 393, HB2 140), 1694 kept (floor 85, hold 1609)
    V8  delay cells: 2779 examined, 464 removed, 500 downsized (HB3 315, HB1 91, HB2 94), 1693 kept (floor 83, hold 1610)
    V8  delay cells: 122 pairs in series replaced by one cell

The classification of ``make delay-cells`` on run V8 is given in the
following table against run V5's.

========== ========================= ========== ==========
Level      Class                     V5 cells   V8 cells
========== ========================= ========== ==========
lane pair  all                       201        201
statistics all                       226        226
top        top port to register      1,240      908
top        top port to partition pin 1,088      1,088
top        register to register      175        163
top        scan path                 30         30
top        no timed hold path        4          4
block      all                       3,567      3,223
========== ========================= ========== ==========

The top's port classes hold 1,996 cells, within the aim of 2,000. The west
inputs' 908 cells are one short of the floor's estimate, which was made
with each cell's delay in place on V6's paths.

4. Power
========

The sign-off command's power figure of a partition holds every memory
twice: its fakeram view's row in the cell table (2.82 mW, nearly all on
the clock pin, at any activity) and the limits' ``macro_mw``, which the
command adds for each memory. ``make power-split`` (commit 25eb40c)
takes the view's rows out and gives the block with each memory once at
the specification's figures. Its output on run V6 and on release 1.3's
run F8 follows.

::

    V6  lane_pair   4   51.920  19.793  13.500  32.126
        statistics  1   98.897  45.143  48.000  53.754
        impairment_engine (own logic)  13.493
        block          320.069 124.317          195.752
    F8  block          234.551  79.271          155.280

The derivative's power grows by 40.5 mW with each memory once: 36.0 mW
for the sixteen added memories at 3 mW, 3.9 mW of other logic and 0.6 mW
of clock network. ``make clock-power`` measured the clock network on both
runs, and the breakdown is given in the following table, in mW on the
workload at the typical corner.

============ =========== ========== ========== ========= ========== ========= ========
Level        Product     Memories   Memories'  Clock     Clock      Other     Sign-off
                         (spec)     views      tree      registers  logic     figure
============ =========== ========== ========== ========= ========== ========= ========
lane pair    1.3.1       10.500     14.148     3.217     5.114      9.204     42.183
lane pair    derivative  13.500     19.793     3.310     5.127      10.190    51.920
statistics   1.3.1       24.000     22.677     1.815     1.998      1.177     51.667
statistics   derivative  48.000     45.143     2.258     2.079      1.417     98.897
top (own)    1.3.1       0          0          4.121     5.237      4.798     14.156
top (own)    derivative  0          0          3.722     5.249      4.522     13.493
block        1.3.1       66.000     79.269     18.804    27.691     42.791    234.555
block        derivative  102.000    124.315    19.220    27.836     46.699    320.069
============ =========== ========== ========== ========= ========== ========= ========

Statistics' logic outside its memories grows from 4.99 to 5.75 mW for 23%
more cells: 0.44 mW in its clock tree (344 cells against 277, on 1.85
times the area), 0.13 mW in 1,141 more logic cells (the read-data select
of its second memories, which switches only when read data changes),
0.10 mW in repair buffers and 0.08 mW in 57 more registers. The earlier
reading of 28 to 51 mW counted the memories' views as logic. Every memory
figure rests on typical-only views or on the specification's figures, so
it is an estimate. Clock power was measured at the typical corner in the
func mode only.

5. Surviving mutant and the proofs
==================================

Lane pair mutant 96 inverts bit 6 of ``walk_index``'s reset value. The
new checker ``formal/flow_state_checks.sv`` proves by k-induction that
after a reset the index is read only once a hold request has loaded it,
and then counts the walk's steps, so the reset value cannot reach an
output. It passed on the base and the derivative's RTL, and with the
mutant applied, and ``tests/mutants/formal_partitions/reset_keeps_mode.patch``
(reset no longer closes the port) fails it at step 2. A patch that only
removes the hold request's zeroing gives a failed induction step but no
counterexample within 530 frames, since a trace from reset passes the
whole initialization, so it is not among the demonstrations. The
mutant stays a survivor in the sign-off command's count. The derivative's
``port_pipeline_checks`` compared 8 of its 9 flow bits, and now takes
``FLOW_BITS``.

``make formal`` runs every task of both proofs in ``build/formal``. Its
lines on the derivative's copy follow (times in s, with the top's
induction sharing its CPU for part of the run).

::

    partition_guarantees   lane_pair    PASS        7 s
    partition_guarantees   statistics   PASS        4 s
    top_interfaces         bounded      PASS      157 s
    top_interfaces         induction    PASS     1719 s

``make formal-demos`` passed 13 of 13 on both RTLs. On the derivative the
top's bounded demonstrations found their counterexamples, but the
conversion of the trace stopped on an input missing from the witness map,
so the script takes the engine's own verdict there.

6. Bench seeds
==============

The derivative's ``upper_flows`` run passed on RTL with ``+seed`` 1 to 5,
and with ``+seed`` and the simulator's seed both 6 to 10 and 11 to 60 (60
runs, each ending between 75.64 and 75.78 us), by ``make -f
scripts/bench_seed.mk``. The bench's ``+seed`` seeds its test process
alone, and the traffic feeders draw from the simulator's seed. Its
back-to-back part (flows 255 and 256, row twins, flow 511) is 720
descriptors a port in consecutive slots, whose cycles and flows are fixed;
only reorder flags, lengths and arrivals vary. The flow-state writes
beside a busy twin move with the seed and met all three slot phases in
every run. Other tests, gate-level runs and other seeds under sign-off's
simulator were not run.

7. Areas beyond statistics' ends
================================

The top's rows east of the column beyond statistics' ends (115.776 um
wide, 47.52 and 49.68 um tall, 8.3% of the die) held in run V6 35,492
filler and decap cells, four general spare groups (80 cells) and 122
other cells: 6 clock buffers, 8 delay cells and repair buffers of nets
that pass. The plan (section 15.4) gives why none of the top's logic
belongs there. The spare groups lie 127 um from the top's logic strip,
beyond the spares' reach of 120 um, and stay listed (design review, DW-10).

8. Release runs V9 and V10
==========================

Run V9, ``make signoff-f512 SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1`` on a
clean clone of commit afce8d0, rebuilt every level to GDS and views from
an empty build folder (the hand-off step passed in 647 s, with layouts
equal to run V8's byte for byte) and passed the proofs in 1,189 s, but
the sign-off command stopped each level's run at once.

::

    signoff run signoff/lane_pair_f512.toml --release --record -j 6 --out build/signoff/lane_pair_f512
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with the record, which is written in a
run of its own. V9 was stopped, and ``make signoff-f512`` now refuses the
two settings together (commit 6143e68). Run V10 is the release run:
``make signoff-f512 SIGNOFF_RELEASE=1 SIGNOFF_THREADS=6`` on a clean
clone of commit 6143e68 with an empty build folder.

Run V10 passed every step, 21 of 21 in 5,593 s. Its layouts equal run
V8's byte for byte, and its partitions' run V6's. The summary lines
follow (``runs/signoff_make_f512_release.txt``).

::

    signoff-lane_pair_f512       PASS   1512 s   SIGNOFF PASS lane_pair_f512: 28 passed
    signoff-statistics_f512      PASS   1443 s   SIGNOFF PASS statistics_f512: 28 passed
    formal                       PASS    966 s
    signoff-impairment_engine_f512 PASS 2780 s   SIGNOFF PASS impairment_engine_f512: 30 passed
    flat slow func: setup 24.0 ps, hold 17.8 ps, 0 port groups failing, 0 outside their budgets
    flat fast shift: setup 980.5 ps, hold 1.5 ps, 0 port groups failing, 0 outside their budgets
    top view check: 0 of the groups' times stated less in the view than flat   (kept, grounded)
    power_split PASS  block 195.7 mW with each memory once at the limits' figure, sign-off 320.0 mW

Each level's record check compared its figures with run V6's record and
passed (16, 16 and 17 items). The figures of the first pass and of the
release run are given in the following table.

=================================== ================== ==================
Figure                              V5 and V6          V10
=================================== ================== ==================
setup, slow (lane pair / statistics +15.9 / +23.9 /    +15.9 / +23.9 /
/ top)                              +77.1 ps           +77.1 ps
hold (lane pair / statistics / top) +4.4 / +4.4 /      +4.4 / +4.4 /
                                    +5.8 ps            +5.6 ps
flat timing, setup and hold         +24.0 / +1.8 ps    +24.0 / +1.5 ps
partitions against the top's mean   -2.9 to +11.1 ps   -2.9 to +5.2 ps
(slow)
top's view check, least margin      -1.75 ps (fails)   +3.68 ps kept,
                                                       +1.25 ps grounded
top's port classes, delay cells     2,328              1,996
top's placed cells with spares      24,790             24,446
power, sign-off figure              320.1 mW           320.0 mW
power, each memory once             195.8 mW           195.7 mW
clock network, block                47.06 mW (V6)      47.06 mW
IR drop, worst sum                  1.76%              1.76%
=================================== ================== ==================

``make clock-power`` on run V10 gave the top's own clock network 3.73 mW
of tree cells and 5.25 mW of register clock pins, against 3.72 and 5.25 mW
in run V6. The routed pictures of the three levels were made from run V10
(``make f512-pictures``).

Run V11 renewed the top's recorded figures in the release build, with
``signoff run signoff/impairment_engine_f512.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` into a
folder of its own. It wrote 15 figures of the top, five of them moved: cell area 3,516.24 to
3,502.29 um^2, hold slack 5.75 to 5.56 ps, power 320.069 to 320.034 mW,
setup slack 77.05 to 77.08 ps and wire length 213,854 to 213,661 um
(``runs/signoff.csv``). The partitions' record was left as run V6 wrote
it, since their layouts and figures equal V6's.

9. Releases 1.3 and 1.3.1 and CI
================================

From a clean clone of commit afce8d0, ``make handoff`` and then ``make
eco`` rebuilt release 1.3 and release 1.3.1's change with every routed
DEF, GDS and netlist, and the change's synthesized netlist, equal to run
F8's byte for byte (13 files); the change's SPEF differs in its date line
alone. A first attempt, on commit 9966c71 with ``make -j2 handoff eco``, stopped, because the
change's patch step started before the top's netlist existed, so the two
targets are run one after the other. The sign-off of releases 1.3 and
1.3.1 was not run again. CI (``.ci/run`` with an empty HOME and the lock
beside the clone) passed 12 of 12 steps in 666 s on commit 0297db7, and
again in 621 s on commit 3f5023b, release 1.4's record.

10. Not run
===========

* The delay cells were classified on run V8, not on V10, whose layouts
  are equal.
* The flow-state loop was timed on run V6's lane pair, equal to V10's.
* No timing analyses crosstalk. The top's view is checked against the
  coupling kept and grounded, and no other reading.

