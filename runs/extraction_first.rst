.. ============================================================================
.. extraction_first.rst : the top's extraction against sign-off's
.. ============================================================================

===========================================================
Run X1: the top's extraction against sign-off's, net by net
===========================================================

A release candidate missed hold on one path between ``axi_clk`` and ``clk``
at the top, where the final stage's extraction read the ``clk`` trunk
5.5 ps earlier than sign-off's. The top's settings carry a crossing hold
margin of 6 ps for that path (``crossing_hold_margin``). This run compares
the two extractions of the same routed layout, finds the cause and shows a
fix.

1. Inputs
=========

Both extractions are of the release's routed top. The following table
lists the inputs of every session below.

================== =================================================================
Input              File
================== =================================================================
Layout             ``build/extraction/release/layout.def``, copy of sign-off's
                   ``layout/final.def``
Flow extraction    ``build/extraction/release/flow.spef``
Sign-off           ``build/signoff/impairment_engine/parasitics/SS.spef`` and
                   ``FF.spef`` (the same file)
Partition views    ``build/extraction/views/``, copies of ``build/LEVEL/views``
Constraints        ``constraints/impairment_engine.sdc``, mode ``func``
================== =================================================================

The top was rebuilt by another run while this one went on, so the inputs
were frozen as copies. Sign-off's DEF has the SHA-256 ``4899bf06aab9a1b6...``
that the final stage's log gives for the release's DEF, so sign-off and the
flow extracted one layout. The release's own SPEF was overwritten. The flow
extraction above is the final stage's command (``extract_parasitics
-ext_model_file rcx_patterns.rules`` on ``route/9_final.odb``) run again
in a router session before the rebuild. It has the release SPEF's size
(30,227,195 bytes) and the same totals, to 0.001 fF and 0.001 ohm, on
every compared net.

The figures below were made by::

    make -f Makefile -f scripts/extraction.mk extraction-compare \
        EXTRACTION_OUT=build/extraction/before \
        EXTRACTION_DATABASE=build/extraction/release/layout.def \
        EXTRACTION_FLOW_SPEF=build/extraction/release/flow.spef \
        EXTRACTION_VIEWS="lane_pair=build/extraction/views/lane_pair statistics=build/extraction/views/statistics" \
        EXTRACTION_NETS="_682123679786_ _791325355382_ net11888"

and again with ``EXTRACTION_OUT=build/extraction/after`` and
``EXTRACTION_FLOW_SPEF=build/extraction/fixed.spef`` (section 4).

2. Totals per net
=================

Both files hold 32,045 nets in common. The flow's has four more, the
unconnected ports ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]``. The 335
clock nets come from the layout (nets marked as clock, ``clknet*`` and the
two clock ports), and the sample is every 50th other net by name with the
three nets of the crossing path below. The compare script summed up::

    extraction compare clock: nets 335; C absolute clknet_4_1_0_clk +2.325 fF (+14.93%);
        C relative clknet_leaf_85_clk -0.756 fF (-29.89%); R absolute clknet_7_3__f_clk
        +59.987 ohm (+2.24%); R relative clknet_leaf_2_clk +3.686 ohm (+4.48%)
    extraction compare sample: nets 637; C absolute net245 -0.650 fF (-7.08%); ...
        R absolute net7783 +32.703 ohm (+2.21%); R relative net12696 +1.543 ohm (+5.52%)

Resistance agrees within 6% on every compared net. Capacitance does not.
The following table gives the totals of the ``clk`` trunk and of two leaf
nets (flow, then sign-off).

======================= ======== ======== ======= ======= ======= =====
Net                     C flow   C s/o    dC      R flow  R s/o   dR
                        (fF)     (fF)     (%)     (ohm)   (ohm)   (%)
