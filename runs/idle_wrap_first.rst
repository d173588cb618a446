.. ============================================================================
.. idle_wrap_first.rst : the gap rule across the wrap, and hardened sizes
.. ============================================================================

===========================================================
Runs F9 to F12 and V12 to V15: the gap rule across the wrap
===========================================================

1. Faults
=========

Two faults were found in the RTL of releases 1.3.1 and 1.4.

An idle of 2^48 - x ns, with x below T - G (up to about 2^30 ns in the
locked bench's ``idle_wrap`` run), left ``(A - G) mod 2^48`` below 2^31, so
the port neither held the descriptor nor rebuilt its entries, and flow 7's
next packets kept a release 3 to 4 s ahead. The rebuild's span ``B - G``
wrapped the same way, so a hold alone still released the packet 3.44 s
late. On commit 0f556ea's RTL the run failed with 12 errors, the first of
them::

   edge 8398: port 0 flow 7 handle 00100 arrival 1073761190: verdict drop 0
   release 5128439770, expected drop 0 release 1073813759

The descriptor port now keeps its own copy of T, loaded at each accept and
at each hold, and also holds when ``(A - T) mod 2^48 >= 2^31``. A rebuild
raises every entry when ``(B - T) mod 2^48 + (T - G) mod 2^48`` reaches
2^33, the carry past 2^48 included (the plan, section 5.3, and the interface
specification, section 5.5). T lies less than 2^31 past G, because every
accepted arrival lies less than 2^31 past G and G only moves up to an older
T, so the sum is the time from G to B. The reference model has the same
rule, and its test ``test_idle_just_under_wrap_is_held_and_rebuilt`` works
the run's four idles (it fails on the model before the change). The
``idle_wrap`` run passes on the RTL of commit 25db2f4 and later, and the
eleven other runs pass as before. A reader with the requirements and the
plan alone tried to break the rule (design review, section 9).

The top instantiated both partitions with no parameter, so a top set to 128
or 512 flows alone left them at 256. Passing the top's ``FLOWS_PER_PORT``
to the five instances made every run of ``make bench-f128`` (the bench at
128 flows, set at the top alone) pass, and all eleven fail on commit
0f556ea. That pass was taken back in commit 68ed23d (section 3). Each
partition keeps its own value, equal to the top's in every product, and
``make instance-widths`` fails where they differ: it elaborates each
partition alone and inside the top, and the top alone and inside the
bench, and compares every port's width and the width warnings at the
instances' pins. It failed on the top set to 128 alone, with the
parameter passed (every partition port 14 bits inside against 16 alone)
and without it (width warnings at ``acc_flow`` and ``evt_flow`` of every
instance).

2. Layout runs
==============

The runs are given in the following table. Each started from an empty
build folder in a clean clone, the base's with ``make signoff
SIGNOFF_RECORD=1`` and the derivative's with ``make signoff-f512
SIGNOFF_RECORD=1``, side by side on separate cores.

===== ======== ==================================================================
Run   Commit   Result
===== ======== ==================================================================
F9    25db2f4  partitions routed; the top's floorplan stopped (STA-0171)
V12   25db2f4  as F9
F10   c7014c8  every level routed; the change in metal failed its checks
V13   c7014c8  every level routed; mutants, gatesim, power and IR could not build
F11   66ced7d  stopped once V13's failures were read
F12   68ed23d  every level signed off but the tops, which miss the outline goal
V14   68ed23d  partitions PASS; stopped in the top's sign-off once F12's goal miss was read
V15   4a880e3  statistics PASS; lane pair FAIL on IR; top stopped with 25 checks passed
===== ======== ==================================================================

F9 and V12. With the parameter passed, synthesis wrote the black boxes'
instances with it (``statistics #(.FLOWS_PER_PORT(32'sh00000100))``), and
the router's netlist reader stopped at the top's floorplan::

   [ERROR STA-0171] build/impairment_engine/synth/impairment_engine.v
   line 19058, syntax error: expected a number, at '.'

Commit dd8c12f dropped the override from the written netlist.

F10. The change in metal took two AOI21 and two OAI21 spares of groups g6
and g12, 70 um from their targets, and their wires took the net of an x1
flop (``u_axi_lite_slave.ready_seen``) to a slew of 434 ps against the
limit of 320 ps. Its check also read a west input at -0.02 ps of hold.
The same layout read +0.26 ps in the top's final report and +5.84 ps with
the constraints read again on the extracted routes: the port budgets count
from the mean clock arrival, which the constraints take when they are read,
and both reports read them before the parasitics. Commit 66ced7d reads them
again after extraction (reports only) and bars spares over 60 um away.
Run in a copy of F10's build, the assignment barred AOI21 and OAI21 (four
cells would have lain up to 69.5 um away), and the patch mapped again took
87 spares, all within 32 um of their targets (8.2 um on the mean), added
877.7 um of wire and passed the change's checks (hold +5.6 ps at the fast
corner).

V13. The sign-off command simulates a hardened partition as its netlist
inside the top's RTL, and a netlist has no parameter::

   error run: the bench does not build: %Error-PINNOTFOUND:
   rtl/impairment_engine.sv:328:10: Parameter not found: 'FLOWS_PER_PORT'

