.. ============================================================================
.. own_checks_first.rst : first runs of the own layout checks
.. ============================================================================

==================================
Own layout checks: first runs
==================================

Four targets of the specification are not measured by the sign-off command,
so the project checks them with its own scripts (``scripts/checks.mk``). Each
script prints its figures and one verdict line that starts with its key, and
exits 1 on a miss. A missing file, report section or figure, or a line that
cannot be read, fails the check. The checks are given in the following
table.

================== ================== =============================================== ===============================
Target             Key                Read from                                       Fails on
================== ================== =============================================== ===============================
``slvt-share``     ``slvt_share``     ``build/LEVEL/final/LEVEL.v`` of every level    over 28% SLVT at a level or in
                                                                                      the assembled block
``utilization``    ``utilization``    ``build/LEVEL/place/outline.txt`` and           starting figure more than one
                                      ``build/LEVEL/final/LEVEL.def`` of each         point from 54% (lane pair) or
                                      partition, with the kit's LEFs                  52% (statistics), or a final
                                                                                      die other than the floorplan's
``channel-widths`` ``channel_widths`` ``build/impairment_engine/final/``              a channel over 12 um, an
                                      ``impairment_engine.def`` and the partitions'   overlap, or a partition out of
                                      LEFs in ``build/NAME/views``                    its place in the column
``ir-split``       ``ir_split``       ``build/signoff/LEVEL/report.json``, items      a level over its share (1%
                                      ``drop/VDD`` and ``drop/VSS``                   partition, 2% top), or the top
                                                                                      and a partition over 3% on a
                                                                                      rail
================== ================== =============================================== ===============================

The SLVT share counts standard cells only. Memories and the physical-only
cells (TAPCELL, FILLER, DECAP) are left out, and the final netlists hold no
physical-only cell. The assembled block is four lane pairs, one statistics
and the top's own cells.

The starting utilization is the synthesized cell area that the floorplan
stage records in ``outline.txt``, plus the macros of the final DEF, over the
final core (the bounding box of the rows). It is the figure that the
specification sets, so of the two figures only it can fail. The final
figure counts cells, taps and macros and leaves fill and decaps out, as the
sign-off command's ``utilisation_pct`` does. It grows with hold buffers,
port buffers and taps, and is reported only. Both final figures agreed with
the sign-off command's placement figures of the same DEFs (57.32% and
53.86%).

1. Runs on the layouts
======================

The layouts were rewritten while the checks were written, so the inputs were
first copied out of ``build/``. The copies are given in the following table
with the first digits of their SHA-256. Both partitions' sign-off reports
name the same DEFs. The top's whole sign-off run had left no
``report.json`` in ``build/signoff/impairment_engine``.

=================================================== ============ ============ ============
File (below ``build/``)                             lane_pair    statistics   top
=================================================== ============ ============ ============
``NAME/final/NAME.v``                               de0dd1f3bb32 e704b7155126 b37b8772047a
``NAME/final/NAME.def``                             dd394b6a4c66 ba50bff9a976 2d175258121c
``NAME/place/outline.txt``                          ae7e34465c27 af9ae056a484 ec461c22b779
``NAME/views/NAME.lef``                             1156bbb1f85e 010db2c72759
``signoff/NAME/report.json``                        827ec8957d8a 68598f7d244d none
``signoff_only/impairment_engine_ir/report.json``                             c0f9957b158f
=================================================== ============ ============ ============

``make own-checks`` on the copy gave::

    slvt_share PASS  highest 4.8% (statistics), block 2.9%, limit 28%
    utilization PASS  lane_pair 53.7% at start (target 54%), 57.3% final; statistics 52.0% at start (target 52%), 53.9% final
    channel_widths PASS  7 channels 6.480 to 6.480 um, limit 12 um, no overlap
    ir_split FAIL  lane_pair VSS 1.18% over its 1%; .../signoff/impairment_engine/report.json is missing; no sum of impairment_engine and lane_pair; no sum of impairment_engine and statistics

The figures behind the first three lines are given in the following table.

=================== ========== ============ ========================================
Level               SLVT share Utilization  Channels
=================== ========== ============ ========================================
lane_pair           2.4%       53.7% start, 6.48 um between stacked lane pairs
                    of 20,270  57.3% final
statistics          4.8%       52.0% start, 6.48 um from each lane pair
                    of 13,307  53.9% final
impairment_engine   3.1%       n/a
                    of 31,152
block               2.9%       n/a
                    of 125,539