======================= ======== ======== ======= ======= ======= =====
``clknet_2_0_0_clk``    9.195    10.196   +10.89  1012.2  1019.9  +0.77
``clknet_3_0__f_clk``   15.605   17.350   +11.19  1809.0  1821.4  +0.69
``clknet_4_1_0_clk``    15.572   17.898   +14.93  1717.3  1732.2  +0.86
``clknet_5_0_0_clk``    13.716   15.308   +11.61  1657.9  1668.6  +0.65
``clknet_6_3_0_clk``    9.164    9.543    +4.13   1200.4  1214.2  +1.15
``clknet_7_13__f_clk``  9.999    10.175   +1.76   2206.0  2252.7  +2.11
``clknet_leaf_223_clk`` 2.293    1.624    -29.16  1102.8  1131.5  +2.60
``clknet_leaf_85_clk``  2.528    1.772    -29.89  1134.2  1163.0  +2.54
======================= ======== ======== ======= ======= ======= =====

The trunk nets on which sign-off reads 7 to 15% more capacitance run 82
to 96% of their length on M7 (counted from the DEF's routes). The leaf
nets, all below M5, read about 30% less.

3. Clock arrivals
=================

Each SPEF was read into a router session a corner, on the layout above,
and the late rising arrival of its clock was taken at every one of the
5,092 sinks of the 335 clock nets. Sign-off's arrival is later by at most
5.82 ps at the slow corner and 4.31 ps at the fast one, both at
``clkbuf_leaf_223_clk/A``::

    clock arrivals arrivals_slow: 335 clock nets, 5092 sinks, worst +5.82 ps on clknet_7_13__f_clk at clkbuf_leaf_223_clk/A
    clock arrivals arrivals_fast: 335 clock nets, 5092 sinks, worst +4.31 ps on clknet_7_13__f_clk at clkbuf_leaf_223_clk/A

The difference grows down the ``clk`` trunk and stays on the leaves, as
the following table of the largest difference at each net's sinks shows
(sign-off minus flow, ps).

======================= ====== ======
Net                     Slow   Fast
======================= ====== ======
``clknet_0_clk``        +0.21  +0.23
``clknet_2_0_0_clk``    +0.73  +0.65
``clknet_3_0__f_clk``   +2.92  +2.58
``clknet_4_1_0_clk``    +4.30  +3.30
``clknet_6_3_0_clk``    +5.46  +4.03
``clknet_7_13__f_clk``  +5.82  +4.31
``clknet_leaf_226_clk`` +5.65  +4.23
``clknet_0_axi_clk``    -0.27  -0.09
======================= ====== ======

The ``axi_clk`` tree, a chain of delay buffers on short wires, differs by
less than 1.4 ps. Paths between the clocks therefore see the trunk
difference nearly in full. The worst hold path from ``axi_clk`` to ``clk``
at the fast corner ends at ``u_core_request_unit.tw_data[87]$_DFF_P_``
with 11.97 ps of slack under the flow's SPEF and 6.76 ps under sign-off's.

4. Cause and fix
================

The router's extraction and sign-off's (OpenROAD's OpenRCX, on the DEF)
use the same rules file, but they read the capacitance of a wire
differently, and most on M7, the top routing layer. The via cut
resistances are not the cause. The router's database already carries the
kit's values from ``setRC.tcl``, which the estimate stages source, on V1
to V8, and its resistances are within 6% of sign-off's. None of these changes to the router's extraction moved the
capacitance of ``clknet_4_1_0_clk`` towards sign-off's 17.898 fF:

========================================== ================
Router extraction                          C (fF)
========================================== ================
As in the final stage                      15.572
Context depth 5 or 9                       15.572
Coupling reach 10 or 40 tracks             15.572
Context depth 1                            14.634
Coupling reach 2 tracks                    15.031
Resistance from the LEF                    15.572
Layout read from the DEF                   15.572
Its three older extraction engines         15.500
M8 and M9 supply boxes removed             14.717
========================================== ================

The fix is to extract the final layout with OpenRCX, as sign-off does, and
read that SPEF back for the final timing. The DEF and technology LEF carry
no cut resistance, so the kit's values from ``setRC.tcl`` (given there in
kilohms) must be set on the cut layers before ``extract_parasitics``::

    set file [open $::env(PLATFORM_DIR)/setRC.tcl]
    set text [read $file]
    close $file
    foreach {match layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (V\d) -resistance (\S+)} $text] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

