Runs
====

Each row is one run that decided something. Up to placement, timing is at SS (0.63 V, 100 C) in ``func`` with 5% derates and the clock uncertainties, ideal clocks and placement parasitics, as the flow's placed report gives it. Hold, overflow and DRC are not measured before the clock tree and routing, so those columns read "not run" there. Routed figures come from the sign-off command's report, with extracted parasitics and propagated clocks, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - RTL, flow
     - setup WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - r01
     - both
     - synthesis
     - 7014308, cae155d
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - tsu_port 2,142 um2; tsu 24,230 um2 with blocks and macros
   * - r02
     - tsu_port
     - detailed placement
     - cae155d, f34454b
     - core_clk +15.8, rx_clk +390.5, tx_clk +326.8
     - 0
     - not run
     - not run
     - not run
     - 2,424 um2 of cells, 58.4% of a 4,153 um2 core
   * - r03
     - tsu
     - detailed placement, views written with core_clk arcs on the scan pins
     - cae155d, f34454b
     - core_clk -692.4 (tx_clk outputs and false partition arcs)
     - -781,670
     - not run
     - not run
     - not run
     - 13,849 um2 of cells
   * - r04
     - tsu
     - detailed placement
     - cae155d, df2ce78
     - core_clk -39.1, rx_clk +292.8, tx_clk +829.5
     - -1,233 (93 endpoints)
     - not run
     - not run
     - not run
     - 13,846 um2 of cells, 50.0% of the band
   * - r05
     - tsu
     - global route of r04 for the centre corridor
     - cae155d, df2ce78
     - not timed
     - not timed
     - not run
     - see record
     - not run
     - as r04

   * - r06
     - both
     - detailed placement with the resized scan chains
     - 590aee0, 590aee0
     - tsu_port core_clk +73.8, rx_clk +399.6, tx_clk +332.6; tsu core_clk -128.3, rx_clk +289.9, tx_clk +813.0
     - tsu_port 0; tsu -18,748 (405 endpoints)
     - not run
     - not run
     - not run
     - tsu_port 2,455 um2, 59.1%; tsu 13,786 um2, 49.8% of the band

   * - r07
     - tsu
     - detailed placement
     - 747782c, 1e3e4e3
     - core_clk -12.2, rx_clk +564.3, tx_clk +563.3
     - -70.4 (16 endpoints)
     - not run
     - not run
     - not run
     - 95,709 cells, 49.7% of the band
   * - r08
     - tsu_port
     - routed, GDS, whole sign-off (FAIL)
     - 590aee0, 1e3e4e3
     - +35.2 (func SS)
     - 0
     - +5.7 (func FF)
     - none
     - 0
     - 2,667.6 um2, 64.69% routed
   * - r09
     - tsu_port
     - rebuilt, routed, GDS, whole sign-off (OPEN: mutants)
     - 3f4ec5c, 77c5db5
     - +52.3 (func SS)
     - 0
     - +5.2 (func FF)
     - none
     - 0
     - 2,735.4 um2, 66.32% routed
   * - r10
     - tsu
     - clock trees and global route (detailed route running)
     - 747782c, 2ea301e
     - +0.1 (global-route estimate, SS)
     - 0
     - +10 at the flow's margin
     - none
     - not run
     - 107,238 cells with 5,804 hold buffers
   * - r11
     - tsu
     - routed, GDS, sign-off run whole: SIGNOFF OPEN (21 passed)
     - 747782c, 6186722
     - -6.0 (func SS, 13 endpoints)
     - -37.9
     - -14.8 (shift SS), -11.4 (func SS)
     - none
     - 0 router violations; LVS 1,385 opens
     - 107,255 cells, 15,084 um2

   * - r12
     - tsu
     - rebuilt to global route; stopped in detailed route when the machine was replaced
     - 3f4ec5c, 7a6b4aa
     - +0.1 (global-route estimate, SS)
     - 0
     - +6.5 at the flow's margin
     - none
     - not run
     - 104,673 instances with 5,061 HB delay cells

   * - r13
     - tsu_port
     - sign-off run whole on r09's layout with the new bench: SIGNOFF PASS
     - 3f4ec5c, 77c5db5
     - +52.3 (func SS)
     - 0
     - +5.2 (FF)
     - none
     - 0
     - 2,735.4 um2, 66.32% routed

   * - r14
     - tsu_port
     - rebuilt with fixed pins, routed, GDS, whole sign-off: SIGNOFF PASS
     - 3f4ec5c, 7a6b4aa
     - +43.4 (func SS)
     - 0
     - +7.0 (FF)
     - none
     - 0
     - 2,636.3 um2, 63.93% routed

   * - r15
     - tsu
     - rebuilt around r14, routed, GDS, whole sign-off: SIGNOFF FAIL (21 passed); ECO failed
     - 3f4ec5c, 1048754
     - -8.6 (func SS, 11 endpoints)
     - -33.6
     - +0.3 (FF), met at every corner of both modes
     - none
     - 0 router violations; sign-off drc and LVS pass
     - 101,479 instances, 85,030 cells by sign-off's count

   * - r16
     - tsu_port
     - rebuilt by make, whole sign-off: SIGNOFF PASS (27 passed)
     - 470b0a3, 084e978
     - +43.4 (func SS)
     - 0
     - +7.0 (FF)
     - none
     - 0 router violations; drop 0.39%
     - 2,636.3 um2, 63.93% routed; die 4,437.6 um2
   * - r16
     - tsu
     - rebuilt by make with its ECO stage, whole sign-off: slack and electrical open
     - 470b0a3, 084e978
     - -21.8 (func SS, 3 endpoints)
     - -50.7
     - met at every corner of both modes
     - none
     - 0 router violations; sign-off drc and LVS pass; drop 1.83% VDD, 1.09% VSS
     - die 48,693 um2
   * - r17
     - tsu_port
     - built by ``make signoff`` from a fresh checkout, whole sign-off: SIGNOFF PASS (27 passed)
     - 470b0a3, c9ac0b4
     - +40.8 (func SS)
     - 0
     - +6.7 (FF)
     - none
     - 0 router violations; drop 0.39%
     - 2,634.0 um2, 63.88% routed; die 4,437.6 um2
   * - r17
     - tsu
     - built by ``make signoff`` with its ECO stage, whole sign-off: SIGNOFF FAIL on electrical only (28 passed)
     - 470b0a3, c9ac0b4
     - +3.7 (func SS; -14.7 before the ECO stage)
     - 0
     - +7.1 (FF), met at every corner of both modes
     - none
     - 0 router violations; sign-off drc and LVS pass; two pins over the slew limit; drop 1.83%
     - die 48,693 um2
   * - r18
     - tsu_port
     - ECO stages in rounds rebuilt on r17's build folder; whole sign-off with ``--record``: SIGNOFF PASS (27 passed)
     - 470b0a3, 274222c
     - +40.8 (func SS)
     - 0
     - +6.7 (FF)
     - none
     - 0 router violations
     - as r17
   * - r18
     - tsu
     - ECO stage's two rounds; sign-off with ``--record`` cut off by a machine replacement before its verdict
     - 470b0a3, 274222c
     - +3.7 (func SS)
     - 0
     - +7.4 (FF)
     - none
     - 0 slew and capacitance violations at the cells' limits (ECO stage's own analysis)
     - cell area 14,887.3 um2
   * - r19
     - tsu
     - trial, not adopted: hold repair free at each input's split; routed and through the ECO stage's gate, not signed off
     - 470b0a3, 208b9d3 and one change
     - +0.1 (func SS, before any ECO)
     - 0
     - +3.8 (func FF); flat shift hold -1.5 at FF
     - none
     - 28,559 to 0 router violations
     - not measured
   * - rel1.0
     - tsu_port
     - release 1.0: ``make signoff RELEASE=1`` from a fresh clone: SIGNOFF PASS under ``--release`` (28 passed)
     - 470b0a3, 64e9d84
     - +40.8 (func SS)
     - 0
     - +6.7 (FF)
     - none
     - 0 router violations; drop 0.39% VDD, 0.34% VSS
     - 2,634.0 um2, 63.88% routed; die 4,437.6 um2
   * - rel1.0
     - tsu
     - release 1.0, the same run, ECO stage included: SIGNOFF PASS under ``--release`` (30 passed)
     - 470b0a3, 64e9d84
     - +3.7 (func SS; -14.7 before the ECO stage)
     - 0
     - +7.4 (shift FF), +8.5 (func FF)
     - none
     - 0 router violations; sign-off drc and LVS pass; 0 slew pins; drop 1.83% VDD, 0.94% VSS
     - die 48,692.6 um2
   * - r20
     - tsu
     - unit table: each of the top's units synthesized alone at the top's synthesis settings (RTL of 64e9d84)
     - 64e9d84, bccbec0
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - units' sum 92,322 cells, 12,341.9 um2; egress columns 72.8% of it
   * - r21
     - tsu
     - cell census of rel1.0's databases: cells added by stage, hold cells by the endpoints they serve, the top drawn by unit
     - 64e9d84, af631a3
     - as rel1.0
     - as rel1.0
     - 5,392 hold cells at the end, 2,889 of them on scan inputs
     - as rel1.0
     - as rel1.0
     - own cells 14,887.3 um2, 12,389.6 um2 synthesized
   * - r22
     - tsu
     - global route: shift budgets on the functional ports in the flow, macros clocked with their writing registers
     - 64e9d84, r22 trial on 4d03b3b
     - -9.3 (func SS, global-route estimate; 9 input registers of column 0)
     - -33.3
     - +10.0 (func FF), +4.6 (shift FF), estimates
     - none
     - not run
     - 5,559 hold cells at global route (rel1.0: 5,196)
   * - r23
     - tsu
     - ``make signoff`` with the area changes: routed, stopped in the ECO stage (10 router violations); partition SIGNOFF PASS beside it
     - 69b1416, 96701e0 (RTL); 30ea932, fc568e2 (flow)
     - -6.4 (func SS, the ECO stage's extraction, before repair; 4 endpoints)
     - -11.8
     - +2.4 (FF), before the ECO stage
     - none
     - 10 router violations after the ECO stage's first round
     - own cells 14,299.1 um2 routed (rel1.0 14,865.4); corridor 75.9%
   * - r24
     - tsu
     - placement (trial: the held-back ``tsu_fcs`` and ``tsu_egress`` rewrites on c5a2d7f)
     - d2d7cdc, f8fe0d9 (RTL, off the main line); c5a2d7f (flow)
     - -3.1 (placed, 1 endpoint; r23 placed -13.9, 9)
     - -3.1
     - not run
     - not run
     - not run
     - own cells 13,111.3 um2 placed (r23 13,486.9); synthesized 11,767.5 (r23 12,122.0)
   * - r25
     - tsu
     - ``make signoff`` of the 1.1 stage inputs on an empty build folder: routed, stopped twice in the ECO stage (10 router violations); partition SIGNOFF PASS beside it
     - 69b1416, 96701e0 (RTL); 6c52ead, then 1fcb7c2 (flow)
     - -6.4 (func SS, the ECO stage's extraction, before repair; 4 endpoints)
     - -11.8
     - +2.4 (FF), before the ECO stage
     - none
     - 10 router violations after the ECO stage's round 1, through a reroute of all 99,742 signal nets; 0 after pin_access and detailed_route on the failed database in a session of their own
     - own cells 14,299.1 um2 routed, 14,311.2 with the ECO round; corridor 75.9%
   * - r26
     - tsu
     - ``make signoff`` with the ECO stage's pin access: routed clean, SIGNOFF FAIL on slack; partition SIGNOFF PASS
     - 69b1416, 96701e0 (RTL); 02862c9 (flow)
     - -7.2 (func SS, sign-off; 9 endpoints)
     - -37.2
     - +5.3 (shift FF), +6.3 (func FF)
     - none
     - 0
     - own cells 14,312.8 um2; power 158.1 mW (rel1.0 161.3)
   * - r27
     - both
     - ``make signoff`` with the tap trim and a 20 ps setup margin at global route: SIGNOFF PASS at both levels
     - 69b1416, 96701e0 (RTL); 9f12c0c (flow)
     - +7.0 (func SS, sign-off; +27.7 before the ECO stage)
     - 0
     - +3.4 (func and shift FF; -3.5 on 7 endpoints before the ECO stage)
     - none
     - 0
     - own cells 14,315.6 um2; power 158.1 mW (rel1.0 161.3)
   * - r28
     - tsu
     - trial: the ECO stage alone on r27's routed top, hold repaired to 4 and to 6 ps instead of 10; not signed off
     - 69b1416, 96701e0 (RTL); 96db803 with a copy of ``flow/common/eco.tcl``
     - +26.0 (4 ps), +24.5 (6 ps), ECO stage's extraction at SS
     - 0
     - +1.0 (4 ps), +4.9 (6 ps) at FF
     - none
     - 0
     - 45 and 55 cells added (r27's ECO stage: 177)
   * - rel1.1
     - both
     - release 1.1: ``make signoff RELEASE=1`` from a fresh clone on an empty build folder, ECO stages included: SIGNOFF PASS under ``--release`` at both levels (tsu_port 27 passed, tsu 30)
     - 69b1416, 96701e0 (RTL); 0c67e36
     - +26.1 (func SS; +27.7 before the ECO stage)
     - 0
     - +4.9 (func and shift FF; -3.5 on 7 endpoints before the ECO stage)
     - none
     - 0 router violations; sign-off drc and LVS pass; drop 1.83% VDD, 0.94% VSS
     - own cells 14,303.2 um2 (rel1.0 14,887.3); power 158.1 mW; corridor 75.9%
   * - r29
     - both
     - ``make signoff`` (``--record``) of 0c67e36 on an empty build folder, beside rel1.1: SIGNOFF PASS at both levels
     - 69b1416, 96701e0 (RTL); 0c67e36
     - +26.1 (func SS; +27.7 before the ECO stage)
     - 0
     - +4.9 (func and shift FF)
     - none
     - 0
     - as rel1.1 (identical netlists); the top's first sign-off was killed for memory and ran again on the same databases; writes runs/signoff.csv
   * - r30
     - tsu (ECO)
     - functional ECO of release 1.2 by hand on r29's routed top, four trials, stopped in the first detailed route
     - f6d0807 (patched RTL); scripts of f81fbbc before commit
     - -540.1 (func SS, every net estimated from placement)
     - -26,390.6
     - -39.1 (FF, on untouched paths, from the estimate)
     - not run
     - not run
     - change of 1,464 cells; the patched ripple adds too slow, copies of column 0's routed add instead (309 cells)
   * - r31
     - both
     - ``make signoff`` (``--record``) at 9aab0ad on r29's build folder: SIGNOFF PASS tsu_port; the ECO's first detailed route stopped after ten passes
     - f6d0807 (patched RTL); 9aab0ad
     - not timed (stopped before extraction)
     - not timed
     - not timed
     - none at global route
     - 603 router violations after pass 9, 1,022 of pass 5's 1,065 in a 15 um window of the read tree
     - change of 1,590 cells; read-term outputs crossed the routed read tree
   * - r32
     - both
     - ``make signoff`` (``--record``) at d5d1c71, stopped in the ECO's first route: the inserted gates and their nets shared names, which sign-off's frozen check could not read
     - f6d0807 (patched RTL); d5d1c71
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - new cells 2.8 um from their wanted place on average (r31: 4.0); frozen check on its changed database: 1,590 cells added, 0 moved, 77 removed
   * - r33
     - both
     - ``make signoff`` (``--record``) at 691b5af: SIGNOFF PASS tsu_port; the ECO's first detailed route clean in 7 passes, but the new nets unrouted (no guides)
     - f6d0807 (patched RTL); 691b5af
     - not timed (stopped before extraction)
     - not timed
     - not timed
     - none at global route
     - 0 router violations after pass 7 (r31: 603 after pass 9)
     - the incremental global route started after the change, so it never saw the new nets
   * - r34
     - both
     - ``make signoff`` (``--record``) at a1b6b53: SIGNOFF PASS tsu_port; the ECO's first detailed route stopped by hand after pass 13, converging
     - f6d0807 (patched RTL); a1b6b53
     - not timed (stopped before extraction)
     - not timed
     - not timed
     - none at global route
     - 41 router violations after pass 13 (30,841 after pass 0)
     - stopped for the session's time, not for a fault
   * - r35
     - both
     - ``make signoff`` (``--record``) at 8af6800 from an empty build folder; second sign-off at 16e9c68 on the same databases: SIGNOFF PASS tsu_port (27), SIGNOFF PASS tsu (29)
     - bfcb042 (mends), c9feadb and 2a61e4e (proved equal); release 1.1's flow
     - tsu +5.9 (SS), tsu_port +37.5
     - 0
     - tsu +3.4 ps, tsu_port +5.0 ps at FF; flat ``shift`` fails (-16.9 ps at FF, input ports)
     - none
     - 0
     - tsu 14,277.1 um2 own cells; tsu_port 2,639.2 um2
   * - r36a
     - tsu
     - detailed route at 38acd5e; the ECO stage stopped in its second round (RSZ-0074)
     - e27305d, f644089, 1c77f12 (mends); scan_clk pads
     - -22.1 (SS), -28.1 after the ECO's first round
     - -190.0
     - -0.8 ps at FF (one endpoint, before the ECO)
     - none
     - 0
     - not measured
   * - r36
     - both
     - tsu_port flow at 38acd5e, SIGNOFF PASS (27); tsu from global route at 8f1f3d4 with setup repaired to 40 ps and the ECO stage's threshold swap, SIGNOFF FAIL on mutants (25 of 30) with the bench of 1bb63dc; both signed off again with ``--record`` and the bench of 224bbc0: SIGNOFF PASS tsu_port (27), SIGNOFF PASS tsu (29)
     - as r36a; global route margin 40 ps, ECO threshold swap
     - tsu +13.2 (SS), tsu_port +59.4
     - 0
     - tsu +0.4 ps, tsu_port +8.5 ps at FF; flat ``shift`` +8.4 ps at FF
     - none
     - 0
     - tsu 14,249.7 um2 own cells; tsu_port 2,547.4 um2 (utilization 61.79%, below 62%)
   * - r37
     - both
     - partition outline 74.034 x 57.78 um and top die 312.012 x 153.9 um (4955b3b); tsu_port from its floorplan, SIGNOFF PASS (27); tsu from synthesis, ECO stage in two rounds, SIGNOFF PASS (29); own checks pass
     - RTL and bench of r36's second sign-off (224bbc0), flow of 4955b3b
     - tsu +7.1 (SS), tsu_port +57.0
     - 0
     - tsu +5.5 ps, tsu_port +7.4 ps at FF; flat ``func`` +0.8 ps at FF
     - none
     - 0
     - tsu 14,262.3 um2 own cells; tsu_port 2,552.7 um2 (utilization 64.31%)
   * - r38
     - both
     - TX FIFO mend (62ea142) and the bench's transmit reset pairs (fba8601); first attempt at r37's outline failed the placed utilization (61.4%) and the partition's sign-off (13 bench runs); outline back to r35's (3401a92); both levels from synthesis, the top's ECO stage had nothing to repair; SIGNOFF PASS tsu_port (27) and tsu (29); own checks pass
     - RTL 62ea142, bench fba8601, flow 3401a92
     - tsu +30.1 (SS), tsu_port +57.0
     - 0
     - tsu +2.5 ps, tsu_port +6.8 ps at FF; flat ``func`` +5.4 ps at FF
     - none
     - 0
     - tsu 14,250.0 um2 own cells; tsu_port 2,672.9 um2 (utilization 64.81%)

RTL freeze is declared at commit 3f4ec5c, the RTL of r09. From there on, an RTL change needs a reason from a report, a review or a failing test, and its commit message gives it.

Records: ``r01-first-synthesis.rst``, ``r02-r05-placement.rst``, ``r06-placement.rst``, ``r07-top-placement.rst``, ``r08-partition-route.rst``, ``r09-partition-signoff.rst``, ``r10-top-route.rst``, ``r11-top-signoff.rst``, ``r12-top-rebuild.rst``, ``r13-partition-signoff.rst``, ``r14-partition-rebuild.rst``, ``r15-top-rebuild.rst``, ``r16-closure.rst``, ``r17-record.rst``, ``r18-record.rst``, ``r19-trial.rst``, ``rel1.0-record.rst``, ``r20-unit-table.rst``, ``r21-cell-census.rst``, ``r22-trial.rst``, ``r23-record.rst``, ``r24-trial.rst``, ``r25-record.rst``, ``r26-record.rst``, ``r27-record.rst``, ``r28-trial.rst``, ``rel1.1-record.rst``, ``r29-record.rst``, ``r30-trial.rst``, ``r31-record.rst``, ``r32-r33-record.rst``, ``r34-record.rst``, ``r35-record.rst``, ``r36-record.rst``, ``r37-record.rst`` and ``r38-record.rst``. Layout pictures are in ``images/``.
