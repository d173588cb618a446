.. ============================================================================
.. eco_first.rst : the zero-seed change in metal, run M1
.. ============================================================================

=====================================================
Run M1: release 1.3.1, the zero-seed rule in metal
=====================================================

Release 1.3.1 refuses the commit of an all-zero seed with SLVERR and reads
0x494D5002 from the ID register (interface specification, sections 5.1,
6.1 and 6.2). The change was made by ``make eco`` on the routed top of
release 1.3 (run K6) from its spare cells, in metal and via layers alone.
The RTL and testbench changes are the patches in ``eco/zero_seed/``.

1. Patch
========

The patched RTL was synthesized as the top's own synthesis does it (13,952
cells). ``scripts/eco_patch.py`` compared it with the routed top's netlist
(24,965 cells besides the 1,001 spares), register by register. It read::

    sinks   17611 in both: 6356 box, 4779 clock, 25 enable, 1697 output, 4754 register
    random  1024 vectors: 37 nets of the target alone look constant
    directed 37 vectors from z3, 0 nets proved constant, 0 undecided; 1061 vectors in all
    changed 6 sinks
    unchanged 17605 sinks: 17605 proved by z3 (15705 of them also the same graph node), 0 simulated only
    cut     175 base nets proved by z3 (172 on the same graph node, 3 by signature; 9 candidates refuted, 0 undecided)
    z3      17863 queries, 5.5 s

The six changed registers are all in the AXI slave: ``axi_bresp[1:0]``,
``axi_bvalid`` and ``write_waiting`` (the write response and the
request), which differ only where a net of the 128 seed bits and the seed
address decode is 1, and ``axi_rdata[1:0]`` (the ID), which differ only
where the ID read decode is 1. None of their inputs had delay cells in
front of it. The patch is 68 cells of the new netlist in their fan-in,
cut at 172 nets of the routed netlist, 128 of them the seed registers'
outputs.

2. Mapping and assignment
=========================

The patch was mapped onto the spare logic types and proved equal, with the
routed netlist around it, to the new netlist (by the equivalence checker,
register by register, ``scan_en`` held low). The first two mappings used AOI21 and
OAI21, which only the general groups hold, and the assignment found 2 and
then 3 of them over 120 um from their targets. Both types were barred and
the third mapping was assigned. The following table gives the cells of
the last mapping and where their spares came from.

=================== ===== ============================================
Type                Cells Spares used by region
=================== ===== ============================================
NAND4xp75           37    AXI 28, fan-out 8, AXI general 1
NOR2x1              17    AXI 11, AXI general 4, fan-out 2
NAND2x1             10    AXI 6, AXI general 2, fan-out 2
INVx1               12    AXI 8, AXI general 2, fan-out 2
NOR4xp75            9     AXI 9
NAND3x1             4     AXI general 2, grid 2
OAI22x1             4     AXI 2, AXI general 1, fan-out 1
AO22x1              2     AXI general 2
NOR3x1              2     AXI general 2
total               97
=================== ===== ============================================

The 128-bit zero detect starts with 32 NAND4 on the registers' QN. Each
cell's spare lies 9.6 um on average from the target point that the patch's
own nets give it, 936 um in all.

3. Layout
=========

97 spares were connected, 6 register inputs rewired, and 313 nets lost
their wires and were routed again: the 97 new nets, the 172 base nets that
gained a load, the six nets that lost one and the spares' tie nets. No cell
was added, removed or moved. The layout stage read::

    eco: 97 spare cells connected, 313 nets routed again, 0 routing violations
    eco: 0 nets break an antenna rule
    eco: new nets 97, wire 1201.6 um, longest 81.1 um
    eco wires: 97 new nets, 1199.8 um in all; by layer (um): M2 160.7, M3 189.9, M4 262.5, M5 140.9, M6 188.4, M7 257.5

The following table gives the worst slack of each changed register input
before and after the change, on the layout's own extraction, which equals
sign-off's (run X1). Times are in ps.

================================ ================ ================ ============= =============
Register input                   Setup slow       Setup fast       Hold slow     Hold fast
                                 before / after   before / after   bef. / aft.   bef. / aft.
================================ ================ ================ ============= =============
``axi_bresp[0]``                 1264.4 / 686.9   1630.1 / 1387.2  107.3 / 115.9 45.2 / 48.8
``axi_bresp[1]``                 1269.8 / 680.5   1630.0 / 1384.3  121.8 / 120.9 51.8 / 51.8
``axi_bvalid``                   973.9 / 637.5    1069.8 / 1033.9  50.8 / 107.2  11.5 / 39.9
``axi_rdata[0]``                 1365.6 / 1380.3  1670.8 / 1688.9  141.0 / 126.8 65.5 / 56.0
``axi_rdata[1]``                 1449.4 / 1313.8  1718.6 / 1657.5  118.0 / 165.2 51.9 / 72.5
``write_waiting``                1345.4 / 945.5   1665.8 / 1503.3  129.1 / 165.8 57.4 / 74.9
================================ ================ ================ ============= =============

Every end of the design was timed after the change: setup +37.3 ps and
hold +3.0 ps at worst (+39.1 and +2.6 ps before), with no slew, load or
fanout over its limit. The ``clk`` tree's mean moved from 275.0 to
275.4 ps, because the router moved neighbouring wires of the trunk. The
whole ``make eco``, with three mappings and proofs, took 2 min 30 s.

4. Sign-off
===========

The change's own configuration (``signoff/impairment_engine_eco.toml``)
ran in the patched copy. Its figures are in the release record
(Headsail-IMP releases, section 3).

5. Not checked
==============

The patch finder's witnesses and proofs pair registers by name. The scan
paths and the glitches on clocks were not compared by the proof of step 2,
and the change's sign-off compares scan only in functional mode. The
mapping is built for area with no timing, and the assignment does not
weigh the wire between two patch cells beyond their target points.