=================== ========== ============ ========================================

The IR split fails on two real causes. The lane pair's VSS drop is 1.18%
against its 1% share, the open item that ``signoff/pending`` already lists,
and the top has no whole-run report. With the top's ``--only ir`` report put
in its place (made on an earlier top DEF, and counting the lane pairs at no
power, as ``signoff/pending`` notes), the sums came out as follows, and only
the lane pair's share failed::

    lane_pair                        VDD  0.675%  VSS  1.179%  share 1%  MISS
    statistics                       VDD  0.527%  VSS  0.553%  share 1%
    impairment_engine                VDD  1.188%  VSS  0.960%  share 2%  report made on another build/impairment_engine/final/impairment_engine.def
    impairment_engine + lane_pair    VDD  1.863%  VSS  2.139%  limit 3%
    impairment_engine + statistics   VDD  1.715%  VSS  1.513%  limit 3%
    ir_split FAIL  lane_pair VSS 1.18% over its 1%

These sums do not stand for the block, because that top report leaves out
the lane pairs' current. The top's last whole run printed 2.91% on VDD and
2.66% on VSS, which would fail the top's 2% share.

The lane pair was then laid out again in ``build/`` (DEF cd49bf9cc280), and
``make own-checks`` on ``build/`` itself gave 4.4% SLVT at the lane pair (877
of 20,086 cells), 4.1% in the block, 53.7% and 57.1% utilization, and the
same channels. The IR split then named the lane pair's report as made on
another DEF, and failed as before.

After these runs the IR split was changed so that a report made on another
DEF than the current one is a miss of its own, since its figures do not
stand for the layout. On the same ``build/`` it then printed::

    ir_split FAIL  lane_pair: report made on another build/lane_pair/final/lane_pair.def; lane_pair VSS 1.18% over its 1%; build/signoff/impairment_engine/report.json is missing; no sum of impairment_engine and lane_pair; no sum of impairment_engine and statistics

2. Runs on bad inputs
=====================

Each check was made to fail on a copy of its inputs with one fault put in.
The faults and the verdict lines are given in the following table.

================== ======================================================= ==========================================
Check              Fault in the copy                                       Verdict line
================== ======================================================= ==========================================
``slvt-share``     every INV, BUF and HB cell of the lane pair netlist     ``slvt_share FAIL  over 28%: lane_pair
                   swapped to its SLVT cell (9,884 of 20,270 SLVT)         48.8%, block 32.8%``
``utilization``    lane pair ``outline.txt`` with a cell area of           ``utilization FAIL  lane_pair starts at
                   3,500.0 um2 (the floorplan of a larger netlist)         58.2% against 54% (margin 1 point)``
``channel-widths`` top DEF with ``u_lane_pair_2`` moved 20 um south        ``channel_widths FAIL  u_lane_pair_2
                                                                           overlaps u_lane_pair_3 by 130.464 x
                                                                           13.520 um; u_lane_pair_1 /
                                                                           u_lane_pair_2 26.480 um;
                                                                           u_lane_pair_2 / u_lane_pair_3 -13.520 um``
``ir-split``       lane pair report with its ``drop/VSS`` item removed     ``ir_split FAIL  .../lane_pair/report.json:
                                                                           0 items drop/VSS in the ir check; no sum
                                                                           of impairment_engine and lane_pair``
================== ======================================================= ==========================================

The reading faults were tried as well, and each failed without a figure: an
empty build folder (all four checks name their first missing file), a
statement in the statistics netlist that is not Verilog, a statistics DEF cut
100 components short of its count, a top report in which the ir check did
not run, and a ``drop/VDD`` text that does not start with a percentage. A
constructed lane pair report of 0.99% VSS and 1.05% VDD beside a top report
of 1.98% VDD failed both on the share and on the sum (3.03%). The IR split
was seen to pass only on a constructed input, the copy with the lane pair's
VSS text set to 0.9%::

    ir_split PASS  every level within its share, worst sum 1.86% against 3%

3. Not checked
==============

The checks do not run from ``make signoff`` yet, because the Makefile does
not include ``scripts/checks.mk``. They ran here with
``make -f Makefile -f scripts/checks.mk``. The IR split has not run on a
whole-run report of the top. Because the shares add up to exactly 3%, its sum
test can fail only where a share fails too. The channel check measures the
partitions' outlines and takes no account of their 1.08 um halos. The block's
SLVT share takes each partition's current netlist, which need not be the one
that the top was built on.
