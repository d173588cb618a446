.. ============================================================================
.. delay_cells_third.rst : the derivative's west input delay cells, run D4
.. ============================================================================

=========================================================
Run D4: the west input delay cells of the derivative
=========================================================

Every west input of the top is captured by a register of the top's own
west strip: the descriptor inputs by their port's ``u_descriptor_port``,
``verdict_ready`` by its port's verdict FIFO and the AXI4-Lite inputs by
the AXI slave. No west input reaches a lane pair before one of these
registers. The specification gives each of them a hold budget of 0 after
the mean clock arrival, so each bit needs some delay at the fast corner.
In the derivative these inputs hold 1,240 delay cells (run V5, whose
layouts equal run V6's), against 1,044 in release 1.3 (run D3). Run D4
traced the difference on the routed layouts and made no layout.

1. Method
=========

Both products were read in flat timing at the fast corner in the ``func``
mode, loaded as ``scripts/flat_timing.tcl`` loads them: the routed top
with its extraction, every partition's routed netlist and extraction, the
top's constraints and the memories' doubled derate. Release 1.3 was read
on run F8's layouts, which equal those that run D3 classified, and the
derivative on run V6's. The change of release 1.3.1 moved no cell, so its
west inputs are release 1.3's. For each west input bit the session read
the worst hold path, the reference register's clock, the capture
register's early and late clock, its hold time, the path's own delay
without its delay cells and the delay cells on it. The derivative was
also read at the slow corner, by input group. The sessions ran outside
make, on one core with one thread. Cell counts are those of runs D3 and
V5.

The figures use the following terms.

* Need: the delay that a bit's path lacks at the fast corner without its
  delay cells, the negative of the classifier's slack without.
* Skew: the capture register's clock, midway between early and late,
  less the reference register's. In flat timing the reference is the
  register nearest the mean of every register of the block.
* Floor: the fewest delay cells that give the need and the flow's final
  margin of 4 ps, with the delays that the cells show in place along these
  paths at the fast corner: HB1 13 to 15 ps, HB2 22 ps, HB3 31 ps and
  HB4 41 ps.

2. Inputs and their capture registers
=====================================

The capture registers of each input group are given in the following
table. Widths are per port where the group has one per port.

======================== ============= ==================================================
Inputs                   Bits          Capture registers
======================== ============= ==================================================
``desc_valid``           1             ``valid_sampled``, ``acc_valid``
``desc_flow``            8, 9          ``acc_flow``
``desc_length``          14            ``acc_length``
``desc_arrival``         48            ``acc_arrival``
``desc_handle``          20            ``acc_handle``
``desc_loss_profile``    7             ``acc_loss_profile``
``desc_delay_profile``   3             ``acc_delay_profile``
``desc_reorder``         1             ``acc_reorder``
``verdict_ready``        1             verdict FIFO ``out_valid``, ``reserved``
``axi_*`` data           16, 32, 4, 16 AXI slave ``aw_addr``, ``w_data``, ``w_strb``, ``ar_addr``
``axi_*`` handshakes     5             AXI slave ``axi_awready``, ``axi_wready``, ``read_busy``
``scan_in``              24            chain heads (scan path class, 2 and 3 cells)
``rst_n``, ``axi_rst_n`` 2             synchronizers, with no hold check and no cell
======================== ============= ==================================================

The capture registers stand within 17 um of their pins in both products,
and a path's own delay from the port to the register is 14 to 15 ps
(median) for every data group in both.

3. Delay cells by group
=======================

The west inputs of both products are given in the following table, at the
fast corner, with cell counts from runs D3 and V5 and timing from runs F8
and V6. The clock is the capture register's late arrival and the
need is the median over the group's bits, in ps. The hold requirement at
the register is that clock plus the register's hold time (1.3 to 3.3 ps)
and the hold uncertainty of 8 ps.

====================== ========= =========== ========= ============= =========== =========== =========
Inputs                 Bits      Cells       Two cells Clock         Need        Need, max   Floor
                       1.3  V6   1.3   V5    1.3  V5   1.3    V6     1.3   V6    1.3   V6    1.3  V6
====================== ========= =========== ========= ============= =========== =========== =========
``desc_valid``         8    8    13    12    5    4    195.4  201.5  12.8  13.8  18.7  17.6  8    8
``desc_flow``          64   72   74    105   10   33   195.4  201.2  25.1  25.1  32.2  29.9  64   72
``desc_length``        112  112  121   165   9    52   195.4  201.8  24.2  25.2  30.3  41.3  112  113
``desc_arrival``       384  384  463   537   79   150  194.9  201.0  24.9  25.1  33.8  43.8  384  388
``desc_handle``        160  160  189   224   27   63   195.1  200.7  24.0  23.8  39.7  42.5  161  161
``desc_loss_profile``  56   56   68    76    12   19   194.6  200.3  24.5  23.4  32.6  41.5  56   57
``desc_delay_profile`` 24   24   29    33    5    8    194.2  201.3  24.1  24.0  32.0  42.4  24   25
``desc_reorder``       8    8    10    11    2    3    194.0  201.1  23.3  24.1  31.8  31.5  8    8
``verdict_ready``      8    8    5     6     0    0    194.4  202.0  1.3   3.9   9.1   4.7   7    6
``axi_*`` data         68   68   68    68    0    0    206.9  209.9  23.9  23.5  25.6  28.2  68   68
``axi_*`` handshakes   5    5    4     3     0    0    207.6  210.4  1.9   0.1   4.9   1.7   4    3
all                    897  905  1,044 1,240 149  332                                         896  909
====================== ========= =========== ========= ============= =========== =========== =========

The need per group is the same in both products, about 24 to 25 ps for
every data group. What changed is the number of bits that carry two cells,
from 149 to 332.

4. Need by port
===============

The descriptor inputs of each port (``desc_valid`` left out) are given in
the following table, from the same sessions. Cells and two-cell bits are
counted on each bit's worst path. Skew and need are medians, in ps.

==== ================== ===== ===== ===== ===== ================== ===== ===== ===== =====
Port Branch, 1.3        Cells Two   Skew  Need  Branch, V6         Cells Two   Skew  Need
==== ================== ===== ===== ===== ===== ================== ===== ===== ===== =====
0    ``delay5679``      101   0     3.2   23.1  ``delay5572``      203   101   7.3   28.9
1    ``delay5679``      103   2     2.9   24.5  ``delay5572``      196   94    -0.9  22.9
2    ``delay5679``      102   1     2.2   21.1  ``delay5572``      184   75    5.7   27.2
3    ``delay5679``      107   6     5.2   25.4  ``delay5572``      158   56    6.7   28.6
4    ``delay5679``      101   0     3.0   23.6  ``delay5574``      102   0     0.8   23.3
5    ``delay5679``      101   0     5.2   25.6  ``delay5574``      102   0     3.2   25.9
6    ``delay5681``      182   80    9.0   30.3  ``delay5574``      104   2     1.3   21.3
7    ``delay5681``      157   55    5.2   26.9  ``delay5574``      102   0     1.2   23.9
==== ================== ===== ===== ===== ===== ================== ===== ===== ===== =====

The branch is the ``register_branch_delay`` buffer that the capture
registers hang from. The capture registers traced sit nine cells from
the clock port in both products. The rest of the need varies little: the OCV
between the reference's early and the capture register's late arrival is
24.8 to 25.5 ps in release 1.3 and 25.9 to 26.2 ps in the derivative, the
hold time 1.3 to 3.1 and 2.5 to 3.3 ps, and the path's own delay 13.5 to
15.4 ps. Less its skew, a port's descriptor bits need 19 to 22 ps in
release 1.3 and 22 to 24 ps in the derivative (medians).

5. Cause
========

The budget, the margins and the placement are not the cause. Both
products read the same constraints, the top's settings are the base's
(the derivative replaces only the top's ``macros.tcl``), and the capture
registers stand as close to their pins as before. The top's tree is
deeper in the taller outline, with a mean of 189.4 ps against 183.2 ps at
the fast corner in the clock report, but the reference moves with it.
The deeper tree adds about 1 ps of OCV, and the capture registers' hold
time reads 0.8 ps longer, so a bit without skew needs about 2 ps more.
One HB3 still covers that with the 4 ps margin.

The bits that carry two cells are those whose capture register is
clocked late. With the margin, one HB3 covers a need of up to about
27 ps. In the derivative the capture registers of ports 0, 2 and 3 arrive
5.7 to 7.3 ps after the reference, which puts their need at 27 to 29 ps.
In release 1.3 the same held for ports 6 and 7, on the other register
branch. The hold repair on the global routes read these bits short by
about one HB3 and a few ps, and put an HB2 and an HB3 on them (about
53 ps), where one HB4 (41 ps) would have held nearly all of them. Lines of the layouts'
own timing on the first global routes, before that repair, show it.

::

    g_port[0].u_descriptor_port.acc_arrival[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  239.82  210.99  -28.83 (VIOLATED)   V6
    g_port[6].u_descriptor_port.acc_arrival[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)   232.33  197.55  -34.78 (VIOLATED)   F8

The trim after routing judges one cell at a time, the largest first, and
only removes or downsizes it. It turned most such pairs into an HB1 and
an HB2 (34 ps) and never joins two cells into one. Port 1 of the
derivative shows the order at work. Its registers are clocked early and
its bits need 22.9 ps, which one HB3 covers, but 94 of its 102 bits keep
two cells. On ``desc_arrival[88]`` the trim judged the HB3 first, which
had 27.9 ps over the margin against its own 29.0 ps, downsized it to an
HB1 and then kept the HB2. Removing the HB2 (19 to 22 ps) first would
have left one HB3 with 6 to 9 ps over the margin.

::

    hold9696                                         HB3xp67_ASAP7_75t_R  HB1xp67_ASAP7_75t_R  slow      89.0     65.0     45.4  fast      27.9     29.0      8.8
    delay cells: 2779 examined, 242 removed, 843 downsized (...), 1694 kept (floor 85, hold 1609)

The rise of 196 cells therefore splits in two. The floor of section 6
rises by 13, which is 8 for the ninth flow bit of each port and 7 for
bits whose need passes what one HB4 covers (8 bits against 1), less 2
for handshake inputs that now need no cell. The other 183 match the
183 more bits that carry a second cell. In the derivative 232 such bits
lie at ports 0, 2 and 3 behind late capture clocks and 94 at port 1
through the order of the trim, against 135 at ports 6 and 7 in release
1.3.

Flat timing also reads the west inputs a little shorter than the layout
does. The layout times them against the mean of the top's own registers,
and flat timing against the mean of every register of the block, which
the partitions' earlier registers put 2.8 ps earlier in the derivative
and 5.0 ps earlier in release 1.3. The final margin of 4 ps covers this.

6. Floor
========

The floor follows from the hold budget of 0 and the top's tree. A
descriptor bit launched at the reference's early arrival must reach its
register after the register's late arrival, its hold time and the hold
uncertainty. Without skew that is the OCV of about 26 ps, 3 ps of hold
time and 8 ps of uncertainty, less the path's own 14 to 15 ps, or 22 to
23 ps at the fast corner in the derivative. With the 4 ps margin every
data bit needs one HB3, and every handshake input one HB1 or none. The
floor and the cells above it are given in the following table.

=========================== =============== ==============
Item                        Release 1.3     Derivative
=========================== =============== ==============
west inputs timed           897             905
floor, sign-off (margin 0)  892             907
floor, with the 4 ps margin 896             909
cells (runs D3 and V5)      1,044           1,240
cells above the floor       148             331
=========================== =============== ==============

Of the derivative's 331 cells above the floor, 324 stand on bits whose
pair of cells one HB4 can replace with the margin and 2 ps to spare. On
101 of those bits one HB3 alone would hold.

7. Fix and result
=================

The cells above the floor can go in the trim, which already runs on the
extracted routes at both corners and routes its changes. The derivative's
top now trims in the order ``removal_first`` (``flow/common/delay_trim.tcl``,
selected by the derivative's top settings, plan section 15.13): every
delay cell is first judged for removal alone, the smallest first, then
each pair in series whose first cell drives the second alone is tried as
one cell, the smallest of HB1 to HB4 that keeps the 4 ps margin and the
2 ps guard at both corners, setup, the net's limits and the partition
input floors, and only then are the rest downsized, the largest first.
One HB4 gives 41 ps in place, more than an HB1 and an HB2 (34 ps) and
about as much as two HB2 (42 ps). The base keeps the largest-first order,
so releases 1.3 and 1.3.1 rebuild byte for byte. The estimate made before
the change and the result of run V8 are given in the following table.

=================================== ============ ============ ============ ============
Item                                Release 1.3  Derivative   Derivative,  Derivative
                                    (run D3)     (run V5)     estimate     (run V8)
=================================== ============ ============ ============ ============
west inputs, delay cells            1,044        1,240        about 916    908
top port classes                    2,881        2,328        about 2,004  1,996
=================================== ============ ============ ============ ============

In run V8 the trim removed 464 cells, merged 122 pairs and downsized 500.
Setup at the slow corner is not at risk. An HB4 takes 68 ps there against
65 ps for an HB1 and an HB2, and the descriptor inputs keep 292 ps of
setup slack (``desc_valid``) and at least 324 ps (data) in run V6's flat
timing at the slow corner. The capture clocks do not change, so no path
beyond the capture registers moves.

Balancing the capture registers of ports 0, 2 and 3 against the rest of
the top's registers was not made. It would leave the count a few ps of
skew from the threshold of one HB3, within the tree's own 10 ps limit.

8. Not checked
==============

* The estimate was made from each bit's worst path and the delays that
  the cells show in place. Run V8 gives the layout's counts.
* Why the hold repair on the global routes put two cells on port 1, whose
  bits need 22.9 ps on the final routes, was not traced, because the
  global-route database was not opened. Why it chose an HB2 and an HB3
  over one HB4 was not examined either.
* Release 1.3's layouts were read at the fast corner only, and both
  products in the ``func`` mode only. The ``shift`` mode gives the
  ``scan_in`` cells, which belong to the scan path class.
* ``desc_valid`` and ``verdict_ready`` each reach two capture registers.
  Their figures are those of the worse path, and their cell counts are
  the classifier's.
