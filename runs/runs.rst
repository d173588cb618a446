.. ============================================================================
.. runs.rst : table of layout and sign-off runs
.. ============================================================================

====
Runs
====

1. Table of runs
================

Each row is one run of a level, with the commit of the sources it was made
from. The routed rows give the sign-off command's own figures from its
whole run, on extracted parasitics, at the worse of the slow and fast
corners for hold. Timing figures are at the slow corner (SS, 0.63 V, 100 C) with 5%
derates and 30 ps setup uncertainty. Figures up to placement use ideal clocks
and wires estimated from placement, and the memories' typical-only views, so
they are estimates. n/a marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - S1
     - 01aba39
     - lane_pair
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 2436
     - 14,139
   * - S1
     - 01aba39
     - statistics
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 1253
     - 10,262
   * - S1
     - 01aba39
     - impairment_engine
     - synthesis
     - 0
     - 0
     - n/a
     - n/a
     - n/a
     - 2157
     - 13,956
   * - P1
     - 8ceb74f
     - lane_pair
     - global placement, legalized
     - 0 (+26.4 worst)
     - 0
     - n/a
     - 0 (trial route)
     - n/a
     - 2923
     - 16,561
   * - P1
     - 8ceb74f
     - statistics
     - global placement, legalized
     - 0 (+76.0 worst)
     - 0
     - n/a
     - n/a
     - n/a
     - 1691
     - 10,468
   * - P1
     - 8ceb74f
     - impairment_engine
     - global placement, legalized
     - 0 (+27.3 worst)
     - 0
     - n/a
     - n/a
     - n/a
     - 2504
     - 17,993
   * - R1
     - 95cac39
     - lane_pair
     - routed, GDS, whole sign-off
     - +69.3
     - 0
     - +6.9
     - 0
     - 0
     - 3321
     - 20,270
   * - R1
     - 95cac39
     - statistics
     - routed, GDS, whole sign-off
     - +40.1
     - 0
     - +10.0
     - 0
     - 0
     - 1985
     - 13,307
   * - R1
     - 95cac39
     - impairment_engine
     - routed, GDS, whole sign-off
     - +18.1
     - 0
     - +17.1
     - 0
     - 0
     - 3852
     - 32,434
   * - R2
     - 34bb9e3
     - impairment_engine
     - routed, GDS (flow figures)
     - +26.6
     - 0
     - +15.4
     - 0
     - 0
     - n/a
     - 31,152
   * - R3
     - 119d4d0
     - lane_pair
     - routed, GDS, whole sign-off (FAIL: shift hold, port buffers)
     - +53.4
     - 0
     - -9.0
     - 0
     - 0
     - 3223
     - 19,465
   * - R3
     - 119d4d0
     - statistics
     - routed, GDS, whole sign-off (FAIL: shift hold)
     - +46.7
     - 0
     - -5.5
     - 0
     - 0
     - 1988
     - 13,361
   * - R4
     - 31c5863
     - lane_pair
     - routed, GDS, whole sign-off PASS
     - +60.7
     - 0
     - +9.4
     - 0
     - 0
     - 3235
     - 19,608
   * - R4
     - 31c5863
     - statistics
     - routed, GDS, whole sign-off PASS
     - +46.7
     - 0
     - +10.8
     - 0
     - 0
     - 1988
     - 13,361
   * - R4
     - 31c5863
     - impairment_engine
     - routed, GDS, whole sign-off (FAIL: three stale pending rows only)
     - +30.6
     - 0
     - +16.2
     - 0
     - 0
     - 4110
     - 33,159
   * - R5
     - 31c5863
     - impairment_engine
     - R4's layout, whole sign-off PASS
     - +30.6
     - 0
     - +16.2
     - 0
     - 0
     - 4110
     - 33,159
   * - F1
     - 2c6d131
     - lane_pair
     - make signoff from a clean checkout, whole sign-off PASS
     - +60.7
     - 0
     - +9.4
     - 0
     - 0
     - 3235
     - 19,608
   * - F1
     - 2c6d131
     - statistics
     - make signoff from a clean checkout, whole sign-off PASS
     - +46.7
     - 0
     - +10.8
     - 0
     - 0
     - 1988
     - 13,361
   * - F1
     - 2c6d131
     - impairment_engine
     - make signoff from a clean checkout, whole sign-off PASS
     - +30.6
     - 0
     - +16.2
     - 0
     - 0
     - 4110
     - 33,159
   * - G1
     - 7ff3119
     - lane_pair
     - A8's layout, whole sign-off PASS with --record
     - +7.1
     - 0
     - +8.9
     - 0
     - 0
     - 3512
     - 22,854
   * - G1
     - 7ff3119
     - statistics
     - A8's layout, whole sign-off PASS with --record
     - +25.7
     - 0
     - +10.9
     - 0
     - 0
     - 1993
     - 13,557
   * - G1
     - 7ff3119
     - impairment_engine
     - A8's layout, whole sign-off PASS with --record
     - +22.1
     - 0
     - +16.3
     - 0
     - 0
     - 3613
     - 27,694
   * - F2
     - fd9200f
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +7.1
     - 0
     - +8.9
     - 0
     - 0
     - 3512
     - 22,854
   * - F2
     - fd9200f
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +25.7
     - 0
     - +10.9
     - 0
     - 0
     - 1993
     - 13,557
   * - F2
     - fd9200f
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +22.1
     - 0
     - +16.3
     - 0
     - 0
     - 3613
     - 27,694
   * - G2
     - 35cf182
     - lane_pair
     - C7's layout, whole sign-off PASS with --record
     - +21.6
     - 0
     - +3.2
     - 0
     - 0
     - 3372
     - 20,637
   * - G2
     - 35cf182
     - statistics
     - C7's layout, whole sign-off PASS with --record
     - +27.7
     - 0
     - +4.7
     - 0
     - 0
     - 1884
     - 11,798
   * - G2
     - 35cf182
     - impairment_engine
     - C7's layout, whole sign-off PASS with --record
     - +25.2
     - 0
     - +9.7
     - 0
     - 0
     - 3519
     - 26,052
   * - F3
     - 96a0c3c
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +21.6
     - 0
     - +3.2
     - 0
     - 0
     - 3372
     - 20,637
   * - F3
     - 96a0c3c
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +27.7
     - 0
     - +4.7
     - 0
     - 0
     - 1884
     - 11,798
   * - F3
     - 96a0c3c
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +25.2
     - 0
     - +9.7
     - 0
     - 0
     - 3519
     - 26,052
   * - G3
     - b32ec43
     - lane_pair
     - H1's layout, whole sign-off with --record, FAIL on static IR drop (VDD 1.074% of 1%)
     - +26.4
     - 0
     - +3.5
     - 0
     - 0
     - 3359
     - 20,230
   * - G3
     - b32ec43
     - statistics
     - H1's layout, whole sign-off PASS with --record
     - +14.9
     - 0
     - +4.3
     - 0
     - 0
     - 1853
     - 11,359
   * - F4
     - 36a04f1
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, FAIL on the record of release 1.1 (power 2.1% over)
     - +31.3
     - 0
     - +3.6
     - 0
     - 0
     - 3362
     - 20,285
   * - F4
     - 36a04f1
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +14.9
     - 0
     - +4.3
     - 0
     - 0
     - 1853
     - 11,359
   * - F4
     - 36a04f1
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, FAIL on hold (one crossing path, -0.04 ps), the record and the levels
     - +42.7
     - 0
     - -0.04
     - 0
     - 0
     - 3409
     - 24,341
   * - G4
     - 36a04f1
     - lane_pair
     - H2's layout, whole sign-off PASS with --record
     - +31.3
     - 0
     - +3.6
     - 0
     - 0
     - 3362
     - 20,285
   * - G4
     - 36a04f1
     - statistics
     - H2's layout, whole sign-off PASS with --record
     - +14.9
     - 0
     - +4.3
     - 0
     - 0
     - 1853
     - 11,359
   * - G4
     - d5e32b0
     - impairment_engine
     - H4's layout, whole sign-off PASS with --record
     - +44.0
     - 0
     - +4.9
     - 0
     - 0
     - 3410
     - 24,386
   * - F5
     - 0367f43
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +31.3
     - 0
     - +3.6
     - 0
     - 0
     - 3362
     - 20,285
   * - F5
     - 0367f43
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +14.9
     - 0
     - +4.3
     - 0
     - 0
     - 1853
     - 11,359
   * - F5
     - 0367f43
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +44.0
     - 0
     - +4.9
     - 0
     - 0
     - 3410
     - 24,386
   * - G5
     - dce1c39
     - lane_pair
     - K7's layout (spare cells), whole sign-off PASS with --record
     - +27.5
     - 0
     - +5.0
     - 0
     - 0
     - 3439
     - 20,920
   * - G5
     - dce1c39
     - statistics
     - K7's layout (spare cells), whole sign-off PASS with --record
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1939
     - 12,014
   * - G5
     - dce1c39
     - impairment_engine
     - K7's layout (spare cells), whole sign-off with --record, every check PASS but levels (the partitions' runs had not yet judged their GDS); levels and power again with --record, PASS
     - +62.7
     - 0
     - +5.4
     - 0
     - 0
     - 3612
     - 25,961
   * - F6
     - 3daba96
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +27.5
     - 0
     - +5.0
     - 0
     - 0
     - 3439
     - 20,920
   * - F6
     - 3daba96
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1939
     - 12,014
   * - F6
     - 3daba96
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout, whole sign-off PASS against the release bars
     - +62.7
     - 0
     - +5.4
     - 0
     - 0
     - 3612
     - 25,961
   * - M1
     - d6cf157
     - impairment_engine_eco
     - make eco on K7's top: 97 spares connected, 313 nets routed again, 0 routing and antenna violations; whole sign-off in the patched copy with --record
     - +62.6
     - 0
     - +5.2
     - 0
     - 0
     - 3612
     - 25,961
   * - F7
     - 7fccd14
     - lane_pair (patched copy)
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout: release 1.3 rebuilt and its partitions PASS, the change made; the partitions' sign-off in the patched copy FAIL (bench, coverage, mutants, gate runs: the locked bench against the patched RTL), run stopped
     - +27.5
     - 0
     - +5.0
     - 0
     - 0
     - 3439
     - 20,920
   * - G6
     - cbd286c
     - impairment_engine_eco
     - the working build of M1 with the mended design patch: partitions in the patched copy, then the change, whole sign-off against the release bars
     - +62.6
     - 0
     - +5.2
     - 0
     - 0
     - 3612
     - 25,961
   * - F8
     - 338a64f
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (release 1.3.1), whole sign-off PASS against the release bars, and PASS again in the patched copy
     - +27.5
     - 0
     - +5.0
     - 0
     - 0
     - 3439
     - 20,920
   * - F8
     - 338a64f
     - statistics
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (release 1.3.1), whole sign-off PASS against the release bars, and PASS again in the patched copy
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1939
     - 12,014
   * - F8
     - 338a64f
     - impairment_engine
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (release 1.3.1), release 1.3's top, whole sign-off PASS against the release bars
     - +62.7
     - 0
     - +5.4
     - 0
     - 0
     - 3612
     - 25,961
   * - F8
     - 338a64f
     - impairment_engine_eco
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (release 1.3.1), the change made by make eco and signed off in the patched copy, whole sign-off PASS against the release bars
     - +62.6
     - 0
     - +5.2
     - 0
     - 0
     - 3612
     - 25,961
   * - V1
     - 24ee2b9
     - lane_pair_f512
     - synthesis of the derivative
     - -62 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2448
     - 15,794
   * - V1
     - 24ee2b9
     - statistics_f512
     - synthesis of the derivative
     - -66 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 1173
     - 10,745
   * - V1
     - 24ee2b9
     - impairment_engine_f512
     - synthesis of the derivative
     - +3 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 2167
     - 14,043
   * - V3
     - 86dd40c
     - lane_pair_f512
     - placement (+18.5 ps), then routed to GDS and views; flow's figures
     - +15.5
     - 0
     - +4.5
     - 0
     - 0
     - n/a
     - n/a
   * - V3
     - 86dd40c
     - statistics_f512
     - placement (+57.0 ps), then routed to GDS and views; flow's figures
     - +22.7
     - 0
     - +1.6
     - 0
     - 0
     - n/a
     - n/a
   * - V3
     - 86dd40c
     - impairment_engine_f512
     - placement (-2.1 ps), then routed to GDS and views; flow's figures
     - +32.8
     - 0
     - +6.1
     - 0
     - 0
     - n/a
     - n/a
   * - V5
     - 21ac9c2
     - lane_pair_f512
     - make signoff-f512 on V3's layouts, whole sign-off PASS
     - +15.9
     - 0
     - +4.4
     - 0
     - 0
     - 3516
     - 21,651
   * - V5
     - 21ac9c2
     - statistics_f512
     - make signoff-f512 on V3's layouts, whole sign-off PASS
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2223
     - 14,832
   * - V5
     - 21ac9c2
     - impairment_engine_f512
     - make signoff-f512 on V3's layouts, whole sign-off PASS
     - +77.1
     - 0
     - +5.8
     - 0
     - 0
     - 3516
     - 24,790
   * - V6
     - d5b5aee
     - lane_pair_f512
     - make signoff-f512 from an empty build folder, layouts equal to V5's, whole sign-off PASS with the record check
     - +15.9
     - 0
     - +4.4
     - 0
     - 0
     - 3516
     - 21,651
   * - V6
     - d5b5aee
     - statistics_f512
     - make signoff-f512 from an empty build folder, layouts equal to V5's, whole sign-off PASS with the record check
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2223
     - 14,832
   * - V6
     - d5b5aee
     - impairment_engine_f512
     - make signoff-f512 from an empty build folder, layouts equal to V5's, whole sign-off PASS with the record check
     - +77.1
     - 0
     - +5.8
     - 0
     - 0
     - 3516
     - 24,790
   * - V7
     - cf91032
     - impairment_engine_f512
     - tree stage to GDS from V6's placement, statistics' branch sized; flow's figures
     - +31.9
     - 0
     - +5.7
     - 0
     - 0
     - n/a
     - 24,792
   * - V8
     - 460362a
     - impairment_engine_f512
     - every level to GDS and views, partitions equal to V6's, trim with removal first; flow's figures
     - +31.9
     - 0
     - +5.7
     - 0
     - 0
     - n/a
     - 24,446
   * - V9
     - afce8d0
     - every derivative level
     - make signoff-f512 SIGNOFF_RELEASE=1 SIGNOFF_RECORD=1: GDS and views, proofs passed; sign-off refused --release with --record, run stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - V10
     - 6143e68
     - lane_pair_f512
     - release run of release 1.4 from an empty build folder, whole sign-off PASS against the release bars with the record check
     - +15.9
     - 0
     - +4.4
     - 0
     - 0
     - 3516
     - 21,651
   * - V10
     - 6143e68
     - statistics_f512
     - release run of release 1.4, whole sign-off PASS against the release bars with the record check
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2223
     - 14,832
   * - V10
     - 6143e68
     - impairment_engine_f512
     - release run of release 1.4, whole sign-off PASS against the release bars with the record check, outline goal met
     - +77.1
     - 0
     - +5.6
     - 0
     - 0
     - 3502
     - 24,446
   * - V11
     - 6143e68
     - impairment_engine_f512
     - the top's record renewed on V10's build (--record --only the recording checks)
     - +77.1
     - 0
     - +5.6
     - 0
     - n/a
     - 3502
     - 24,446
   * - F9
     - 25db2f4
     - impairment_engine
     - make signoff SIGNOFF_RECORD=1; partitions routed, the top stopped at its floorplan (STA-0171 on the partitions' parameter in the netlist)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - V12
     - 25db2f4
     - impairment_engine_f512
     - make signoff-f512 SIGNOFF_RECORD=1; as F9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F10
     - c7014c8
     - impairment_engine
     - every level routed; the change in metal failed its slew and hold checks; stopped
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - 27,909
   * - V13
     - c7014c8
     - lane_pair_f512
     - whole sign-off FAIL: mutants, gatesim, power and IR could not build the bench (PINNOTFOUND); stopped in the top's sign-off
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
     - n/a
   * - F11
     - 66ced7d
     - impairment_engine
     - stopped in the partitions' sign-off once V13 was read
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - F12
     - 68ed23d
     - lane_pair
     - make signoff SIGNOFF_RECORD=1 from an empty build folder, whole sign-off PASS (27), widened outline
     - +27.2
     - 0
     - +5.3
     - 0
     - 0
     - 3637.6
     - 22,062
   * - F12
     - 68ed23d
     - statistics
     - whole sign-off PASS (27)
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1938.7
     - 12,014
   * - F12
     - 68ed23d
     - impairment_engine
     - whole sign-off FAIL on the die area goal (96,606 um2), five tool rows open
     - +18.0
     - 0
     - +5.4
     - 0
     - 0
     - 3871.0
     - 27,909
   * - F12
     - 68ed23d
     - impairment_engine_eco
     - the change's sign-off in its patched copy, stopped with 26 checks passed (gatesim, power, IR and frozen among them) before mutants, DRC and goals
     - +17.8
     - 0
     - +5.5
     - 0
     - n/a
     - n/a
     - 27,909
   * - V14
     - 68ed23d
     - lane_pair_f512
     - make signoff-f512 SIGNOFF_RECORD=1 from an empty build folder, whole sign-off PASS (27), widened outline
     - +30.3
     - 0
     - +3.8
     - 0
     - 0
     - 3715.1
     - 22,937
   * - V14
     - 68ed23d
     - statistics_f512
     - whole sign-off PASS (27)
     - +31.5
     - 0
     - +4.0
     - 0
     - 0
     - 2197.5
     - 14,561
   * - V14
     - 68ed23d
     - impairment_engine_f512
     - 26 checks passed, then stopped in the top's sign-off once F12's outline miss was read
     - n/a
     - 0
     - n/a
     - 0
     - n/a
     - n/a
     - 25,807
   * - V15
     - 4a880e3
     - lane_pair_f512
     - make signoff-f512 SIGNOFF_RECORD=1 from an empty build folder, frozen outline, whole sign-off FAIL on IR (1.29% VDD, 1.08% VSS)
     - +18.2
     - 0
     - +4.3
     - 0
     - 0
     - 3606.8
     - 22,442
   * - V15
     - 4a880e3
     - statistics_f512
     - whole sign-off PASS (27)
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2222.9
     - 14,832
   * - V15
     - 4a880e3
     - impairment_engine_f512
     - whole sign-off stopped with 25 checks passed (gatesim, power and IR among them), before mutants, DRC, goals and levels
     - +66.1
     - 0
     - +5.3
     - 0
     - n/a
     - n/a
     - 26,834
   * - F13
     - afce8d0
     - impairment_engine
     - make handoff in a clean clone, release 1.3's layouts rebuilt for a reading of the north port's delay; no sign-off
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - V16
     - 0d0faca
     - lane_pair_f512
     - rebuilt from V15's sources in a derivative copy; the sign-off IR check alone FAIL (1.29% VDD, 1.08% VSS), as V15
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - V16
     - 482437a
     - lane_pair_f512
     - flow-state memories half a strap pitch off, rebuilt from the macro placement; the sign-off IR check alone PASS (0.567%)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - n/a
   * - F14
     - 482437a
     - lane_pair
     - make signoff SIGNOFF_RECORD=1 from an empty build folder, whole sign-off PASS (27), also in the change's patched copy
     - +26.6
     - 0
     - +4.5
     - 0
     - 0
     - 3513.5
     - 21,415
   * - F14
     - 482437a
     - statistics
     - whole sign-off PASS (27), also in the change's patched copy
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1938.7
     - 12,014
   * - F14
     - 482437a
     - impairment_engine
     - whole sign-off OPEN (24 passed), the five tool rows open
     - +45.2
     - 0
     - +5.5
     - 0
     - 0
     - 3898.0
     - 28,001
   * - F14
     - 482437a
     - impairment_engine_eco
     - the change in metal on the repaired top, whole sign-off PASS (30) in the change's patched copy
     - +44.4
     - 0
     - +5.1
     - 0
     - 0
     - 3898.0
     - 28,001
   * - V17
     - 482437a
     - lane_pair_f512
     - make signoff-f512 SIGNOFF_RECORD=1 from an empty build folder, whole sign-off PASS (27), IR 0.57%
     - +24.1
     - 0
     - +5.0
     - 0
     - 0
     - 3563.7
     - 21,934
   * - V17
     - 482437a
     - statistics_f512
     - whole sign-off PASS (27)
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2222.9
     - 14,832
   * - V17
     - 482437a
     - impairment_engine_f512
     - whole sign-off PASS (29); flat timing and the grounded view check FAIL
     - +44.5
     - 0
     - +4.9
     - 0
     - 0
     - 3791.4
     - 26,035
   * - V18
     - a895b3d
     - impairment_engine_f512
     - top's stages again in a copy of V17's build, flat timing, both view checks and the clock report PASS (sign-off not run; the flow's own figures)
     - +28.0
     - 0
     - +4.8
     - 0
     - n/a
     - n/a
     - n/a
   * - F15
     - a74f8ab
     - lane_pair
     - make signoff SIGNOFF_RECORD=1 on F14's layout build (stages unchanged), whole sign-off PASS (27), also in the change's patched copy
     - +26.6
     - 0
     - +4.5
     - 0
     - 0
     - 3513.5
     - 21,415
   * - F15
     - a74f8ab
     - statistics
     - whole sign-off PASS (27), also in the change's patched copy
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1938.7
     - 12,014
   * - F15
     - a74f8ab
     - impairment_engine
     - whole sign-off PASS (29) with the bench taking no override; mutants, gatesim, power (235.5 mW) and IR (1.10%) its own
     - +45.2
     - 0
     - +5.5
     - 0
     - 0
     - 3898.0
     - 28,001
   * - F15
     - a74f8ab
     - impairment_engine_eco
     - the change in metal on the repaired top, whole sign-off PASS (30) in the change's patched copy
     - +44.4
     - 0
     - +5.1
     - 0
     - 0
     - 3898.0
     - 28,001
   * - V19
     - a895b3d
     - lane_pair_f512
     - make signoff-f512 SIGNOFF_RECORD=1 from an empty build folder, whole sign-off PASS (27)
     - +24.1
     - 0
     - +5.0
     - 0
     - 0
     - 3563.7
     - 21,934
   * - V19
     - a895b3d
     - statistics_f512
     - whole sign-off PASS (27)
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2222.9
     - 14,832
   * - V19
     - a895b3d
     - impairment_engine_f512
     - whole sign-off PASS (29); all 22 steps, flat timing and both view checks among them, PASS
     - +54.2
     - 0
     - +4.9
     - 0
     - 0
     - 3809.1
     - 26,186
   * - F16
     - 4f07106
     - lane_pair
     - make signoff SIGNOFF_RELEASE=1 from an empty build folder, release 1.3.2; SIGNOFF PASS against the release bars (27), also in the change's patched copy
     - +26.6
     - 0
     - +4.5
     - 0
     - 0
     - 3513.5
     - 21,415
   * - F16
     - 4f07106
     - statistics
     - SIGNOFF PASS, release bars (27), also in the change's patched copy
     - +9.5
     - 0
     - +5.5
     - 0
     - 0
     - 1938.7
     - 12,014
   * - F16
     - 4f07106
     - impairment_engine
     - SIGNOFF PASS, release bars (29)
     - +45.2
     - 0
     - +5.5
     - 0
     - 0
     - 3898.0
     - 28,001
   * - F16
     - 4f07106
     - impairment_engine_eco
     - the change in metal, SIGNOFF PASS, release bars (31)
     - +44.4
     - 0
     - +5.1
     - 0
     - 0
     - 3898.0
     - 28,001
   * - V20
     - 4f07106
     - lane_pair_f512
     - make signoff-f512 SIGNOFF_RELEASE=1 from an empty build folder, release 1.4.1; SIGNOFF PASS, release bars (27)
     - +24.1
     - 0
     - +5.0
     - 0
     - 0
     - 3563.7
     - 21,934
   * - V20
     - 4f07106
     - statistics_f512
     - SIGNOFF PASS, release bars (27)
     - +23.9
     - 0
     - +4.4
     - 0
     - 0
     - 2222.9
     - 14,832
   * - V20
     - 4f07106
     - impairment_engine_f512
     - SIGNOFF PASS, release bars (29); all 22 steps PASS
     - +54.2
     - 0
     - +4.9
     - 0
     - 0
     - 3809.1
     - 26,186

Cells are the placed standard cells without taps, fill and macros. The
synthesis rows give the first synthesis of each level, with registers kept
and before the scan flop swap.

2. Records
==========

The runs that decided something have a record of their own.

===================================== ======================================================
Record                                Decision
===================================== ======================================================
``synth_first.rst``                   first cell counts, and 256 flows per port
``place_first.rst``                   the first placement of every level, and the width
                                      of the channels between counter banks
``mutants_first.rst``                 tests added for surviving mutants, and the
                                      survivors that no test at the ports can catch
``lane_pair_route_first.rst``         hold repair with delay cells and port buffers, the
                                      memory clocks, and five grid changes against IR drop
``statistics_route_first.rst``        the n-wells cut off from their taps by the pin
                                      bands, and the first whole sign-off
``impairment_engine_route_first.rst`` the top's tree against the partitions' views, the
                                      empty partition cells in the first GDS, and the
                                      denser M7/M8 grid
``scan_first.rst``                    the partitions' chains cut off from the top's
                                      scan outputs, found by the scan shift simulation
``layouts_third.rst``                 timing views written without parasitics, the M5,
                                      M8 and M9 pitches against IR drop, the 20 ps hold
                                      budget at partition ports, and the third layouts'
                                      whole runs
``signoff_make_first.txt``            the first ``make signoff`` from a clean checkout:
                                      SIGNOFF PASS at every level, own checks passed
``mutants_second.rst``                tests for two of the lane pair's survivors, and
                                      the reasons for the six that remain
``own_checks_first.rst``              the own checks of SLVT share, utilization,
                                      channel widths and IR split, each seen to fail
``clock_report_first.rst``            the own clock report, and the views' stated
                                      insertion delay against the partitions' own
``mutants_third.rst``                 the fourteen survivors' premises as testbench
                                      assertions and SBY proofs
``closure_first.rst``                 runs B1 and A1 to A8: buffers at every partition
                                      pin in place of the top's repair, the rebudget from
                                      flat timing, and the top's clock balance
``impairment_engine_views_first.rst`` the top's hand-off views, and their timing against
                                      flat timing at every port
``signoff_make_second.txt``           ``make signoff`` of release 1.0 from a clean
                                      checkout, against the release bars
``delay_cells_first.rst``             runs C1 to C7, D1 and D2: every delay cell of
                                      release 1.0 classified, hold repaired only where
                                      it misses, and the chained budgets
``signoff_make_third.txt``            ``make signoff`` of release 1.1 from a clean
                                      checkout, against the release bars
``clock_trees_first.rst``             release 1.1's clock trees level by level, their
                                      power, and the cause of the top's growth over 1.0
``clock_trees_second.rst``            runs E1 to E21, T1 to T6 and H1 to H4: trees to
                                      the plan, minima from them, and the delay cell trim
``clock_report_second.txt``           the clock report and the tree levels of the final
                                      layouts
``signoff_make_fourth.txt``           ``make signoff`` of release 1.2 from a clean
                                      checkout, against the release bars
``extraction_first.rst``              run X1: the top's extraction against sign-off's net
                                      by net, its cause and the layout extracted as
                                      sign-off extracts it
``spare_cells_first.rst``             runs K1 to K7: spare cells in every level, their
                                      reach and cost
``signoff_make_fifth.txt``            ``make signoff`` of release 1.3 from a clean
                                      checkout, against the release bars
``eco_first.rst``                     run M1: the zero-seed rule of release 1.3.1 made
                                      in metal from spare cells
``signoff_make_sixth.txt``            ``make signoff`` of release 1.3.1 from a clean
                                      checkout: release 1.3 and the change in metal
``delay_cells_second.rst``            run D3: release 1.3's delay cells by class, and the
                                      north port's growth to 1,837 cells
``derivative_first.rst``              runs V1 to V6: the derivative's first synthesis,
                                      floorplan and first full pass, signed off at every
                                      level
``delay_cells_third.rst``             run D4: the trace of the derivative's west input
                                      delay cells and their floor
``derivative_closure.rst``            runs V7 to V9: the derivative's closure and its
                                      release run, release 1.4
===================================== ======================================================

Each routed level also has the excerpts of its sign-off reports
(``NAME_signoff_first.txt``, ``NAME_signoff_third.txt``,
``NAME_signoff_fourth.txt``, ``NAME_signoff_fifth.txt``), the change in
metal has ``impairment_engine_eco_signoff_first.txt`` (run G6) and
``impairment_engine_eco_signoff_second.txt`` (run F8), and the top has
the flat timing tables (``impairment_engine_flat_timing_first.txt``,
``impairment_engine_flat_timing_third.txt``, for release 1.0's layouts with
every instance's budgets before and after the rebudget
``impairment_engine_flat_timing_fourth.txt``, and for release 1.1's layouts
against release 1.0's ``impairment_engine_flat_timing_fifth.txt``, and for
release 1.2's against release 1.1's
``impairment_engine_flat_timing_sixth.txt``). The
layout runs B1 and A1 to A8 were made from the working tree between commits
f5c9485 and 7ff3119, and their figures are in ``closure_first.rst``. The
layout runs C1 to C7 were made from the working tree between commits
190a4f0 and 35cf182, and D1 and D2 from commit 96a0c3c with the changes to
the partitions' hold repair that ``delay_cells_first.rst`` gives, which
were not kept. Their figures are in that record. The runs E1 to E21, T1 to T6 and
H1 to H4 were made from the working tree and commits between 2c46133 and
d5e32b0, and their figures are in ``clock_trees_second.rst``; the table
above gives their sign-off runs G3 and G4 and the release runs F4 and F5.
The layout runs K1 to K7 were made from the working tree between commits
7b686bb and dce1c39, and their figures are in ``spare_cells_first.rst``;
the table gives their sign-off runs G5. Run X1 compared the extractions of
release 1.2's top, and made no layout. Run M1 was made from the working
tree on K7's top before commit d6cf157 recorded its scripts, and its
sign-off run in the patched
copy is the G5 of the change (whole with --record, then its levels and
power checks again once the partitions' runs had judged their GDS). The
release runs F6 (release 1.3) and F7 (release 1.3.1, which rebuilt
release 1.3 and signed its levels off too) ran side by side. F7 was
stopped when the partitions' sign-off in the patched copy failed, and run
G6 signed the change off in the working build after the fix (commit
cbd286c). The release run F8 (commit 338a64f, whose design, flow and
patches are those of cbd286c) made release 1.3.1 from an empty build
folder in one run, and its layouts equal F6's and M1's byte for byte.

The derivative's runs V1 to V6 were made in its copy of the project
(``make f512-project``) at the commits given, and their records, with the
failed layouts of run V2 and the stopped sign-off run V4, are in
``derivative_first.rst``. V3's figures are the flow's own at the end of
each level (hold at the fast corner). The derivative's sign-off logs are
``LEVEL_f512_signoff_first.txt`` and its flat timing table
``impairment_engine_f512_flat_timing_first.txt``. Runs V7 and V8 were made
in copies of the derivative with the working tree at the commits given,
V7 from V6's placement and V8 from an empty build folder, and run D4 read
runs F8's and V6's layouts and made none.

Runs F9 to F12 and V12 to V15 were made from clean clones of the commits
given, with empty build folders, and are recorded in
``idle_wrap_first.rst``. F10's change in metal was made again at commit
66ced7d in a copy of F10's build, which made no other layout. F13 rebuilt
release 1.3's layouts from commit afce8d0 for one reading of its north
port's delay (integration notes, section 6). F10, V13,
F11, F12's change and V14's and V15's tops were stopped, each for the
reason given there.

Run V16 rebuilt the derivative's lane pair in a copy of the derivative,
before and after commit 482437a, for the sign-off IR check alone. Runs
F14 and V17 were made from clean clones of commit 482437a with empty
build folders, and are recorded with V16 in ``idle_wrap_second.rst``.

Run V18 rebuilt the derivative's statistics and top stages at commit
a895b3d in a copy of V17's build and ran only the own checks that had
failed, with the clock report. Run F15 was made from a clean clone of
commit a74f8ab on F14's layout build, whose stages were unchanged and were
not redone, and run V19 from a clean clone of commit a895b3d with an empty
build folder. F15's layouts are therefore F14's, and V19's routed DEFs
equal V18's byte for byte at all three levels. The release runs F16 and
V20 of releases 1.3.2 and 1.4.1 were made from clean clones of commit
4f07106 with empty build folders, and their layouts equal F14's and V19's
byte for byte. The five runs are recorded in ``idle_wrap_third.rst``.

