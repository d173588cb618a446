=====================================
Headsail-IMP release 1.0
=====================================

1. Release
==========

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

2. Hand-off views
=================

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

3. Checks and results
=====================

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

4. Not checked
==============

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
