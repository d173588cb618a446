.. ============================================================================
.. delay_cells_second.rst : delay cells of release 1.3 by class
.. ============================================================================

==================================================
Run D3: the delay cells of release 1.3 by class
==================================================

Run D3 classified the delay cells of release 1.3's final layouts with
``make delay-cells`` (the method of ``delay_cells_first.rst``,
section 1.1), on the working build of commit bc403f7, whose routed DEF and
netlists equal those of runs F6 and F8 byte for byte. The spare cells are
left out. It made no layout and took 11 minutes.

1. Table
========

The delay cells are given in the following table. Slack without is the
fast-corner hold slack of the cell's worst path less the delay of every
delay cell on it, in ps.

========== ========================= ===== =========== =========== ====== ============ ===============
Level      Class                     Cells Needed fast Needed slow Needed Without, min Without, median
========== ========================= ===== =========== =========== ====== ============ ===============
lane pair  partition pin to register 65    0           0           0      1.8          3.3
lane pair  register to partition pin 14    0           0           0      1.4          3.0
lane pair  register to memory pin    48    45          0           45     -13.4        -5.7
lane pair  scan path                 20    9           0           9      -3.9         0.8
lane pair  all                       147   54          0           54     -13.4        2.4
statistics register to memory pin    254   237         0           237    -14.1        -6.4
statistics scan path                 4     0           0           0      1.6          2.5
statistics all                       258   237         0           237    -14.1        -6.4
top        top port to register      1,044 1,043       1,028       1,043  -39.6        -24.9
top        top port to partition pin 1,837 1,677       0           1,677  -16.8        -8.1
top        register to register      149   85          4           85     -27.9        -1.4
top        scan path                 15    9           1           9      -25.6        -0.7
top        no timed hold path        21    0           0           0      -            -
top        all                       3,066 2,814       1,033       2,814  -39.6        -10.5
========== ========================= ===== =========== =========== ====== ============ ===============

Of the block's 3,912 delay cells (4 x 147, 258 and 3,066), 3,267 stand on
paths that miss hold without them.

2. The top's port classes
=========================

The top's port classes hold 2,881 cells (1,044 and 1,837), against 2,716
in release 1.2 (run H4) and the aim of 2,000, and 2,720 of them are needed.
The west inputs are as before, one cell for each input, a median 24.9 ps
short without it. The north port takes 197 cells more. Of its 1,088 bits,
749 take two cells and 339 one, against 549 and 539 in run H4. Lane pair 0
lies 2.0 ps after the top's mean at the fast corner in the clock report
(2.5 ps in run H4), so that offset alone does not explain the growth.
The bits hold in flat timing by far more than they need: their median
fast-corner hold slack is +36 ps with the cells and -8 ps without them, in
both groups. Their cells serve lane pair 0's input minimum of the chained
budgets, 34 ps after its clock mean (the plan, section 9.1), which one HB4
(37.7 ps median) just covers. A bit whose wire or clock is
a few ps short of it gets a second cell, mostly an HB1 behind an HB3
(482 bits) or an HB2 (249), for 40.2 ps median. Small shifts of the clock
offset or of the bus wires therefore move hundreds of bits between one
and two cells. Two changes of release 1.3 shift them: the bus wires from
the north port now pass the band groups of spare cells, and the flow's
hold repair now reads the layout extracted as sign-off extracts it, in
which the top's clock trunks arrive up to 5.8 ps later than in the
router's own extraction (``extraction_first.rst``). Which of the two moved
the 200 bits was not traced.

3. Not checked
==============

* Which change of release 1.3 moved the 200 bits from one cell to two is
  not traced, and the repair's choice of two small cells over one HB4 was
  not tried otherwise.
* No delay cell was removed and no layout was made. The classes rest on
  the estimate that a path without its delay cells loses their delay and
  nothing else.
