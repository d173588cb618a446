=====================================
Headsail-IMP releases
=====================================

1. Releases 1.3.2 and 1.4.1
===========================

Releases 1.3.2 and 1.4.1 are releases 1.3.1 and 1.4 with the gap rule
repaired. A descriptor whose arrival lies 2^31 ns or more after the port's
latest accepted arrival, counted modulo 2^48, is now held and its flow
state rebuilt also when the idle lies just under 2^48 ns (interface
specification, section 5.5; integration notes, section 15). Both
products were laid out again from their sources. Release 1.3.2 is the
repaired 256-flow top with release 1.3.1's change in metal made again on
its routed database (``make eco``), and release 1.4.1 is the repaired
derivative at 512 flows per port. Both are commit 4f07106, signed off by
``make signoff SIGNOFF_RELEASE=1`` (run F16) and ``make signoff-f512
SIGNOFF_RELEASE=1`` (run V20) on clean clones of it with empty build
folders, side by side.

1.1 Changes from releases 1.3.1 and 1.4
---------------------------------------

The changes are listed in the following table. Each is recorded in the
run records of the repair (``runs/idle_wrap_first.rst``, ``second`` and
``third``).

=================================== ================================================
Change                              Reason and effect
=================================== ================================================
descriptor port keeps T, the latest an idle just under 2^48 ns was taken for a short
accepted arrival, and also holds    one; the locked bench's ``idle_wrap`` run fails
when (A - T) mod 2^48 >= 2^31       with 12 errors on releases 1.3.1 and 1.4
rebuild raises every entry when its the flow state was not rebuilt for such an idle
span crosses the wrap
lane pair outline fixed at the      the repair's logic had widened the base lane
RTL freeze                          pair, and the top missed its die area goal
derivative's flow-state memories    the lane pair's IR drop fell from 1.29% to 0.57%
half a strap pitch off the M5
straps
derivative's stream inputs held     in place the partitions' registers run 7 to 12
10 ps past the top's mean in the    ps earlier than their views state; flat hold at
hold repair, view margin 10 ps      the fast corner went from -1.5 to +4.4 ps
the bench takes no parameter        the base top's mutants, gatesim, power and IR
override of the design under test   run on its own netlists
=================================== ================================================

1.2 Results beside releases 1.3.1 and 1.4
-----------------------------------------

The results are given in the following table, the base's changed top
standing for release 1.3.2's top.

=================================== ================= ================= ================= =================
Figure                              1.3.1 (F8)        1.3.2 (F16)       1.4 (V10)         1.4.1 (V20)
=================================== ================= ================= ================= =================
setup, slow (lane pair /            +27.5 / +9.5 /    +26.6 / +9.5 /    +15.9 / +23.9 /   +24.1 / +23.9 /
statistics / top)                   +62.6 ps          +44.4 ps          +77.1 ps          +54.2 ps
hold (lane pair / statistics /      +5.0 / +5.5 /     +4.5 / +5.5 /     +4.4 / +4.4 /     +5.0 / +4.4 /
top)                                +5.2 ps           +5.1 ps           +5.6 ps           +4.9 ps
flat timing, setup and hold         +9.5 / +0.3 ps    +9.5 / +4.5 ps    +24.0 / +1.5 ps   +23.9 / +4.4 ps
partitions against the top's mean,  -0.5 to +2.6 ps   up to +20.0 ps    -2.9 to +5.2 ps   up to +5.2 ps
slow
static IR drop, worst sum           1.76%             1.97%             1.76%             1.72%
sign-off power figure               234.6 mW          235.5 mW          320.0 mW          320.8 mW
throughput, latency                 333.3 Mpps, 10    333.3 Mpps, 10    333.3 Mpps, 10    333.3 Mpps, 10
=================================== ================= ================= ================= =================

1.3 Checks and results
----------------------