This sets 17.2 ohm on V1 to V3, 11.8 ohm on V4 and V5, 8.2 ohm on V6 and
V7 and 6.3 ohm on V8. Without these lines OpenRCX reads about half the
resistance of the clock nets (``clknet_7_10__f_clk`` 1,441 ohm against
2,938 ohm), and its clock arrivals come 11.59 ps (slow) and 11.97 ps (fast)
earlier than sign-off's.

These lines were run in OpenROAD on ``build/extraction/release/layout.def``
and wrote ``build/extraction/fixed.spef``. OpenRCX reported the same count
as sign-off's log::

    [INFO RCX-0045] Extract 32063 nets, 226298 rsegs, 226298 caps, 276850 ccs

Below its header the file is identical to sign-off's ``SS.spef``.

5. Results
==========

The following table compares the flow's extraction before and after the
fix with sign-off's.

========================================== ============ ============
Figure                                     Before       After
========================================== ============ ============
Worst clock net capacitance difference     +2.325 fF    0.000 fF
Worst clock net resistance difference      +59.99 ohm   0.000 ohm
Worst clock arrival difference, slow       +5.82 ps     0.00 ps
Worst clock arrival difference, fast       +4.31 ps     0.00 ps
Hold slack ``axi_clk`` to ``clk``, fast    11.97 ps     6.76 ps
Hold slack ``clk`` to ``axi_clk``, fast    13.48 ps     13.68 ps
========================================== ============ ============

6. The fix in the flow
======================

Every stage that extracts a routed layout now writes its DEF and extracts
it in an OpenROAD session with the lines above (``extract_layout`` in
``flow/common/design.tcl``, ``flow/common/extract.tcl``): the hold repair
after routing, the delay cell trim, the final stage and the partitions'
and the top's timing views. The layout sessions stay in the router and
read the SPEF back by corner. The top's crossing hold margin, which stood
for this difference alone, went from 6 ps to 0.

On release 1.3's layouts (run K7) and sign-off's run on them (G5),
``make extraction-compare`` read::

    extraction compare: nets 32790 and 32790, only in first 0, only in second 0
    extraction compare clock: nets 375; C absolute _048274934350_ +0.000 fF (+0.00%); ...
    clock arrivals arrivals_slow: 375 clock nets, 5170 sinks, worst +0.00 ps on _048274934350_ at ...
    clock arrivals arrivals_fast: 375 clock nets, 5170 sinks, worst +0.00 ps on _048274934350_ at ...

The target fails where the clock arrivals of the two extractions differ
by more than 0.05 ps, the rounding of its report, since the crossing
margin of 0 ps rests on them. On the release 1.2 files above its last step
read::

    clock arrivals arrivals_slow: FAIL, worst 5.82 ps, over the limit of 0.05 ps

``make signoff`` runs the target after the top's sign-off.

7. The partitions
=================

The partitions' final SPEF files of the release run F8 were compared with
sign-off's of the same run (slow and fast) after that run, by the first
step of the target alone::

    python3 scripts/extraction_compare.py build/LEVEL/route/final.spef \
        build/signoff/LEVEL/parasitics/SS.spef --every 50 --output totals.txt

Both files hold the same nets, and their totals agree on every clock net
and on every net of the sample (one signal net in 50), at both corners,
as the following lines of the slow corner show::

    lane_pair:  extraction compare: nets 23197 and 23197, only in first 0, only in second 0
    lane_pair:  extraction compare clock: nets 263; C absolute clknet_0_clk +0.000 fF (+0.00%); ...
    statistics: extraction compare: nets 12924 and 12924, only in first 0, only in second 0
    statistics: extraction compare clock: nets 186; C absolute clknet_0__257246370445_ +0.000 fF (+0.00%); ...

8. Not compared
===============

The partitions' clock arrivals were not compared, because the arrival
step of the target reads the top with the partitions' views; their
totals agree on every clock net and on a sample of one signal net in 50
(459 and 255 nets). At the top, only the ``func`` mode was
timed, and only the late arrivals of the rising edge were compared. The
partition views of the first comparison were those of a later build than
the release 1.2 top, which moves the arrival at the partitions' clock pins
in both sessions alike.
