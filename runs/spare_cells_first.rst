.. ============================================================================
.. spare_cells_first.rst : spare cells of release 1.3, runs K1 to K7
.. ============================================================================

===========================================
Runs K1 to K7: spare cells in every level
===========================================

Release 1.3 adds spare cells to every level of release 1.2, to the plan's
section 14. Runs K1 to K7 are the layouts of all three levels by
``make handoff`` on the way there, each from a clean rebuild of every
stage, on 4 threads a level. Each took under seven minutes. Runs G5 are the
sign-off runs on the layouts of K7, which are those of release 1.3.

1. Runs
=======

The following table gives what each run changed and what it showed.

==== ========================================================= ===============================================
Run  Change                                                    Result
==== ========================================================= ===============================================
K1   first groups: a general mix on a 40 um grid, wide groups  lane pair's and statistics' views stopped:
     over named registers                                      ``clock: no arrival at spare_g0_dffhqnx1_0/CLK``
K2   flop clock pins connected (the kit marks CLK as a clock    every level to GDS; top 43 groups, 1,204 spare
     pin, which the first filter on signal inputs left out);    cells (4.9%), 30 of them general groups
     grid points on a macro moved to the nearest free row
K3   groups of a region given by count, not pitch; general     top 29 groups, 812 cells; 2,633 top cells (bus
     pitch 55 um at the top; every layout extracted by          band port buffers and delay cells) over 60 um
     OpenROAD (run X1)                                          from a NAND2 spare, up to 100 um
K4   wide group balanced for QN flops (6 NAND4, 4 NOR4); 8      reviewed (DR-31 to DR-42); lane pair 481, top
     wide groups over the AXI slave; groups over the bus        992 spare cells; sign-off of statistics stopped
     bands                                                      in its gate simulation (see below)
K5   tie cells and tie nets named apart                        every level to GDS
K6   review fixes: wide group of 46 cells, SDFHx1 spare         lane pair 578, statistics 462, top 1,001 spare
     flops, band groups of delay cells and buffers, 6 wide      cells; statistics failed sign-off's slew limit
     groups over the AXI slave, 3 over the fan-out              at one pin (below)
K7   slew and load repaired after the trim where a pin is       release 1.3's layouts, spares as in K6
     over its limit, and the final stage fails on such a pin
==== ========================================================= ===============================================

Sign-off of statistics on K6 failed its electrical check at one pin::

    fail slew/func/SS: 1 pins over; worst hold2936/Y 0.338 ns (at most 0.32)

``hold2936`` is an HB1xp67 that the hold repair after routing put in front
of a memory's address pin, whose slew was not judged again once it was
routed. The flow had reported it in ``route/final_limits.txt`` and gone on.
From K7 the trim stage repairs slew and load on the extracted routes when a
pin is over its limit and routes the change as an ECO, and the final stage
of every level stops on such a pin. Run on K6's statistics, that stop
reads::

    final: 0 routing violations, 1 pins over their slew or load limit

The sign-off run on K4 stopped in statistics' gate simulation, where its
netlist reader refused the final netlist::

    ERROR: Cannot add cell `\spare_g0_tie_0' because a signal with the same name
    was already created at .../statistics/layout/final.v:12673.7-12673.21!

The tie cell and its net had been given one name. From K5 the cells are
named ``spare_GROUP_tielox1_N`` and the nets ``spare_GROUP_low_N``.

2. Spare cells of release 1.3
=============================

The following table gives the spares of each level on run K7, from
``make spare-cells``.

============= ====== ======= ====== ========= ====== =========== ============
Level         Groups Cells   Share  Area      Flops  Leakage TT  Leakage SS
                                    (um^2)           (nW)        (nW)
============= ====== ======= ====== ========= ====== =========== ============
lane pair     17     578     2.8%   75.4      24     32.7        444.4
statistics    13     462     3.8%   61.3      16     26.3        356.5
top           32     1,001   3.9%   129.3     38     56.6        768.4
block         100    3,775   3.2%   560.8     150    213.7       2,902.5
============= ====== ======= ====== ========= ====== =========== ============

The groups of each level by region, with their placed centres, are in
``build/LEVEL/place/spares.txt``. The general groups of the lane pair
stand at x = 17, 53, 81 and 110 um and y = 18, 51 and 84 um (one moved to
63 um off a memory), the wide groups at each port's flow-state registers
(x 12 and 26 um, y 23 and 76 um) and at the table-write landing (31, 58).
Statistics' general groups form one column at x = 30 um, every 53 um, with
the counter update's four wide groups at y = 113, 190, 268 and 345 um and
the readout group at (11, 216) um. At the top the 17 general groups stand
in the west strip (x = 17 um), in the channel beside statistics (154 um)
and in the channels between lane pairs (37 and 109 um). The AXI slave's
six wide and two general groups lie within (10 to 30, 213 to 222) um, the
fan-out's wide groups at y = 120, 218 and 317 um in the strip, and the
band groups at x = 62 and 107 um on the north and south edges.

The following table gives the distance from a logic cell to the nearest
spare of three types (mean, 95th percentile and maximum, um).

============= ==================== ==================== ====================
Level         NAND2x1              NAND4xp75            HB1xp67
============= ==================== ==================== ====================
lane pair     13.6 / 24.8 / 35.8   13.2 / 24.3 / 33.4   13.7 / 25.2 / 38.1
statistics    14.7 / 29.6 / 54.6   14.9 / 30.2 / 55.8   14.7 / 28.7 / 56.1
top           28.9 / 79.5 / 98.8   29.6 / 79.7 / 99.1   20.5 / 44.6 / 58.0
============= ==================== ==================== ====================

The top's far cells for the logic types are the bus bands' port buffers and
delay cells, which the band groups serve with delay cells and buffers.

3. Placed cells and cost
========================

Placed cells with and without the spares, and the cost of the spares in
the sign-off runs G5, are given in the release record (Headsail-IMP
releases, section 4.2).

4. Not checked
==============

The distance figures are between cell centres, not pins, and say nothing
of the routing room at a group. The spares' own timing was not checked,
since they are tied and unread. Whether a wide group's 8 NAND4 can all be
used by one reduction rests on the patch's placement, and was tried only
by the change of release 1.3.1 (run M1).