The release runs were ``make signoff SIGNOFF_RELEASE=1
SIGNOFF_THREADS=5`` (run F16) and ``make signoff-f512 SIGNOFF_RELEASE=1
SIGNOFF_THREADS=4`` (run V20), side by side on clean clones of commit
4f07106 with empty build folders. Every level was rebuilt to GDS and
views, with routed DEFs and GDS equal to runs F14's and V19's byte for
byte (the change's DEF too), and every step passed: 25 of 25 in 230 min
and 22 of 22 in 222 min (``runs/signoff_make_release_repair.txt`` and
``runs/signoff_make_f512_release_repair.txt``, with the levels' reports
in ``runs/LEVEL_signoff_release_repair.txt`` and
``runs/LEVEL_f512_signoff_release_repair.txt``). The results are given in
the following table.

=================================== ==================================================
Step                                Result
=================================== ==================================================
sign-off, ``lane_pair``,            SIGNOFF PASS, release bars, 27 checks each with
``statistics``                      the record check, also in the change's patched
                                    copy
sign-off, ``impairment_engine``     SIGNOFF PASS, release bars, 29 checks, record,
                                    mutants 30/30 and 17/20, IR drop 1.10%
sign-off, the changed top           SIGNOFF PASS, release bars, 31 checks with the
(``impairment_engine_eco``)         lock, frozen and record checks, 235.5 mW
sign-off, ``lane_pair_f512``,       SIGNOFF PASS, release bars, 27 checks each, record
``statistics_f512``
sign-off, the derivative's top      SIGNOFF PASS, release bars, 29 checks, record,
(``impairment_engine_f512``)        mutants 29/30 and 17/20, the outline goal met
proofs of ``formal/``               4 of 4 tasks (derivative)
scan shift                          24 chains at each top, longest 1,575 and 1,578
                                    flops
four-state reset, RTL and netlist   no control output unknown over 610 cycles, at
                                    both products
flat timing                         every instance inside its windows, both corners
                                    and modes, at both products
top's views against flat timing     no group stated less; the derivative's grounded
                                    reading too, and the changed top's views
SLVT share, utilization, channels   6.7% and 10.0% of the block; 54.2% and 52.0%,
                                    54.4% and 51.9% at start; 6.48 um
IR split, power split               worst sums 1.97% and 1.72%; 196.5 mW with each
                                    memory once (derivative)
spare cells, instance widths,       1,001 and 1,233 spares at the tops; every port
extraction compare                  width equal; extraction equal to sign-off's
=================================== ==================================================

The lock check of seven of the eight sign-off runs found no lock folder
beside the clones and compared nothing (N/A). It was run again on the
same clones afterwards (``signoff run signoff/NAME.toml --only lock``)
and passed at all six levels, and the changed top's own run passed it.
The proof of the descriptor port's gap rule (commit eb3dd15) came after
the release commit and is not in run V20. On a clean clone of commit
3a87b05, ``make formal`` passed all 6 tasks with it.

1.4 Not checked
---------------

* No timing analyses crosstalk.
* The memories' timing and power rest on typical-only views and the
  specification's figures, so every figure through them is an estimate.
* Three control mutants survive the bench at each top (94, 99 and 109).
  Mutant 99 fails the descriptor port's proof, and the premises of 94 and
  109 are proved, but none is proved harmless at the ports.
* In release 1.3.2 lane pairs 2 and 3 stand 19.9 and 16.8 ps after the
  top's mean clock arrival at the slow corner, against the plan's 10 ps
  (``runs/idle_wrap_third.rst``, section 5). Flat timing times them as
  built. The cause was not traced.
* Release 1.4.1's top insertion delay is 323.4 ps against the plan's aim
  of 290 ps, and was not traced.
* ``make bench-f128`` fails, because it builds the bench at 128 flows
  against the design at its own 256, which the specification forbids.

2. Release 1.4
==============

Release 1.4 is the derivative ``impairment_engine_f512``: release 1.3.1's
engine sized for 512 flows per port, with two flow-state memories and two
counter memories a port, 44 memory macros and an outline of 262.656 x
516.240 um (the plan, section 15). Its sources are release 1.3.1's with
``eco/zero_seed/`` and ``derivative/f512/`` applied by ``make
f512-project`` to a copy of the project, which builds in ``build/f512``.
Release 1.3.1 stays as it is and rebuilds byte for byte from release
1.4's commit. Release 1.4 is commit 6143e68, signed off by ``make
signoff-f512 SIGNOFF_RELEASE=1`` on a clean clone of it with an empty
build folder (run V10).

Release 1.4 has one fault of its RTL, which it shares with release 1.3.1.
A descriptor after an idle just under 2^48 ns is taken at once and its
port's flow state is not rebuilt, so an in-order flow's next packets can
leave up to about 4.3 s late. Releases 1.3.2 and 1.4.1 (section 1)
carry the repair.
A build with the top's ``FLOWS_PER_PORT`` set alone leaves the partitions
at their own value. The interface specification (section 1) forbids such
a build, and ``make instance-widths`` refuses it.

2.1 Changes from release 1.3.1
------------------------------

The derivative's differences from the base are given in the plan,
section 15, and the closure of its first pass in the plan, section 15.13,
and in ``runs/derivative_closure.rst``. The changes of the closure are
listed in the following table.

=================================== ================================================
Change                              Reason and effect
=================================== ================================================
flat timing and the view check      grounded, the coupling at the partitions' port
read coupling as extracted          nodes was dropped; the view check fails no more
the top's view takes 8 ps off the   neighbouring bus bits switch together; checked
earliest output change              against both readings of coupling
statistics' own clock branch sized  statistics at +5.2 ps (slow) and +4.2 ps (fast)
after routing                       from the top's mean, against +11.1 and +7.0
delay cell trim with removal first  the west inputs' delay cells from 1,240 to 908,
and pairs merged (derivative's top) the top's port classes from 2,328 to 1,996
``make power-split``                the block with each memory counted once
``make formal`` in the release run  the walk index's reset value proved unused
=================================== ================================================

2.2 Results beside release 1.3.1
--------------------------------

The results of release 1.4 beside release 1.3.1's are given in the
following table. Release 1.4's come from run V10, release 1.3.1's from
run F8 (its top is the changed top).

=================================== ========================== ==========================
Figure                              Release 1.3.1 (F8)         Release 1.4 (V10)
=================================== ========================== ==========================
flows per port, memory macros       256, 28                    512, 44
die (um)                            218.592 x 438.480          262.656 x 516.240
setup, slow (lane pair / statistics +27.5 / +9.5 / +62.6 ps    +15.9 / +23.9 / +77.1 ps
/ top)
hold (lane pair / statistics / top) +5.0 / +5.5 / +5.2 ps      +4.4 / +4.4 / +5.6 ps
flat timing, setup and hold         +9.5 / +0.3 ps             +24.0 / +1.5 ps
``clk`` insertion delay, slow /     275.0 / 183.2 ps           284.5 / 189.7 ps
fast
partitions against the top's mean   -0.5 to +2.6 (slow),       -2.9 to +5.2 (slow),
                                    -6.1 to +2.6 ps (fast)     -3.6 to +4.1 ps (fast)
static IR drop, worst sum           1.76%                      1.76%
placed cells, with spares           121,655                    125,882
delay cells, top's port classes     2,881                      1,996
power, each memory once             155.3 mW                   195.7 mW
sign-off power figure               234.6 mW                   320.0 mW
throughput, latency                 333.3 Mpps, 10 cycles      333.3 Mpps, 10 cycles
coverage, lines and branches (top)  98.6% and 98.2%            98.6% and 98.3%
=================================== ========================== ==========================

2.3 Checks and results
----------------------

The release run V10 was ``make signoff-f512 SIGNOFF_RELEASE=1
SIGNOFF_THREADS=6`` on a clean clone of commit 6143e68 with an empty
build folder. It rebuilt every level to GDS and views (layouts equal to
run V8's byte for byte) and ran the steps given in the following table,
all of which passed, 21 of 21 in 93 min
(``runs/signoff_make_f512_release.txt``, with the levels' reports in
``runs/LEVEL_f512_signoff_release.txt``).

=================================== ==================================================
Step                                Result
=================================== ==================================================
sign-off, ``lane_pair_f512``        SIGNOFF PASS, release bars, 28 checks with the
                                    record check against run V6's figures
sign-off, ``statistics_f512``       SIGNOFF PASS, release bars, 28 checks, record
sign-off, top                       SIGNOFF PASS, release bars, 30 checks, record,
                                    the outline goal met (135,593.5 um^2)
proofs of ``formal/``               4 of 4 tasks, top induction 814 s
scan shift                          24 chains, longest 1,450 flops, 5,861 cycles
four-state reset, RTL and netlist   no control output unknown over 610 cycles
flat timing                         every instance inside its windows, both corners
                                    and modes
clock report                        partitions -2.9 to +5.2 ps (slow)
top's views against flat timing     no group stated less, coupling kept (least
                                    3.68 ps) and grounded (least 1.25 ps)
SLVT share, utilization, channels   10.1%; 54.0% and 51.9%; 6.48 um
IR split, power split               worst sum 1.76%; 195.7 mW with each memory once
spare cells, extraction compare     3,891 spares; extraction equal to sign-off's
=================================== ==================================================

A first release run, V9 on commit afce8d0, asked for the record as well,
and the sign-off command refused it at each level, since a release run
compares with the record. Run V11 then renewed the top's recorded figures
(``signoff run signoff/impairment_engine_f512.toml --record --only`` the
checks that record them) in the release build, and the partitions' record
stands, since their layouts equal run V6's. From commit afce8d0 ``make
handoff`` and ``make eco`` rebuilt releases 1.3 and 1.3.1 with every
routed DEF, GDS and netlist, and the change's synthesized netlist, equal
to run F8's byte for byte (13 files). Release 1.4's commit changes only
``flow/derivative.mk`` after it, which no base layout step reads. CI
passed 12 of 12 steps in 666 s on commit 0297db7 and in 621 s on commit
3f5023b, with the derivative's bench beside the base's.

2.4 Not checked
---------------

* No timing analyses crosstalk. The top's view covers the grounded
  reading of the partitions' port coupling, and no other reading.
* The memories' timing and power rest on typical-only views and the
  specification's figures, so every figure through them is an estimate.
* The derivative's bench was run with 60 seeds of ``upper_flows`` on RTL
  alone, and its ``arrival`` and ``aging`` runs scale their waits with
  the flow count.
* The delay cells were classified on run V8, whose layouts equal V10's,
  not in the release run.
* The flow-state loop was timed on run V6's lane pair, which equals
  V10's.

3. Release 1.3.1
================

Release 1.3.1 is release 1.3 with one change of function made in the
metal and via layers of the top alone: the commit of an all-zero seed is
answered SLVERR and leaves the port's generator as it was, and the ID
register reads 0x494D5002 (interface specification, sections 5.1, 6.1 and
6.2). The partitions and every cell, fill cell, pin and the outline of the
top are those of release 1.3. The RTL and scripts of release 1.3 stay as
they are, so that ``make`` rebuilds its database, and the change is a
script on that database (``make eco``, the plan, section 14.6) with the RTL
and testbench changes as patches in ``eco/zero_seed/``. It has its own
sign-off configuration, ``signoff/impairment_engine_eco.toml``, with the
top's limits and a frozen table, run in a copy of the project with the
patches applied.

3.1 The change
--------------

The patch and its layout are recorded in ``runs/eco_first.rst`` (run M1)
and summarized in the following table.

=================================== ================================================
Item                                Result
=================================== ================================================
registers whose next state changes  6 of 4,754, all in the AXI slave: the write
                                    response and request (4), the read data (2)
other registers and pins            17,605, each proved unchanged by the solver
patch                               68 cells of the new netlist, mapped onto 97
                                    spares (37 NAND4, 17 NOR2, 12 INV, 10 NAND2,
                                    9 NOR4, 4 NAND3, 4 OAI22, 2 AO22, 2 NOR3)
mapping rounds                      3: AOI21 and OAI21 barred, their spares lay
                                    over 120 um away
spares used by region               AXI slave 64, its general groups 16, fan-out
                                    15, grid 2
proof of the patch                  equivalence, register by register: equal;
                                    a wrong patch (one NAND4 as NOR4): not
nets routed again                   313 (97 new), 0 routing and 0 antenna
                                    violations
wire added                          1,199.8 um: M2 160.7, M3 189.9, M4 262.5,
                                    M5 140.9, M6 188.4, M7 257.5; longest net 81.1 um
cells added, removed or moved       none (sign-off's frozen check)
timing after the change             setup +37.3 ps, hold +3.0 ps at the worst end of
                                    the top; the changed register inputs +637 ps
                                    setup and +39.9 ps hold at worst
run time                            2 min 30 s for ``make eco``
=================================== ================================================

3.2 Checks and results
----------------------

Release 1.3.1 is commit 338a64f. It was signed off by ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of that commit (run F8,
``runs/signoff_make_sixth.txt``). The run rebuilt release 1.3 with routed
DEF, GDS and netlists equal to run F6's byte for byte, signed its three
levels off against the release bars, made the change on the top's routed
database with the same DEF as run M1, signed the partitions off again in
the change's patched copy, signed the change off in its own
configuration, built and checked the changed top's views, and ran every
own check. All 24 steps passed in 97 minutes. The following table gives
the checks of the change.

=============================== ================ ============================================ ======
Check                           Level            Result                                       Run
=============================== ================ ============================================ ======
partitions in the patched copy, lane pair,       SIGNOFF PASS, 28 / 28 checks passed,         F8
release bars                    statistics       nothing open
the change, release bars        changed top      SIGNOFF PASS, 31 checks passed, nothing open F8
frozen: base layers, placement, changed top      no cell, fill cell or pin added, removed or  F8
pins, outline                                    moved
equivalence with the patched    changed top      proved, register by register                 F8
RTL's synthesis
setup / hold, every corner      changed top      +62.6 ps setup (slow), +5.2 ps hold          F8
patch proof                     patch            equivalent; a wrong patch failed it in M1    F8
changed top's views             changed top      no port group stated less than flat          F8
partitions' GDS                 both             equal to release 1.3's byte for byte         F8
lock, design, bench             patched copy     PASS, 11 runs of the patched bench           CI
=============================== ================ ============================================ ======

The sign-off report of the change is
``runs/impairment_engine_eco_signoff_second.txt``. The change's first
clean run, F7 on commit 7fccd14, failed where the partitions' sign-off in
the patched copy ran their bench, coverage, mutant and gate-level checks::

    fail run/test=reset_core: BENCH FAIL 1 errors, first: edge 18147: ID register reads 494d5002

The partitions are tested by the top's testbench, and their design
descriptions in the patched copy still named the locked bench, which
expects the ID of release 1.3. Commit cbd286c points all three design
descriptions of the patched copy at the patched bench, and run G6 then
signed the change off in the working build
(``runs/impairment_engine_eco_signoff_first.txt``) before run F8. The
simulation checks' time-out was raised from 600 s to 1,800 s for run F8
(commit 338a64f), because the release run puts the top's scan shift
simulation beside a sign-off of 12 threads. That simulation took 571 s in
run F8.

3.3 Not checked
---------------

Everything listed for release 1.3 holds. In addition, the patched bench
sees the generator only through the delay and loss uniforms of the
verdicts that follow a seed, it never commits a seed while a descriptor of
the same port is in flight, and it does not commit a zero seed right after
an AXI reset or around a core reset. The proofs of the patch pair
registers by name and hold ``scan_en`` low, so the scan paths are compared
only by sign-off's own scan-free equivalence and by the scan shift
simulation of the base.

4. Release 1.3
==============

Release 1.3 is release 1.2's design with spare cells in every level, and
with every routed layout extracted as sign-off extracts it. The RTL,
testbench, outline, floorplan, power grid and clock plan are those of
release 1.2 (RTL frozen at commit 34bb9e3). It was signed off by ``make
signoff SIGNOFF_RELEASE=1`` on a clean checkout of commit 3daba96, in which
the sign-off command ran whole at every level against its release bars and
ended SIGNOFF PASS, and the project's own checks passed, the later of them
run again in the same build after the run's make process was stopped
(``runs/signoff_make_fifth.txt``, run F6, and section 4.3).

4.1 Changes from release 1.2
----------------------------

The changes are listed in the following table with their reasons. The run
records are ``runs/spare_cells_first.rst`` (runs K1 to K7) and
``runs/extraction_first.rst`` (run X1).

============================== =============================================== ==============================================
Change                         Reason                                          Effect
============================== =============================================== ==============================================
spare cells in every level     a change after tape-out is made in metal and    3,775 spare cells in the block (2.8%, 3.8% and
(plan, section 14)             via layers alone                                3.9% of the lane pair's, statistics' and top's
                                                                               cells)
layouts extracted by OpenROAD  the router's own extraction read the top's M7   the flow's clock arrivals equal sign-off's at
from their DEF, with the kit's clock trunks with up to 15% less capacitance,   every clock sink (section 4.3)
cut resistances                the clk tree 5.8 ps early
crossing hold margin 0 ps      it stood for that extraction difference alone   no extra delay cells between the two clocks
slew and load repaired after   a delay cell in front of a memory pin of        the final stage of every level stops on a
the trim where a pin is over   statistics missed the slew limit once routed    pin over its limit
============================== =============================================== ==============================================

4.2 Results beside release 1.2
------------------------------

The figures of release 1.3 beside those of release 1.2 are given in the
following table, each from its release run (F5 and F6). The clock network
is the tree cells with the nets that they drive and the registers' clock
pins, by ``make clock-power`` on the sign-off runs G4 and G5.

=============================== ====================== ======================
Figure                          Release 1.2 (F5)       Release 1.3 (F6)
=============================== ====================== ======================
setup, slow (lane pair, stats,  +31.3 / +14.9 / +44.0  +27.5 / +9.5 / +62.7
top), ps
hold (same), ps                 +3.6 / +4.3 / +4.9     +5.0 / +5.5 / +5.4
flat timing, setup / hold, ps   +6.1 / +2.8            +9.5 / +0.3
placed cells (block)            116,885                121,655
placed cells without spares     116,885                117,880
spare cells (block)             none                   3,775
delay cells (block)             3,729                  3,912
``clk`` insertion, top, slow /  258.8 / 170.9          275.0 / 183.2
fast, ps
lane pair / statistics own      138.3 / 164.4          142.4 / 166.1
tree, slow, ps
partitions from the top's mean  -0.3 to +3.5 (slow),   -0.5 to +2.6 (slow),
                                -0.3 to +4.7 (fast)    -6.1 to +2.6 (fast)
static IR drop, lane pair /     0.66 / 0.57 / 1.09     0.67 / 0.66 / 1.10
statistics / top, % of VDD
power, lane pair / statistics / 42.13 / 51.61 /        42.18 / 51.67 /
block, mW                       233.21                 234.55
clock network, lane pair /      8.27 / 3.76 / 8.42     8.33 / 3.81 / 9.36
statistics / top, mW
SLVT share (block)              6.6%                   6.2%
utilization, final (lane pair / 57.7% / 53.3%          58.3% / 53.7%
statistics)
=============================== ====================== ======================

The partitions' final utilization rises by 0.6 and 0.4 points, of which
the spares take 0.59 and 0.25, and the starting utilization, counted from
the synthesized cells, is unchanged. The top's clock tree draws 0.9 mW more
(4.12 against 3.24 mW): it is sized on the new extraction, which reads
more capacitance on its M7 trunks, and it feeds 38 spare flops. The share of
each was not measured. Statistics' setup slack falls to +9.5 ps, on paths
into its counter memories, and the top's rises to +62.7 ps. The top's
``clk`` registers come 16 ps later at the slow corner, within the plan's
aim of 290 ps, because the layout now reads its trunks as sign-off does.

4.3 Checks and results
----------------------

The checks of run F6 are given in the following table. The hand-off views
are those of section 7.1, built from release 1.3's files, and the flat
timing record of the final layouts is
``runs/impairment_engine_flat_timing_seventh.txt``.

=============================== ================ ============================================ ======
Check                           Levels           Result                                       Run
=============================== ================ ============================================ ======
sign-off command, release bars  every level      SIGNOFF PASS, 28 / 28 / 30 checks passed,    F6
                                                 nothing open
setup, slow corner              lane pair,       +27.5 / +9.5 / +62.7 ps                      F6
                                statistics, top
hold, every corner              same             +5.0 / +5.5 / +5.4 ps                        F6
bench workload                  top              333.3 Mpps lowest port, 10 cycles latency    F6
coverage, lines and branches    top              98.6% and 98.2%                              F6
mutants, all and control        every level      29/30, 18/20 (top); 28/30, 16/20 (lane       F6
                                                 pair); 27/30, 18/20 (statistics)
static IR drop, sum per rail    block            1.76% VDD, 1.59% VSS of 3%                   F6
power on the workload           top              234.6 mW (estimate, memories as specified)   F6
die area goal                   top              95,848 um2, 218.592 x 438.480 um             F6
scan shift simulation           every level      24 chains, spare flops outside them          F6
four-state reset simulation     RTL, netlists    no control output unknown                    F6
flat timing                     block            +9.5 ps setup, +0.3 ps hold, every           F6
                                                 instance inside its budgets
clock report                    every level      partitions -0.5 to +2.6 ps (slow) and -6.1   F6
                                                 to +2.6 ps (fast) from the top's mean
top views against flat timing   top              no port group stated less than flat          F6
extraction against sign-off     top              every clock arrival equal (0.00 ps)          F6
SLVT share                      block            6.2% (limit 28%)                             F6
utilization at start            partitions       53.7% and 52.0% (targets 54% and 52%)        F6
channel widths                  top              6.48 um (limit 12 um)                        F6
spare cells                     every level      578 / 462 / 1,001 cells                      F6
continuous integration          every level      11 passed, 0 failed                          CI
=============================== ================ ============================================ ======

The record of run F6 is ``runs/signoff_make_fifth.txt``. Its make process
was stopped by mistake at 22:51, with the top's sign-off under way, when a
stop meant for run F7 matched both runs. The step script went on to the
end of the step that held the top's sign-off (SIGNOFF PASS) and then
stopped. In that step the top's scan shift simulation failed, as it ran
past its time-out of 600 s with both release runs and three sign-off runs
on the machine. The scan shift simulation of the top and every later step
were then run again in the same checkout and build folder
(``build/signoff_steps_rest``), which is the second part of the record.
Every routed DEF of run F6 equals that of run K7, and the partitions' GDS
equal those of run F7 byte for byte. CI ran on clean clones of commits
7fccd14 (544 s) and cbd286c (699 s) with an empty HOME, 11 of 11 each.
The release run F8 of release 1.3.1 (section 3.2) rebuilt release 1.3's
layouts equal to run F6's byte for byte, and ran release 1.3's sign-off at
every level and every own check on them in one run without a stop, all
passing with the figures of the table above.

4.4 Not checked
---------------

Everything listed for release 1.2 (section 5.4) still holds but its item
on the crossing margin, which the extraction closes. In addition:

* The spare cells were not timed, since they are tied and unread, and a
  used spare flop is not in a scan chain until a change stitches it.
* The distances from the logic to the spares are between cell centres.
  The top's bus bands lie up to 99 um from a logic spare, and are served
  by delay cells and buffers alone.
* The partitions' extractions were compared with sign-off's by their
  totals on every clock net and on one signal net in 50, and agree
  (``runs/extraction_first.rst``, section 7, on run F8's files after the
  release), but their clock arrivals were not compared.
* Runs E1 to E21 of release 1.2 and the placement swap of release 1.1's
  tree record cannot be made again from the repository (their scripts
  were copies that were never committed).
* The top's port classes keep 2,881 delay cells, over the aim of 2,000
  and 165 more than in release 1.2, since 749 of the 1,088 north bits take
  two cells where 549 did (``runs/delay_cells_second.rst``, run D3, made
  after the release run). The cause of the growth was not traced.

5. Release 1.2
==============

Release 1.2 is release 1.1's design with clock trees built to a plan, the
partitions' input minima derived again from them, and the delay cells that
the trees and the repair left on paths that hold without them taken out by
a stage of their own. The RTL, testbench, outline, floorplan and power
grid are those of release 1.1 (RTL frozen at commit 34bb9e3). It was signed
off by ``make signoff SIGNOFF_RELEASE=1`` on a clean checkout of commit
0367f43, in which the sign-off command ran whole at every level against
its release bars and ended SIGNOFF PASS, and the project's own checks
passed (``runs/signoff_make_fourth.txt``, run F5).

5.1 Changes from release 1.1
----------------------------

The changes are listed in the following table with their reasons. The run
records are ``runs/clock_trees_first.rst`` (release 1.1's trees) and
``runs/clock_trees_second.rst`` (this release's runs).

============================== =============================================== ==============================================
Change                         Reason                                          Effect
============================== =============================================== ==============================================
trees of SLVT x8 to x24        the LVT x4 to x12 trees put four to six cells   lane pair 173.6 to 138.3 ps, statistics
buffers, x4 SLVT clock gates   of 30 to 45 ps before each register, and each   216.1 to 164.4 ps, top 360.2 to 258.8 ps
that drive their registers     ICGx1 RVT gate a buffer behind it               (slow)
the top's register branches    the tree builder left the partitions 16 to 18   partitions within 5 ps of the top's mean
delayed until the partitions   ps after the top's registers, beyond its own
come closer to them            skew limit
``axi_clk`` delayed by the     release 1.1's RVT x4 chain put the AXI          offset +17.6 / +14.4 ps (slow /
                                                                               fast), one sign
``clk`` tree's own x16f SLVT   registers 19.2 ps after the exchange registers
cell, to no earlier than its   at slow and 5.9 ps before them at fast
exchange registers
delay cells only in hold       the slew and port repair had taken 1,388 of     buffers where a buffer serves
repair and partition padding   them as plain buffers at the top
trim stage after the last      2,654 delay cells stood on paths that hold      delay cells 8,200 to 3,729
hold repair (plan, 9.3)        without them
input minima from the new      the minima follow the trees (plan, 9.1, step    the north port takes one or two delay cells a
trees, the top's margin 6 ps   1), and the top's shorter branches take less    bit where it took two
                               OCV
============================== =============================================== ==============================================

5.2 Results beside releases 1.1 and 1.0
---------------------------------------

The figures of the three releases are given in the following table, each
from its release run (F2, F3 and F5). Power is the sign-off command's
figure on the bench workload at the typical corner, and the clock network
is the tree cells with the clock nets that they drive and the sinks' clock
pins, by ``make clock-power``.

=============================== ====================== ====================== ======================
Figure                          Release 1.0 (F2)       Release 1.1 (F3)       Release 1.2 (F5)
=============================== ====================== ====================== ======================
setup, slow (lane pair, stats,  +7.1 / +25.7 / +22.1   +21.6 / +27.7 / +25.2  +31.3 / +14.9 / +44.0
top), ps
hold (same), ps                 +8.9 / +10.9 / +16.3   +3.2 / +4.7 / +9.7     +3.6 / +4.3 / +4.9
flat timing, setup / hold, ps   +20.7 / +9.5           +14.9 / +5.4           +6.1 / +2.8
delay cells (block)             20,585                 8,200                  3,729
placed cells (block)            132,667                120,398                116,885
``clk`` insertion, top, slow /  313.9 / 182.9          360.2 / 209.9          258.8 / 170.9
fast, ps
lane pair / statistics own      -                      173.6 / 216.1          138.3 / 164.4
tree, slow, ps
partitions from the top's mean  -0.1 to +8.4 (slow)    -1.8 to +0.6 (slow)    -0.3 to +3.5 (slow)
power, lane pair / statistics / 41.58 / 51.15 /        41.28 / 51.09 /        42.13 / 51.61 /
top, mW                         230.21                 228.54                 233.21
clock network, lane pair /      -                      7.43 / 3.24 / 7.56     8.27 / 3.76 / 8.42
statistics / top, mW
=============================== ====================== ====================== ======================

5.3 Checks and results
----------------------

The checks of run F5 are given in the following table. The hand-off views
are those of section 7.1, built from release 1.2's files, and the flat
timing record of the final layouts is
``runs/impairment_engine_flat_timing_sixth.txt``.

=============================== ================ ============================================ ======
Check                           Levels           Result                                       Run
=============================== ================ ============================================ ======
sign-off command, release bars  every level      SIGNOFF PASS, 28 / 28 / 30 checks passed,    F5
                                                 nothing open
setup, slow corner              lane pair,       +31.3 / +14.9 / +44.0 ps                     F5
                                statistics, top
hold, every corner              same             +3.6 / +4.3 / +4.9 ps                        F5
bench workload                  top              333.3 Mpps lowest port, 10 cycles latency    F5
coverage, lines and branches    top              98.6% and 98.2%                              F5
mutants, all and control        every level      29/30, 18/20 (top); 28/30, 16/20 (lane       F5
                                                 pair); 27/30, 18/20 (statistics)
static IR drop, sum per rail    block            1.75% VDD, 1.56% VSS of 3%                   F5
power on the workload           top              233.2 mW (estimate, memories as specified)   F5
die area goal                   top              95,848 um2, 218.592 x 438.480 um             F5
scan shift simulation           every level      24 chains, longest 1,447 flops               F5
four-state reset simulation     RTL, netlists    no control output unknown                    F5
flat timing                     block            +6.1 ps setup, +2.8 ps hold, every           F5
                                                 instance inside its budgets
clock report                    every level      partitions -0.3 to +3.5 ps (slow) and -0.3   F5
                                                 to +4.7 ps (fast) from the top's mean
top views against flat timing   top              no port group stated less than flat          F5
SLVT share                      block            6.6% (limit 28%)                             F5
utilization at start            partitions       53.7% and 52.0% (targets 54% and 52%)        F5
channel widths                  top              6.48 um (limit 12 um)                        F5
continuous integration          every level      10 passed, 0 failed                          CI
=============================== ================ ============================================ ======

The record of run F5 is ``runs/signoff_make_fourth.txt``. CI ran on a clean
clone of commit d5e32b0, whose design and flow files are those of the
release commit, with an empty HOME, in 576 s.

5.4 Not checked
---------------

Everything listed in sections 4.4 and 5.3 still holds for release 1.2 but
the item of 2,654 delay cells on paths that hold without them, which the
trim closes down to the cells within its margin. In addition:

* The top's port classes keep 2,716 delay cells (run H4), over the aim of
  2,000: one for each west input against the specification's hold budget
  of 0, and one or two for each north bit (``runs/clock_trees_second.rst``,
  section 4).
* The partitions' own trees are 9% and 14% shorter at the fast corner,
  where the aim was 15%, and the clock network draws 4.6 mW more over the
  block than in release 1.1.
* The paths between the two clocks are repaired and trimmed to 6 ps more
  than the others, because the layout's extraction and sign-off's differ
  by that much on the top's clock trunks. The difference was measured on
  one path, not over every trunk.
* Runs E1 to E21 of the tree settings ran a copy of the tree stage that is
  not in the repository, on placement estimates.

6. Release 1.1
==============

Release 1.1 is release 1.0's design with the hold delay cells removed at
their cause and the partitions' port budgets chained between the levels.
The RTL, testbench, outline, floorplan and power grid are those of release
1.0 (RTL frozen at commit 34bb9e3). It was signed off by ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of commit 96a0c3c, in which the
sign-off command ran whole at every level against its release bars and
ended SIGNOFF PASS, and the project's own checks passed
(``runs/signoff_make_third.txt``, run F3).

6.1 Changes from release 1.0
----------------------------

The changes are listed in the following table with their reasons. The run
record is ``runs/delay_cells_first.rst``.

============================== =============================================== ==============================================
Change                         Reason                                          Effect
============================== =============================================== ==============================================
hold repair only on routed     repair at the tree and at 10 or 20 ps margins   delay cells 20,585 to 8,200, placed cells
wires, to 4 ps, without        on estimates, and the router's padding of       132,667 to 120,398
padding met ends               ends that meet hold, put 11,556 cells on paths
                               that hold without them
port budgets chained between   the windows of facing pins left no room for     each boundary holds by the budgets alone
the levels (plan, 9.1)         the clock offset between instances (DR-13,      (DR-13, DR-14 and DR-16 closed)
                               DR-14, DR-16)
input minima from each         minima taken from flat arrivals made the top    the top's cells in front of inputs that its
partition's own need           pad ``core_rst`` to 95 ps and ``cnt_req_*`` to  logic drives fall from 393 to 246
                               55 ps
flat timing in the frames of   the midway mean read outputs up to 5 ps early   every instance inside its windows
the partitions' constraints    against the windows that their partitions hold
the top's ECO reads its        the ECO saw the ``axi_clk`` tree 10 ps early    hold on the crossing 1.2 to 5.4 ps (flat)
extraction back by corner      and left the crossing at 1.2 ps
============================== =============================================== ==============================================

6.2 Results beside release 1.0
------------------------------

The figures of both releases are given in the following table, each from
its release run (F2 and F3).

=============================== ============================ ============================
Figure                          Release 1.0 (F2)             Release 1.1 (F3)
=============================== ============================ ============================
setup, slow (lane pair, stats,  +7.1 / +25.7 / +22.1 ps      +21.6 / +27.7 / +25.2 ps
top)
hold (same)                     +8.9 / +10.9 / +16.3 ps      +3.2 / +4.7 / +9.7 ps
flat timing, setup / hold       +20.7 / +9.5 ps              +14.9 / +5.4 ps
delay cells (block)             20,585                       8,200
placed cells (block)            132,667                      120,398
power on the workload (top)     230.2 mW                     228.5 mW
partitions from the top's mean  -0.1 to +8.4 ps (slow)       -1.8 to +0.6 ps (slow)
``clk`` insertion, slow / fast  313.9 / 182.9 ps             360.2 / 209.9 ps
=============================== ============================ ============================

6.3 Checks and results
----------------------

The checks of run F3 are given in the following table. The hand-off views
are those of section 6.1, built from release 1.1's files, and the flat
timing record of the final layouts is
``runs/impairment_engine_flat_timing_fifth.txt``.

=============================== ================ ============================================ ======
Check                           Levels           Result                                       Run
=============================== ================ ============================================ ======
sign-off command, release bars  every level      SIGNOFF PASS, 28 / 28 / 30 checks passed,    F3
                                                 nothing open
setup, slow corner              lane pair,       +21.6 / +27.7 / +25.2 ps                     F3
                                statistics, top
hold, every corner              same             +3.2 / +4.7 / +9.7 ps                        F3
bench workload                  top              333.3 Mpps lowest port, 10 cycles latency    F3
coverage, lines and branches    top              98.6% and 98.2%                              F3
mutants, all and control        every level      29/30, 18/20 (top); 28/30, 16/20 (lane       F3
                                                 pair); 27/30, 18/20 (statistics)
static IR drop, sum per rail    block            1.80% VDD, 1.44% VSS of 3%                   F3
power on the workload           top              228.5 mW (estimate, memories as specified)   F3
die area goal                   top              95,848 um2, 218.592 x 438.480 um             F3
scan shift simulation           every level      24 chains, longest 1,447 flops               F3
four-state reset simulation     RTL, netlists    no control output unknown                    F3
flat timing                     block            +14.9 ps setup, +5.4 ps hold, every          F3
                                                 instance inside its budgets
clock report                    every level      partitions -1.8 to +0.6 ps (slow) and -1.4   F3
                                                 to +0.3 ps (fast) from the top's mean
top views against flat timing   top              no port group stated less than flat          F3
SLVT share                      block            4.6% (limit 28%)                             F3
utilization at start            partitions       53.7% and 52.0% (targets 54% and 52%)        F3
channel widths                  top              6.48 um (limit 12 um)                        F3
continuous integration          every level      10 passed, 0 failed                          CI
=============================== ================ ============================================ ======

The record of run F3 is ``runs/signoff_make_third.txt``. CI ran on a clean
clone of commit 32ba10e, which changes only documents, records and the
tool notes after 96a0c3c, with an empty HOME, in 494 s.

6.4 Not checked
---------------

Everything listed in section 6.3 still holds for release 1.1 but its last
item, which the chained budgets close. In addition:

* 2,654 of the 8,200 delay cells stand on paths that hold without them
  (``runs/delay_cells_first.rst``, section 7).
* The delay cells of the final layouts are classified against each level's
  own constraints and, at the top, in flat timing, with the estimate that
  a path without its delay cells loses their delay and nothing else.

7. Release 1.0
==============

Release 1.0 of Headsail-IMP is the impairment engine ``impairment_engine``
as one hard block for chip integration: the RTL and its testbench, the
constraints of every level by mode, the scripts that build every level from
synthesis to GDS, and the hand-off views that ``make handoff`` builds from
them. It was signed off by ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit fd9200f, in which the sign-off command ran whole at
every level against its release bars and ended SIGNOFF PASS, and the
project's own checks passed (``runs/signoff_make_second.txt``, run F2). The
block is 218.592 by 438.480 um in ASAP7 and runs at 1.0 GHz, with an AXI
clock of 500 MHz.

7.1 Hand-off views
------------------

The views are given in the following table. They are built from committed
files, so none of them is committed. Every timing view rests on the
memories' typical-only models and is an estimate.

=============== ========================================= ==================== ====================
View            Files (below ``build/``)                  Corners              Modes
=============== ========================================= ==================== ====================
GDS             ``impairment_engine/views/*.gds``,        one                  one
                ``NAME/final/NAME.gds``
LEF abstract    ``impairment_engine/views/*.lef``,        one                  one
                ``NAME/views/NAME.lef``
Liberty         ``*/views/NAME_CORNER.lib``               slow, typical, fast  func
netlist         ``*/views/NAME.v``                        one                  one
SPEF            ``*/views/NAME_CORNER.spef``              slow, typical, fast  one
SDC             ``impairment_engine/views/*_MODE.sdc``,   one                  func, shift (top),
                ``NAME/views/NAME.sdc``                                        func (partitions)
constraints     ``constraints/NAME.sdc``                  one                  func, shift, layout
=============== ========================================= ==================== ====================

NAME is ``lane_pair`` or ``statistics`` for the partitions. The integration
notes give the pins, clocks, resets, scan, supplies and port budgets of the
block, and the lane pair's one budget set with its flat slacks at every
instance. The flat timing record of the final layouts is
``runs/impairment_engine_flat_timing_fourth.txt``.

7.2 Checks and results
----------------------

The checks of run F2 are given in the following table.

=============================== ================ ============================================ ======
Check                           Levels           Result                                       Run
=============================== ================ ============================================ ======
sign-off command, release bars  every level      SIGNOFF PASS, 28 / 28 / 30 checks passed,    F2
                                                 nothing open
setup, slow corner              lane pair,       +7.1 / +25.7 / +22.1 ps                      F2
                                statistics, top
hold, every corner              same             +8.9 / +10.9 / +16.3 ps                      F2
bench workload                  top              333.3 Mpps lowest port, 10 cycles latency    F2
coverage, lines and branches    top              98.6% and 98.2%                              F2
mutants, all and control        every level      29/30, 18/20 (top); 28/30, 16/20 (lane       F2
                                                 pair); 27/30, 18/20 (statistics)
static IR drop, sum per rail    block            1.83% VDD, 1.45% VSS of 3%                   F2
power on the workload           top              230.2 mW (estimate, memories as specified)   F2
die area goal                   top              95,848 um2, 218.592 x 438.480 um             F2
scan shift simulation           every level      24 chains, longest 1,447 flops               F2
four-state reset simulation     RTL, netlists    no control output unknown                    F2
flat timing                     block            +20.7 ps setup, +9.5 ps hold, every          F2
                                                 instance inside its budgets
clock report                    every level      partitions -0.1 to +8.4 ps (slow) and +1.3   F2
                                                 to +7.6 ps (fast) from the top's mean
top views against flat timing   top              no port group stated less than flat          F2
SLVT share                      block            7.4% (limit 28%)                             F2
utilization at start            partitions       53.7% and 52.0% (targets 54% and 52%)        F2
channel widths                  top              6.48 um (limit 12 um)                        F2
continuous integration          every level      10 passed, 0 failed                          CI
=============================== ================ ============================================ ======

The record of run F2 is ``runs/signoff_make_second.txt``. CI ran on a
clean clone of commit bdb4826, which adds the coverage check to CI and
changes no design or flow file, with an empty HOME, in 512 s.

7.3 Not checked
---------------

The following were not checked, or were checked only in part:

* The memories have typical-only timing views and no layout. Timing and
  power through them are estimates, the GDS holds them as empty cells, and
  LVS traces metal to their pins without extracting devices.
* ASAP7 has no LVS deck and no antenna rules here, so the sign-off
  command's LVS compares the traced connectivity of the GDS, and the
  antenna check has nothing to judge.
* The typical corner is timed only in the hand-off views, and the clock
  report and flat timing run at the slow and fast corners.
* The surviving mutants are answered by assertions and proofs of the
  guarantees that they rest on (``runs/mutants_third.rst``); the step from
  each guarantee to the mutant being harmless is reasoned, not proved, and
  one property is checked only to a bound of 110 cycles in its job.
* The static IR drop counts every M9 strap as a feed point, so the drop
  from the chip's bumps along M9 is the chip's to add.
* The budget windows of facing partition pins were derived from flat
  arrivals and not chained with room for the clock offset between
  instances (Design review, DR-13 to DR-16), so the margins between
  partitions are those that flat timing measures, not ones that the
  budgets alone guarantee.