so the partitions' mutants, gatesim, power and IR could not run, and the
command's help on levels asks for hardened blocks instantiated with no
parameter override. The locked bench's own override of the top stopped the
top's mutants, gatesim, power and IR the same way. Commit 68ed23d takes the
pass back, keeps the locked bench's override out of the products' benches
(the change's and the derivative's patched copies), and lists the base
top's four checks as tool rows.

F12 and V14. The lane pair's floorplan derived its outline from the cells
at 54%, and the repair's logic (96 register bits a port for the rebuild's
span, and T in the top) widened it: the base's lane pair to 132.192 x
101.520 um and the derivative's to 122.256 x 123.120 um. Both tops then
missed the locked die area goal::

   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2/max: 96606 (at most 95849)

Commit 4a880e3 fixes the lane pair's outline at its RTL freeze (130.464 x
101.520 um, and 120.960 x 120.960 um for the derivative) and forms the
rebuild's wrap test from the span already formed and T - G's low 31 bits,
since B - G lies below T - G exactly when the sum passes 2^48. The lane
pair's cell area at placement fell from 3,110.3 to 2,991.7 um^2 (derivative
3,116.6 to 3,014.3), and the starting utilization at the frozen outlines is
54.2% and 54.4%, against 54% +/- 1 point.

3. Results
==========

The sign-off reports' lines are kept in ``LEVEL_signoff_repair.txt``
(run F12, the change's stopped run among them), ``LEVEL_f512_signoff_repair.txt``
(run V15, the top's stopped run among them) and ``signoff_make_repair.txt``
(F12's steps).

Run F12's sign-off results are given in the following table (slack in ps,
power in mW, the sign-off command's figures). Its layouts equal F10's byte
for byte, the lane pair's outline the widened one.

====================== ============= ===== ===== ===== ===================================
Level                  Verdict       Setup Hold  Power Open or failed
====================== ============= ===== ===== ===== ===================================
lane_pair              PASS, 27      +27.2 +5.3  42.9  none
statistics             PASS, 27      +9.5  +5.5  51.7  none
impairment_engine      FAIL          +18.0 +5.4  n/a   goals (die area); the five tool rows
lane_pair (copy)       PASS, 27      +27.2 +5.3  42.9  none
statistics (copy)      PASS, 27      +9.5  +5.5  51.7  none
impairment_engine_eco  stopped, 26   +17.8 +5.5  n/a   mutants, DRC and goals not reached
====================== ============= ===== ===== ===== ===================================

The change's sign-off was stopped once V15 was started, to give it the
cores, with every check that had ended passed. The base top's setup slack
fell from +62.7 ps (run F6) to +18.0 ps, and the changed top's to +17.8
ps (slow, func).

Run V15 laid the derivative out at the frozen outline (lane pair
cells 3,606.8 um^2 at sign-off). ``statistics_f512`` passed 27 checks
(setup +23.9 ps, hold +4.4 ps) and ``lane_pair_f512`` every check but its
IR drop::

   FAIL  ir           0 of 2 items passed, 1836 s
           fail drop/VDD: 1.2869 % (at most 1), 9.01 mV at clkbuf_leaf_10_clk (21.006, 113.67)
           fail drop/VSS: 1.075 % (at most 1), 7.52 mV at clkbuf_leaf_10_clk (21.006, 113.94)

Release 1.4's lane pair, on the same outline, dropped 0.62%. The worst
nodes lie in the rows at y = 113.7 um that start at x = 20.36 um, north of
port 0's pair of flow-state memories (placed at y = 71.28 um), with a clock
leaf buffer and port 0's arrival registers among them. Why this placement
put the load there, and whether the grid's straps reach those rows, was not
traced. The lane pair's setup slack fell from +30.3 ps (V14) to +18.2 ps on
the smaller outline. The top routed with the flow's figures at +31.1 ps of
setup and +5.3 ps of hold, and its clock mean at 307.6 ps, over the plan's
aim of 290 ps. Its sign-off passed the 25 checks that ended (setup +66.1
ps at slow in func, hold +5.3 ps at fast), gatesim on both netlists, power
and IR among them, and was stopped at the session's end before mutants,
DRC, goals and levels. Levels cannot pass while the lane pair fails.

4. Not checked
==============

* The base was not laid out again at commit 4a880e3, so no base layout
  has the frozen outline and the smaller wrap logic yet, and release 1.3.2
  is not made.
* The proofs of ``formal/`` ran on the derivative's RTL in V14 and V15,
  not on the base's.
* V15's top was not signed off, and none of its own checks (scan shift,
  four-state reset, flat timing, clock report, view checks, IR and power
  split) ran. F12's own checks did not run either.
* The lane pair's IR drop at the frozen outline was not mended.
* No release run with the release bars was made. The runs renewed the
  record (``SIGNOFF_RECORD=1``).
* The bench at 128 flows fails, because the partitions keep their own
  value (section 1), and is kept out of CI and make signoff.
* The north port's delay figures of the integration notes, section 6, were
  read by a timer session that is not in the repository, on release 1.3's
  top rebuilt by ``make handoff`` at commit afce8d0 (run F13, whose delay
  cells match run D3's count: 749 bits with two, 339 with one). On F12's
  top the same reading gave 51 to 67 ps, median 59 ps, with two cells on
  1,055 bits.
* The top's setup slack fell to +18.0 ps on ``verdict_ready[5]`` into port
  5's verdict register (``out_release[41]``), a path that the repair does
  not touch. Why the placement moved it was not traced.
