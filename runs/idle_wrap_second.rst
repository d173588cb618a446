.. ============================================================================
.. idle_wrap_second.rst : the repair's second layout round
.. ============================================================================

=========================================================
Runs V16, F14 and V17: the repair laid out at every level
=========================================================

1. Lane pair IR drop at the derivative's outline
================================================

Run V15 (commit 4a880e3) failed ``lane_pair_f512`` on its IR drop alone::

   FAIL  ir           0 of 2 items passed, 1836 s
           fail drop/VDD: 1.2869 % (at most 1), 9.01 mV at clkbuf_leaf_10_clk (21.006, 113.67)
           fail drop/VSS: 1.075 % (at most 1), 7.52 mV at clkbuf_leaf_10_clk (21.006, 113.94)

Run V16 rebuilt the derivative's partitions at commit 0d0faca in a copy
of the derivative (the same layout as V15's) and ran the sign-off
command's IR check alone on the lane pair, which failed with the same
figures. Its voltage map (``ir/VDD.voltage.csv``) put every node above
3 mV of drop on one rail, y = 113.67 um, between port 0's two flow-state
memories, with the drop falling from 9.0 mV at the rail's west end to
3.3 mV at x = 25.5 um and rising again to 7.2 mV at its east end. The
rows of that channel run from x = 20.30 to 30.78 um. The VDD straps on M5
beside it stand at x = 20.11 and 30.91 um, so the channel's VDD rails
reached M5 through one via stack each, at x = 25.5 um. Both memories were
centred on a strap (plan, section 15.5), which puts the straps beside a
memory 0.94 um from its edge, inside its 1.08 um halo and just past the
rows' ends. The base passed with the same rule, because its rows next to a
memory run on to further straps. The rail at the memory's top edge holds
a BUFx16f clock leaf buffer, port 0's arrival registers and a clock gate,
4.5 um of rail from that via stack.

Commit 482437a centres each flow-state memory half a strap pitch off the
straps, so that the straps beside it lie over rows and every channel rail
reaches two straps of each supply. The pair moved from x = 10.26 and 31.86
um to 18.36 and 39.96 um, the first position whose pin bands are clear of
the tap columns. The lane pair rebuilt from its macro placement in the
same copy, and the IR check alone gave 0.567% (3.97 mV), against 1.29%.
The base's lane pair, rebuilt in the working build at the same commit,
gave 0.917% (6.42 mV) in the same check.

2. Sign-off runs
================

Runs F14 (``make signoff SIGNOFF_RECORD=1``) and V17 (``make signoff-f512
SIGNOFF_RECORD=1``) were made from clean clones of commit 482437a with
empty build folders, side by side on separate cores, with 3 threads a
sign-off run. Every level was synthesized and laid out from its sources.
The sign-off reports' lines are kept in ``LEVEL_signoff_repair_second.txt``
and ``LEVEL_f512_signoff_repair_second.txt``, the steps in
``signoff_make_repair_second.txt`` and
``signoff_make_f512_repair_second.txt``.

The sign-off results are given in the following table (slack in ps at
the slow corner for setup and the worse corner for hold, the sign-off
command's figures).

====================== ============= ===== ===== ===== ================================
Level                  Verdict       Setup Hold  IR %  Open or failed
====================== ============= ===== ===== ===== ================================
lane_pair              PASS, 27      +26.7 +4.5  0.92  none
statistics             PASS, 27      +9.5  +5.5  0.66  none
impairment_engine      OPEN, 24      +45.2 +5.5  n/a   the five tool rows
lane_pair (copy)       PASS, 27      +26.7 +4.5  0.92  none
statistics (copy)      PASS, 27      +9.5  +5.5  0.66  none
impairment_engine_eco  PASS, 30      +44.4 +5.1  1.10  none
lane_pair_f512         PASS, 27      +24.1 +5.0  0.57  none
statistics_f512        PASS, 27      +23.9 +4.4  0.47  none
impairment_engine_f512 PASS, 29      +44.5 +4.9  1.25  none
====================== ============= ===== ===== ===== ================================

The base top's die is 218.592 x 438.480 um, and the locked die area goal
is met again. Its five tool rows failed as before (the locked bench's
parameter override, ``PINNOTFOUND`` on the netlists and the mutated top).
The derivative's top holds 26,035 placed cells, and the flow put its clock
mean at 322.3 ps at the slow corner (the plan's aim is 290 ps); the base
top's is 289.6 ps.

Of the derivative's own checks, 20 of 22 steps passed, the proofs of
``formal/``, the scan shift through 24 chains and the four-state reset
among them. Two failed::

   flat fast func: setup 267.6 ps, hold -1.5 ps, 0 port groups failing, 0 outside their budgets
   flat fast shift: setup 980.6 ps, hold -0.5 ps, 0 port groups failing, 0 outside their budgets
   slow   driven  bus_out        early    1088     484.36     480.19      -0.89  bus_out[933]  FAIL

Flat timing misses hold by 1.5 ps at the fast corner from the west inputs
into the top's descriptor registers (``desc_flow[41]`` into port 4's
``acc_flow[5]``, with one HB2xp67 delay cell), where the top's own
sign-off reads +4.9 ps. The input delay counts from the mean clock
arrival, which is taken over the flat registers there, and the descriptor
register is clocked 28 ps after that mean. The grounded view check finds
the top's view 0.89 ps late on ``bus_out``'s earliest change at the slow
corner (``bus_out[933]``); the check with the coupling kept passes. Neither
was mended.

Of the base's own checks, 24 of 25 steps passed: the scan shift through
24 chains, the four-state reset on RTL and netlist, flat timing (+9.5 ps
of setup at slow, +4.5 ps of hold at fast, every instance in its
windows), the clock report, the top's view check and the remaining
targets. ``make ir-split-eco`` failed with every drop within its share
(worst sum 1.97% against 3%), because it held the changed top's report to
the base top's DEF. Commit c895159 names the changed layout, and the check
then passed on F14's build.

The formal proofs also ran on the base's RTL at commit 482437a, outside
these runs (``make formal``): all four tasks passed, the top's induction in
1,449 s.

3. Not checked
==============

* No release run with the release bars was made, so releases 1.3.2 and
  1.4.1 are not made. At the base's top a release run cannot pass while
  its five tool rows are open, since the release bars leave nothing open.
* The derivative's flat timing hold miss and the grounded view check's
  miss were not mended, and no layout change was tried for them.
* The derivative top's clock mean (322.3 ps by the flow) lies over the
  plan's aim of 290 ps. Why it grew from release 1.4's was not traced.
* The base's clock report (passed) puts the partitions' clock up to
  +20.0 ps from the top's mean at slow and +12.5 ps at fast, over the
  plan's aim of 10 ps (release 1.3: -0.5 to +2.6 ps). Not traced.
* The base lane pair's IR drop (0.917%) lies 0.08 points under its 1%
  share. Its flow-state memories keep the placement centred on a strap.
* The bench at 128 flows set at the top alone still fails (``make
  bench-f128``), as in the first round.
* No timing of the project or of sign-off analyses crosstalk.
