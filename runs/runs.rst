Runs
====

Each row is a run that decided something. Slack is setup (WNS) and hold at
SS and FF with 5% derates and 27 ps and 8 ps uncertainty: after placement
with ideal clocks (P rows, hold not measured there), after routing from the
flow's own reports (R rows), and from the sign-off command (S rows). The
overflow column gives the global router's overflow, or its congestion
estimate at placement. F1 and F3 are the frozen check of the rev B top tried
again, V1 the release bars, and C1 to C3 the function checks of CI. Records of each group are in placement.rst,
routing.rst, signoff.rst, own_checks.rst and bench.rst.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - congestion
     - DRC
     - area (um2)
     - cells
   * - P1
     - f6aa843 (RTL then in the work tree)
     - rtmr_quad
     - placed
     - +117.6
     - 0
     - not run
     - worst spot 103%, nothing over 115%
     - not run
     - 5,314 (58%)
     - 28,566 synthesized, 28,946 placed
   * - P2
     - f6aa843, reach 16
     - rtmr_core
     - placed, first
     - -47.7
     - not read
     - not run
     - not read
     - not run
     - not read
     - 27,152 synthesized
   * - P3
     - f6aa843, reach 16
     - rtmr_core
     - placed
     - +78.6
     - 0
     - not run
     - worst spot 117%, 87 tracks over 115%
     - not run
     - 43,610 with the partitions
     - 29,334 placed
   * - R1
     - 0980bc1
     - rtmr_quad
     - routed
     - +90.4
     - 0
     - +9.8
     - 0
     - 0
     - 5,487 (60%)
     - 30,903 placed
   * - R2
     - 0980bc1
     - rtmr_core
     - routed, first
     - +60.6
     - 0
     - +8.4
     - 0
     - 101
     - not read
     - 29,182 placed
   * - R3
     - 0980bc1
     - rtmr_core
     - routed, M5 halo on partitions
     - +71.2
     - 0
     - +3.8
     - 0
     - 0
     - not read
     - 29,182 placed
   * - R4
     - 9716537
     - rtmr_quad
     - routed, outline at 52%
     - +84.3
     - 0
     - +9.7
     - 0
     - 0
     - 4,600 standard cells (51.9%)
     - 32,886 with tree and hold buffers
   * - R5
     - 9716537
     - rtmr_core
     - routed
     - +68.1
     - 0
     - +10.8
     - 0
     - 0
     - die 452.7 x 150.9 um
     - 36,809 with tree and hold buffers
   * - R6
     - a13e2ff
     - rtmr_quad (slack of rev A)
     - routed, header mark of 01342aa (cells.rst)
     - +82.2
     - 0
     - +8.6
     - 0
     - 0
     - 4,675.6 standard cells (52.78%), rev B 4,701.7 (53.07%)
     - 33,319, rev B 33,520
   * - R7
     - feeab47
     - rtmr_quad (slack of rev A)
     - routed, one header shifter and chains by clock gate (cells.rst)
     - +90.0
     - 0
     - +9.3
     - 0
     - 0
     - 4,558.5 standard cells (51.46%), rev B 4,583.6 (51.74%)
     - 32,006, rev B 32,190
   * - R8
     - f45879e
     - rtmr_quad (slack of rev A)
     - routed, the mends after release 1.2 (cells.rst); sign-off's slack: partition +94.5/+3.2 ps, rev B +95.0/+3.5 ps, top +80.3/+7.6 ps; flat +37.6/+7.8 ps
     - +86.2
     - 0
     - +7.8
     - 0
     - 0
     - 4,622.9 standard cells (52.18%), rev B 4,649.4 (52.48%)
     - 32,413
   * - R9
     - ec444f7
     - rtmr_quad and rtmr_core (flow's reports)
     - routed, M5 straps 9 nm east and the GDS streamed with via cells named per level (signoff.rst, release 1.5); top +60.1/+8.4 ps; no M3 gap under the tip-to-side rule
     - +80.7
     - 0
     - +10.2
     - 0
     - 0
     - 4,636.0 standard cells (52.33%), rev B 4,669.1 (52.70%)
     - 32,518
   * - S1
     - 9716537
     - rtmr_quad
     - sign-off, full
     - +86.8
     - 0
     - +8.9
     - 0
     - 0 (router), DRC pass
     - 4,552 cell area
     - 28,959 synthesized
   * - S2
     - 9716537
     - rtmr_core
     - sign-off, full
     - +81.2
     - 0
     - +6.8
     - 0
     - 0 (router), 6 DRC markers
     - 4,674 cell area
     - 24,522 synthesized
   * - S3
     - 8f676d3
     - rtmr_core
     - sign-off, full, M6 straps moved
     - +87.0
     - 0
     - +4.0
     - 0
     - 0 (router), 0 DRC markers
     - 4,759 cell area
     - 24,522 synthesized
   * - S4
     - 5e31039
     - rtmr_quad
     - sign-off, full, synthesis at high effort
     - +88.1
     - 0
     - +8.4
     - 0
     - 0 (router), DRC pass
     - 4,487 cell area
     - 27,814 synthesized, 31,991 routed
   * - S5
     - 5e31039
     - rtmr_core
     - sign-off, full, synthesis at high effort
     - +63.2
     - 0
     - +6.6
     - 0
     - 0 (router), DRC pass
     - 4,620 cell area
     - 23,155 synthesized, 36,025 routed
   * - E2
     - 05bf10c
     - rtmr_quad rev B
     - ECO on the routed partition, partial sign-off
     - +88.5
     - 0
     - +8.4
     - 0
     - 0 (router)
     - outline unchanged
     - 201 added, 0 moved
   * - S6
     - 2976a49
     - rtmr_quad
     - final sign-off, SIGNOFF PASS
     - +88.1
     - 0
     - +8.4
     - 0
     - 0 (router), DRC pass
     - 4,487 cell area
     - 27,814 synthesized, 31,991 routed
   * - S7
     - 2976a49
     - rtmr_core
     - final sign-off, SIGNOFF PASS
     - +63.2
     - 0
     - +6.6
     - 0
     - 0 (router), DRC pass
     - 4,620 cell area
     - 23,155 synthesized, 36,025 routed
   * - S8
     - 2976a49
     - rtmr_quad rev B
     - final sign-off, SIGNOFF PASS
     - +88.5
     - 0
     - +8.4
     - 0
     - 0 (router), DRC pass
     - 4,514 cell area
     - 201 added, 0 moved, 32,192 routed
   * - S9
     - 2976a49
     - rtmr_core rev B
     - final sign-off, SIGNOFF OPEN (two tool rows)
     - +63.1
     - 0
     - +6.5
     - 0
     - 0 (router), DRC pass
     - 4,620 cell area
     - 36,025 routed, unchanged
   * - F1
     - 36cf3c8
     - rtmr_core rev B
     - frozen check alone, retried
     -
     -
     -
     -
     -
     -
     - 0 added, removed, resized (netlist start)
   * - V1
     - 2976a49
     - all four
     - release bars, three SIGNOFF PASS, rev B top FAIL on its two tool rows
     -
     -
     -
     -
     -
     -
     -
   * - B1
     - b7c90be
     - bench
     - 12 runs
     -
     -
     -
     -
     -
     -
     - 10 of 12 pass
   * - B2
     - b77faf6
     - bench
     - 12 runs
     -
     -
     -
     -
     -
     -
     - 12 of 12 pass, latency 38
   * - B3
     - 4b6db57
     - bench
     - 12 runs
     -
     -
     -
     -
     -
     -
     - 12 of 12 pass, latency 30
   * - L11
     - 33e023b
     - rtmr_quad rev A (1.1)
     - routed, flow report
     - +95.1
     - 0
     - +9.0
     -
     -
     -
     - 32,889 routed
   * - L12
     - 33e023b
     - rtmr_core rev A (1.1)
     - routed, flow report
     - +73.5
     - 0
     - +7.5
     -
     -
     -
     - 35,495 routed
   * - E11
     - 33e023b
     - rtmr_quad rev B (1.1)
     - ECO stage, loop +100.9 at SS
     -
     -
     -
     -
     -
     -
     - 183 added, 0 moved, 496 nets routed
   * - B6
     - 2b795fb
     - bench on 1.0
     - 16 lines, new 22.5 Gbaud runs
     -
     -
     -
     -
     -
     -
     - 10 of 16 pass, the six new lines fail
   * - B7
     - ba09fcb
     - bench on 1.1
     - 16 lines
     -
     -
     -
     -
     -
     -
     - 16 of 16 pass, latency 38; rev B eco_near_empty fails
   * - B9
     - 0f57d70
     - bench copies
     - latency24g with parts of 1.1 taken back
     -
     -
     -
     -
     -
     -
     - 38 unless both parts are 1.0's (30)
   * - B10
     - 9e083d3
     - bench, coverage and mutants, rev A and rev B
     - 16 lines each
     -
     -
     -
     -
     -
     -
     - 16 of 16 pass in both; latency 38 at the set point and over the run;
       coverage 100%; mutants 29 of 30 (rev A), 30 of 30 (rev B)
   * - B11
     - 22d01a5
     - bench and mutants (rev A), bench (rev B)
     - switch24g with lane 2, overflow24g with lane 12
     -
     -
     -
     -
     -
     -
     - 16 of 16 and 15 of 15 pass; mutants 30 of 30, control 20 of 20
   * - S10
     - 33e023b
     - rtmr_quad rev A (1.1)
     - sign-off, FAIL on record only (1.0's figures)
     - +97.5
     - 0
     - +7.5
     -
     - DRC pass
     - 10,543 die
     - 32,889 routed
   * - S11
     - 33e023b
     - rtmr_quad rev B (1.1)
     - sign-off, FAIL on eco_near_empty and frozen
     - +97.3
     - 0
     - +6.3
     -
     - DRC pass
     -
     - 183 added, 499 nets rerouted
   * - S12
     - 33e023b
     - rtmr_core rev A (1.1)
     - sign-off stopped before faults and record; FAIL goals (latency 38), levels
     - +78.7
     - 0
     - +4.8
     -
     - DRC pass
     - 68,331 die
     - 35,495 routed
   * - S13
     - 9e083d3
     - rtmr_quad rev A (1.1), clean make signoff
     - sign-off, SIGNOFF PASS
     - +97.5
     - 0
     - +7.5
     -
     - DRC pass
     - 10,543 die
     - 32,889 routed
   * - S14
     - 9e083d3
     - rtmr_core rev A (1.1), clean make signoff
     - sign-off, SIGNOFF OPEN on goals (latency 38, listed)
     - +78.7
     - 0
     - +4.8
     -
     - DRC pass
     - 68,331 die
     - 35,495 routed
   * - S15
     - 9e083d3
     - rtmr_quad rev B (1.1), clean make signoff
     - sign-off, SIGNOFF PASS
     - +97.3
     - 0
     - +6.3
     -
     - DRC pass
     - 10,543 die
     - 183 added, 2 removed, 499 nets rerouted
   * - S16
     - 9e083d3
     - rtmr_core rev B (1.1), clean make signoff
     - sign-off, SIGNOFF OPEN on frozen and goals (two tool rows, latency 38)
     - +78.7
     - 0
     - +4.7
     -
     - DRC pass
     - 68,331 die
     - the rev A top, unchanged
   * - V2
     - 9e083d3
     - release bars, all four configurations
     - ``signoff run --release``
     -
     -
     -
     -
     -
     -
     - PASS rtmr_quad and rtmr_quad_eco; FAIL rtmr_core (latency goal), rtmr_core_eco (latency and two tool rows)
   * - S17
     - d3f41d6
     - rtmr_quad rev A (1.1), second clean make signoff
     - sign-off, SIGNOFF PASS
     - +97.5
     - 0
     - +7.5
     -
     - DRC pass
     - 10,543 die
     - 32,889 routed
   * - S18
     - d3f41d6
     - rtmr_core rev A (1.1), second clean make signoff
     - sign-off, SIGNOFF OPEN on goals (latency 38, listed); mutants 100%
     - +78.7
     - 0
     - +4.8
     -
     - DRC pass
     - 68,331 die
     - 35,495 routed
   * - S19
     - d3f41d6
     - rtmr_quad rev B (1.1), second clean make signoff
     - sign-off, SIGNOFF PASS
     - +97.3
     - 0
     - +6.3
     -
     - DRC pass
     - 10,543 die
     - 183 added, 2 removed, 499 nets rerouted
   * - S20
     - d3f41d6
     - rtmr_core rev B (1.1), second clean make signoff
     - sign-off, SIGNOFF OPEN on frozen and goals (two tool rows, latency 38)
     - +78.7
     - 0
     - +4.7
     -
     - DRC pass
     - 68,331 die
     - the rev A top, unchanged
   * - V3
     - d3f41d6
     - release bars, all four configurations
     - ``signoff run --release``
     -
     -
     -
     -
     -
     -
     - PASS rtmr_quad and rtmr_quad_eco; FAIL rtmr_core (latency goal), rtmr_core_eco (latency and two tool rows)
   * - L13
     - ababffb (planned figure from 4244c2a)
     - rtmr_quad rev A, packer at 106 bits
     - placed, flow report
     - +113.5
     - 0
     - not run
     - worst spot 92%, nothing over 115%
     - not run
     - 4,371.4 (49.34%); 51.59% planned
     - 28,215 synthesized, 30,230 placed
   * - L14
     - ababffb
     - rtmr_quad rev A, packer at 106 bits
     - routed, flow report
     - +76.7
     - 0
     - +10.2
     - 2 tracks, 0 edges short
     - 0
     - 4,573.0 (51.62%)
     - 32,410 routed
   * - E12
     - ababffb
     - rtmr_quad rev B, packer at 106 bits
     - ECO stage; loop +118.1 rev A, +102.6 rev B at SS
     -
     -
     -
     -
     -
     - 4,599.4 (51.92%)
     - 196 added, 0 moved, 508 nets routed
   * - S21
     - ababffb
     - rtmr_quad rev A, packer at 106 bits
     - sign-off, timing only (SIGNOFF PARTIAL, 8 passed)
     - +79.5
     - 0
     - +8.9
     -
     - not run
     - 10,543 die
     - 32,410 routed
   * - S22
     - ababffb
     - rtmr_quad rev B, packer at 106 bits
     - sign-off, timing only (SIGNOFF PARTIAL, 8 passed)
     - +78.6
     - 0
     - +8.9
     -
     - not run
     - 10,543 die
     - 32,606 routed
   * - S23
     - ababffb
     - rtmr_quad rev A, packer at 106 bits
     - sign-off, layout groups only (SIGNOFF PARTIAL, 11 passed, antenna N/A); IR drop 0.77%
     -
     -
     -
     -
     - DRC pass, LVS pass
     - 10,543 die, 4,524.3 cell area
     - 28,215 synthesized
   * - S24
     - 99668ba
     - rtmr_quad rev A, release 1.2
     - sign-off, clean run (SIGNOFF PASS, 30 passed)
     - +69.3
     - 0
     - +10.0
     -
     - pass, LVS pass
     - 10,543 die, 4,568.0 cell area
     - 32,837 placed
   * - S25
     - 99668ba
     - rtmr_core rev A, release 1.2
     - sign-off, clean run (SIGNOFF FAIL, 29 passed; goals failed on a stale pending row)
     - +82.7
     - 0
     - +6.9
     -
     - pass, LVS pass
     - 68,331 die, 4,552.6 cell area
     - 34,338 placed
   * - S26
     - 99668ba (pending list of 7a0bc1c)
     - rtmr_quad rev B, release 1.2
     - sign-off, clean run (SIGNOFF FAIL, 30 passed; frozen failed on 1.1's list of exceptions)
     - +69.2
     - 0
     - +9.7
     -
     - pass, LVS pass
     - 10,543 die, 4,593.4 cell area
     - 33,024 placed; 188 added, 1 removed, 489 nets routed
   * - F2
     - bd7ee7a on the build of S24 to S27
     - rtmr_quad rev B
     - sign-off, frozen check alone (SIGNOFF PARTIAL, 1 passed)
     -
     -
     -
     -
     -
     -
     -
   * - S27
     - 99668ba (pending list of 7a0bc1c)
     - rtmr_core rev B, release 1.2
     - sign-off, clean run (SIGNOFF FAIL, 28 passed; levels failed on S26, frozen and goals open on tool: rows)
     - +82.7
     - 0
     - +6.9
     -
     - pass, LVS pass
     - 68,331 die, 4,552.6 cell area
     - 34,338 placed
   * - F3
     - bd7ee7a on the build of S24 to S27
     - rtmr_core rev B
     - sign-off, frozen and goals alone (SIGNOFF PARTIAL; both open on their tool: rows)
     -
     -
     -
     -
     -
     -
     -
   * - S28
     - 58cf8c3
     - rtmr_quad rev A, release 1.2
     - sign-off, release run (SIGNOFF PASS, 31 passed, release bars)
     - +69.3
     - 0
     - +10.0
     -
     - pass, LVS pass
     - 10,543 die, 4,568.0 cell area
     - 32,837 placed
   * - S29
     - 58cf8c3
     - rtmr_core rev A, release 1.2
     - sign-off, release run (SIGNOFF PASS, 31 passed, release bars)
     - +82.7
     - 0
     - +6.9
     -
     - pass, LVS pass
     - 68,331 die, 4,552.6 cell area
     - 34,338 placed
   * - S30
     - 58cf8c3
     - rtmr_quad rev B, release 1.2
     - sign-off, release run (SIGNOFF PASS, 32 passed, release bars)
     - +69.2
     - 0
     - +9.7
     -
     - pass, LVS pass
     - 10,543 die, 4,593.4 cell area
     - 33,024 placed; 188 added, 1 removed, 489 nets routed
   * - S31
     - 58cf8c3
     - rtmr_core rev B, release 1.2
     - sign-off, release run (SIGNOFF FAIL, 30 passed; failed only on the frozen check and the ECO goals, its two tool: rows)
     - +82.7
     - 0
     - +6.9
     -
     - pass, LVS pass
     - 68,331 die, 4,552.6 cell area
     - 34,338 placed
   * - S32
     - cce252c
     - rtmr_quad rev A, release 1.3
     - sign-off, clean run (SIGNOFF PASS, 30 passed)
     - +94.5
     - 0
     - +3.2
     -
     - pass, LVS pass
     - 10,543 die, 4,574.2 cell area
     - 32,413 placed
   * - S33
     - cce252c
     - rtmr_core rev A, release 1.3
     - sign-off, clean run (SIGNOFF PASS, 30 passed)
     - +80.3
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S34
     - cce252c
     - rtmr_quad rev B, release 1.3
     - sign-off, clean run (SIGNOFF PASS, 31 passed)
     - +95.0
     - 0
     - +3.5
     -
     - pass, LVS pass
     - 10,543 die, 4,600.6 cell area
     - 32,611 placed; 198 added, 0 removed, 523 nets routed
   * - S35
     - cce252c
     - rtmr_core rev B, release 1.3
     - sign-off, clean run (SIGNOFF OPEN, 29 passed; open only on its two tool: rows, frozen and the ECO goals)
     - +80.3
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S36
     - cce252c
     - rtmr_quad rev A, release 1.3
     - sign-off, release run on the build of S32 to S35 (SIGNOFF PASS, 31 passed, release bars)
     - +94.5
     - 0
     - +3.2
     -
     - pass, LVS pass
     - 10,543 die, 4,574.2 cell area
     - 32,413 placed
   * - S37
     - cce252c
     - rtmr_core rev A, release 1.3
     - sign-off, release run on the build of S32 to S35 (SIGNOFF PASS, 31 passed, release bars)
     - +80.3
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S38
     - cce252c
     - rtmr_quad rev B, release 1.3
     - sign-off, release run on the build of S32 to S35 (SIGNOFF PASS, 32 passed, release bars)
     - +95.0
     - 0
     - +3.5
     -
     - pass, LVS pass
     - 10,543 die, 4,600.6 cell area
     - 32,611 placed; 198 added, 0 removed, 523 nets routed
   * - S39
     - cce252c
     - rtmr_core rev B, release 1.3
     - sign-off, release run on the build of S32 to S35, stopped unfinished (14 checks passed; frozen ended on its tool: row)
     -
     -
     -
     -
     -
     -
     -
   * - S40
     - cce252c
     - rtmr_core rev B, release 1.3
     - sign-off, release run on the build of S32 to S35, alone (SIGNOFF FAIL, 30 passed; failed only frozen and goals, on their tool: rows)
     - +80.3
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - E13
     - 7cc5025
     - rtmr_quad rev B, hold with an empty window, select in the loop
     - ECO stage; loop +113.0 rev A, -27.5 rev B at SS (flow's timer)
     - -27.5
     -
     -
     -
     -
     - outline unchanged
     - 303 added, 0 moved, 696 nets routed
   * - E14
     - ad3f61b
     - rtmr_quad rev B, triple_open in h0's triple bit, 8b/10b hold
     - ECO stage; loop +74.5 at SS (flow's timer)
     - +74.5
     -
     - +8.0
     -
     -
     - outline unchanged
     - 328 added, 0 moved, 716 nets routed
   * - S41
     - ad3f61b
     - rtmr_quad rev B
     - sign-off, partial record (slack, frozen, goals, record)
     - +92.0
     - 0
     - +3.3
     -
     -
     -
     - 328 added, 718 nets routed
   * - S42
     - ad3f61b
     - rtmr_quad rev B
     - sign-off, release run stopped after rtl failed (585 registers differ from the RTL)
     -
     -
     -
     -
     -
     -
     -
   * - E15
     - b84eb14
     - rtmr_quad rev B, without the 8b/10b hold
     - ECO stage; loop +98.3 at SS (flow's timer), +102.1 extracted
     - +85.9
     -
     - +7.9
     -
     -
     - 4,655.9 cell area (52.55%)
     - 257 added, 0 moved, 595 nets routed
   * - S43
     - b84eb14
     - rtmr_quad rev B
     - sign-off, partial record (slack, frozen, goals, record)
     - +94.4
     - 0
     - +3.5
     -
     -
     -
     - 257 added, 599 nets routed
   * - S44
     - b84eb14
     - rtmr_quad rev B, release 1.4
     - sign-off, release run (SIGNOFF PASS, 32 passed, release bars)
     - +94.4
     - 0
     - +3.5
     -
     - pass, LVS pass
     - 10,543 die, 4,607.1 cell area
     - 32,670 placed; 257 added, 0 removed, 599 nets routed
   * - S45
     - b84eb14
     - rtmr_core rev B, release 1.4
     - sign-off, release run (SIGNOFF FAIL, 28 passed; failed frozen and goals on their tool: rows, and levels and record because the partition's run S44 was not under build/signoff)
     - +80.2
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S46
     - b84eb14
     - rtmr_quad rev B, release 1.4
     - sign-off, release run in its own folder under build/signoff (SIGNOFF PASS, 32 passed, release bars)
     - +94.4
     - 0
     - +3.5
     -
     - pass, LVS pass
     - 10,543 die, 4,607.1 cell area
     - 32,670 placed; 257 added, 0 removed, 599 nets routed
   * - S47
     - b84eb14
     - rtmr_core rev B, release 1.4
     - sign-off, release run after S46 (SIGNOFF FAIL, 28 passed; failed frozen and goals on their tool: rows, and levels and record only on their own pending rows, since dropped)
     - +80.2
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S48
     - f7fb2ec
     - rtmr_core rev B, release 1.4
     - sign-off, ``--only levels,record`` (levels pass; record cannot run without figures)
     -
     -
     -
     -
     -
     -
     -
   * - S49
     - f7fb2ec
     - rtmr_core rev B, release 1.4
     - sign-off, release run (SIGNOFF FAIL, 30 passed; failed only frozen and goals, on their tool: rows)
     - +80.2
     - 0
     - +7.6
     -
     - pass, LVS pass
     - 68,331 die, 4,617.4 cell area
     - 35,821 placed
   * - S50
     - ec444f7
     - rtmr_quad rev A, release 1.5
     - sign-off, clean run (SIGNOFF PASS, 30 passed)
     - +80.8
     - 0
     - +9.1
     -
     - pass, LVS pass
     - 10,543 die, 4,587.3 cell area
     - 32,518 placed
   * - S51
     - ec444f7
     - rtmr_core rev A, release 1.5
     - sign-off, clean run (SIGNOFF PASS, 30 passed)
     - +89.6
     - 0
     - +4.3
     -
     - pass, LVS pass
     - 68,331 die, 4,577.1 cell area
     - 35,070 placed
   * - S52
     - ec444f7
     - rtmr_quad rev B, release 1.5
     - sign-off, clean run (SIGNOFF PASS, 31 passed)
     - +80.7
     - 0
     - +9.2
     -
     - pass, LVS pass
     - 10,543 die, 4,620.3 cell area
     - 32,776 placed
   * - S53
     - ec444f7
     - rtmr_core rev B, release 1.5
     - sign-off, clean run (SIGNOFF OPEN, 29 passed; open only frozen and goals, on their tool: rows)
     - +89.7
     - 0
     - +4.3
     -
     - pass, LVS pass
     - 68,331 die, 4,577.1 cell area
     - 35,070 placed
   * - S54
     - ec444f7
     - rtmr_core rev A, release 1.5
     - sign-off, ``--only drc,lvs --seed 2`` (both pass)
     - 
     - 
     - 
     -
     - pass on 148 of 736 windows, LVS pass
     - 
     - 
   * - S55
     - ec444f7
     - rtmr_core rev B, release 1.5
     - sign-off, ``--only drc,lvs --seed 2`` (both pass)
     - 
     - 
     - 
     -
     - pass on 148 of 736 windows, LVS pass
     - 
     - 
   * - C1
     - d462ae4
     - rtmr_quad and rtmr_core rev A, rtmr_quad rev B
     - function checks with ``pairs24g`` (CI's lock, design, bench, coverage and mutants; the same alone on rev B)
     -
     -
     -
     -
     -
     -
     - mutants all and control: partition 100% and 100%, top 100% and 100%, rev B partition 100% and 100%
   * - C2
     - e0fdaf7
     - rtmr_quad and rtmr_core rev A
     - function checks of CI, three sign-off runs a level side by side (bench 16 of 16 and 15 of 15, coverage pass)
     -
     -
     -
     -
     -
     -
     - mutants all and control: partition 100% and 100%, top 100% and 95% (survivor 109)
   * - C3
     - cce252c
     - CI on landing
     - passed in 1,480 s; only the time is on record
     -
     -
     -
     -
     -
     -
     -
   * - C4
     - 2db3454
     - CI on landing
     - passed in 1,474 s; only the time is on record
     -
     -
     -
     -
     -
     -
     -
   * - C5
     - 52c69b7
     - CI on a fresh clone
     - passed in 25 min 22 s (1,522 s)
     -
     -
     -
     -
     -
     -
     -
   * - C6
     - aef4214
     - CI on landing
     - passed in 1,560 s (26 min 0 s); only the time is on record
     -
     -
     -
     -
     -
     -
     -
