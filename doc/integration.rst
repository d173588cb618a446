=================================
Headsail-IMP integration notes
=================================

1. Design
=========

Headsail-IMP (``impairment_engine``) is a hard block of 218.592 by 438.480 um
in ASAP7, fixed at RTL freeze, built with
``FLOWS_PER_PORT = 256``. Its descriptor, verdict, AXI4-Lite, clock, reset and
scan pins lie on the west edge, the packet buffer's write bus enters on the
north edge and leaves on the south edge, and power arrives from above on M8
and M9. The block's ports and registers are specified in the Interface
specification. These notes give what the chip must provide and what it can
rely on.

2. Clocks
=========

The block takes two clocks, listed in the following table.

=========== ========== ============ ====================================
Pin         Function   Shift        Position
=========== ========== ============ ====================================
``clk``     1.0 GHz    100 MHz      middle of the west edge
``axi_clk`` 500 MHz    100 MHz      beside ``clk``
=========== ========== ============ ====================================

``axi_clk`` must be divided from the core clock by the chip's clock
generator, which also clocks the AXI master. Every rising edge of
``axi_clk`` must coincide with a rising edge of ``clk`` (every second one) at
the block's pins, with a skew of at most 25 ps between the two pins at every
corner. The block times every path between the two clocks synchronously and
has no synchronizer on them, so a larger skew or a different phase breaks it.
Both clocks must run while either reset is asserted. In shift mode both pins
carry the 100 MHz shift clock.

3. Resets
=========

``rst_n`` (core) and ``axi_rst_n`` (AXI) are active low and asynchronous at
the pins, and each is synchronized inside the block on both edges. Either can
be asserted alone. Both must be asserted after power-up, with the clocks
running, for at least the lengths of the following table.

============= ======================
Reset         Minimum length
============= ======================
``rst_n``     16 ``clk`` cycles
``axi_rst_n`` 8 ``axi_clk`` cycles
============= ======================

After the core reset ends, the block loads its default seeds and clears its
counters before the AXI slave opens, within the bound of the Interface
specification, section 3.2. Until then the AXI ready outputs stay low, so a
master's first access simply waits. That section also gives what each reset
does alone.

4. Port timing
==============

The port budgets are given in the following table. An input delay is the
time after the clock edge by which the chip must present the input, and an
output delay is the time that the chip's path from the output pin to its
capturing register may take. Both are counted from the mean clock arrival
at the block's registers, and the minimum delay of every port is 0.

============================ ============ ======== ============ =============
Interface                    Edge         Clock    Input delay  Output delay
============================ ============ ======== ============ =============
descriptor and verdict       west         clk      0.45 ns      0.40 ns
AXI4-Lite                    west         axi_clk  0.80 ns      0.90 ns
``bus_in``                   north        clk      0.55 ns
``bus_out``                  south        clk                   0.50 ns
scan (``shift`` mode)        west         clk      2.0 ns       2.0 ns
============================ ============ ======== ============ =============

The AXI budgets are out of its 2 ns period, and in ``shift`` mode every port
is held to 2.0 ns in and out of the 10 ns period. Chain 23 is timed against
``axi_clk``. The resets are asynchronous and have no budget. Every input is
characterized as driven by a BUFx4_ASAP7_75t_R, and every output as loaded
with 10 fF. The chip must keep its drivers and loads within these.

Each port's descriptor and verdict pins lie beside the lane pair that serves
it, ports 0 and 1 furthest north. The AXI, clock and reset pins lie at the
middle of the west edge.

5. Bus pass-through
===================

``bus_out`` equals ``bus_in`` four ``clk`` cycles later, exactly. The bus
has one register stage in each of the four lane pairs and no other flop, and
these registers have no reset and no enable. The bus therefore runs during
either reset, and ``bus_out`` is unknown for four cycles after power-up and
after a scan shift. The bus pins use M5 at a pitch of 96 nm, and each
``bus_out`` bit lies directly below its ``bus_in`` bit, so the chip's wires
to the packet buffer run straight north and south.

6. Scan
=======

The block has 24 scan chains, from ``scan_in[n]`` to ``scan_out[n]``, which
shift while ``scan_en`` is 1. Chains 0 to 22 are clocked by ``clk`` and chain
23 by ``axi_clk`` alone. The four flops of the two reset synchronizers are
not on any chain. ``scan_en`` opens every clock gate. The longest chain holds
1,447 flops (chain 22, in the top), so a full load at 100 MHz takes about
14.5 us.

7. Power
========

The block's supply pins are its M9 straps, in VDD and VSS pairs every 20 um
across the block, one pair over the middle of the lane-pair column. The
chip's bumps must feed every pair. The static IR drop inside the block is
held within 3% per rail (top 2%, each partition 1%), counted with every M9
strap as a feed point, so the drop from the bumps along M9 comes on top and
is the chip's to add.

8. Hand-off views
=================

``make handoff`` builds the partitions' hand-off views listed in the
following table from their routed layouts, and ``make route-impairment_engine``
the block's GDS, DEF, netlist and SPEF. The timing views are written one
corner a session from an SDC without a driving cell, and the clock tree path
of ``clk`` states the partition's mean register latency.

============ ============================================ ====================
View         Content                                      Levels
============ ============================================ ====================
GDS          layout with the cells merged (the kit's      both partitions, top
             memories have no layout)
LEF          abstract with pins, obstructions on M1 to    both partitions
             M6 and supply pins on M6
Liberty      timing model at the slow, typical and fast   both partitions
             corners
netlist      Verilog gate-level netlist with the scan     both partitions, top
             chains stitched
SPEF         parasitics of the final layout, a file each  both partitions, top
             corner for the partitions
SDC          clocks, port budgets and the func mode       both partitions
============ ============================================ ====================

9. Software notes
=================

The block is brought up in the following order:

#. Assert both resets, then wait for the AXI slave to open. A read of the ID
   register (0x494D5001) completes once the core is ready.
#. Load every loss-profile row and every delay-table row that traffic will
   use. These tables are not cleared by reset and hold unknown values after
   power-up. A core reset alone keeps them.
#. Write the seeds where a run must differ from the default one. Every port
   has a distinct default seed after each core reset, so a run is
   reproducible from its seeds and descriptors. A zero seed must not be
   written.
#. Start traffic. A port's flow state is initialized by its first
   descriptor, and STATUS bits 7 to 0 show which ports are ready. A
   flow-state write before that gets SLVERR.

A row is written by writing its words and then its last word, which commits
it. One staging register serves every table and seed, so software must finish
one row, commit word included, before it writes any word of another row.
Interleaving the words of two rows, for example a row of delay table 0 and a
row of delay table 1, stores a corrupted row. After an AXI reset the staging
register is 0, so every word of a row is written again. A row whose commit
was answered SLVERR, or lost its response to a core or AXI reset, may differ
between the lane pairs and must be written again. Delay tables 0 and 1 are
committed separately, so a lookup during an update may pair an old point with
a new one. Traffic on a distribution should be stopped while it is changed
where that matters.

A flow's counters are read by reading word 0, which takes a snapshot, and
then words 1 to 4 before the next word-0 read of the same port. Words 1 to 4
read before any word-0 read since the core reset return 0. At full port
rate the 28-bit drop and reorder counters wrap after 0.9 s and the 32-bit
packet counter after 14.4 s, so a flow whose drops or reorders matter must
be read more often than that.

Arrival times of a port must not decrease. After a port has been idle for
2^31 ns (about 2.1 s) or more, its next descriptor is held for about one
aging walk (1.5 us at 256 flows) before it is accepted.
