r37: record run of the partition outline eight rows lower
=========================================================

Run r36's routed partition came to 61.79% utilization (2,566.2 um2 of cells in a core of 71.874 x 57.78 um), below the 62% that the floorplan targets set. Commit 4955b3b takes eight rows (2.16 um) off the partition's outline, which becomes 74.034 x 57.78 um with a core of 71.874 x 55.62 um (3,997.6 um2), and the same height off the top's die, which becomes 312.012 x 153.9 um. The partition's north pins keep their x. The top's north band keeps its 91.8 um, so its macros, clock root, cells and straps move down rigidly with the partitions' north edge; 2.16 um is the macros' snap, and a multiple of the rail pitch. The RTL, bench, constraints and every other flow input are those of r36.

The run was ``make build/tsu/final.odb`` from 06:40 UTC on 2026-12-25 on r36's build folder. The partition's synthesis was not rerun, since its inputs did not change; the partition ran from its floorplan, and the top from synthesis, because the partition's views changed. Each level's sign-off ran with ``--record``, the partition's beside the top's flow, and the own checks beside the top's sign-off.

Timeline (UTC, from the files' times):

==================================  ==============
step                                finished
==================================  ==============
partition placement                 06:42
partition routed, ECO stage, views  06:56 (nothing to repair)
partition sign-off                  07:05
top synthesis                       07:00
top placement                       07:09
top clock trees                     07:25
top global route                    07:42
top detailed route                  08:05
top ECO stage (two rounds)          09:20
top final report, GDS               09:25
top sign-off                        10:26
own checks                          09:45
==================================  ==============

Partition
---------

The partition placed at 58.8% (target 58.5% +/- 2.5 in the floorplan check) and routed at 64.31%::

    CHECK utilization PASS 58.8% placed, target 58.5% +/- 2.5 (62% routed)
    CHECK partition_utilization PASS 64.31% = 2570.73 um2 of cells / 3997.63 um2 of core (target 62.0% or more)

Its ECO stage found nothing to repair (setup +57.0 ps at SS, hold +7.4 ps at FF), and its sign-off read::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

The scan_clk padding of the tree step::

    cts_post: partition scan chains arrive at 318.0 ps (insertion 161.1 ps), taps at 519.6 ps
    cts_post: 13 pads on the scan_clk tree, partition scan chains now at 544.7 ps

Global route repaired setup to +27.8 ps of its 40 ps margin. The extracted route read +10.8 ps of setup at SS and -3.4 ps of hold at FF on four endpoints, so the ECO stage did not swap thresholds and went to its repair rounds::

    eco: before slow  setup worst slack     10.8 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack     -3.4 ps, TNS      -9.3 ps
    eco: before failing endpoints: setup 0, hold 4
    repair_limit: hold round 1: worst -3.4 to 6.1 ps, TNS -9.3 to 0.0 ps, failing endpoints 4 to 0, buffers and delay cells +55
    eco: cells added 83, resized 4, moved 0, removed 0
    eco: rerouting 164 nets, 81 of them had wires
    eco: after slow  setup worst slack    -22.0 ps, TNS     -47.9 ps
    eco: after fast  hold  worst slack      5.3 ps, TNS       0.0 ps
    eco: round 2
    [INFO RSZ-0051] Resized 5 instances: 3 up, 0 up match, 0 down, 2 VT
    eco: after slow  setup worst slack      4.9 ps, TNS       0.0 ps
    eco: after fast  hold  worst slack      5.5 ps, TNS       0.0 ps
    eco: cells added 87, resized 8, moved 0, removed 0, nets rerouted 176, router DRC count 0
    eco: 2 rounds

Round 1 repaired hold to the stage's 6 ps margin, which reached 57 endpoints; its log names input registers of the egress units fed from the ``eg{n}`` ports among them (``in_ctrl[0]``, ``in_data[115]`` of column 0). The repair judged setup on parasitics that give the nets it adds no wire (EST-0027), and once they were routed the worst setup endpoint, ``g_column[0].u_egress.in_data[18]``, read -22.0 ps. Which of the added cells lie on the six failing paths was not traced, since the round's database was not kept. Round 2 resized five cells on the six failing paths and cleared them. This is the ECO stage's known weakness (Integration notes, Open items); it ended clean in two rounds here, where r36a's second round stopped with RSZ-0074.

The top's sign-off on the final database::

    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS is that of the ECO stage (+7.1 ps, ``eg0_valid`` to ``g_column[0].u_egress.in_data[18]``). The worst hold path at FF runs from ``g_column[2].u_egress.rec_cf[14]`` to ``u_correct.held_cf[2][14]`` (+5.5 ps). The top caught 26 of 30 mutants (survivors 1, 9, 19 and 23, the same four as in r36's second sign-off, since the RTL and bench are the same) and 17 of 20 in control logic.

Own checks
----------

``make -j 2 -k own-checks`` on the final databases passed every check and every failure demonstration (build/logs/own_checks.log, exit 0). Flat timing::

    CHECK func/slow/setup/core_clk PASS WNS 5.4 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_column[0].u_egress.in_data[18]$_SDFF_PN1_/D
    CHECK func/fast/hold/core_clk PASS WNS 0.8 ps, TNS 0.0 ps, 0 failing endpoints, worst at its1_ts[69]$_DFF_P_/D
    CHECK shift/slow/hold/scan_clk PASS WNS 28.8 ps
    CHECK shift/fast/hold/scan_clk PASS WNS 7.6 ps

Flat hold at FF is 4.7 ps below what sign-off reads through the partition's views, on a top register that takes a partition output. The corridor (``scripts/corridor_usage.tcl`` on the database after the tree) is 77.0% at x = 96.1 um with no overflow. CI (``.ci/run``) passed in 12 minutes at 4955b3b from a fresh clone with an empty HOME, with the partition placed at the new outline.

Hand-off set and model check
----------------------------

``make handoff RUN=r37`` ran on the final databases from 10:28:39 to 10:46:15 UTC with status 0. It wrote 16 files for each level and ``build/handoff/MANIFEST.tsv``, which names run r37 and commit a10b663 with a clean tree for all 32 files. The top's scan file gives 82 chains and 30,665 flops, the longest 399; the partition's gives 10 chains and 3,484 flops, the longest 380.

``make model-check`` then compared the top's Liberty views with flat timing of the routed top and passed every port group at SS and FF (10:46:44 to 10:48:41). The worst errors, model less flat, at SS::

    CHECK slow/egress_inputs PASS 1928 arcs on core_clk, worst setup -0.0 ps at eg0_data[119], hold -0.0 ps at eg1_ctrl[8] (target model within 5.0 ps of flat)
    CHECK slow/ingress_timestamps PASS 388 arcs on core_clk, worst clock_to_output -1.4 ps at its0_ts[83]
    CHECK slow/receive PASS 1312 arcs on rx_clk, worst setup -0.9 ps at rx3_data[44], hold -1.7 ps at rx3_data[78] (target model within 6.4 ps of flat)
    CHECK slow/transmit PASS 576 arcs on tx_clk, worst clock_to_output +1.0 ps at tx3_data[124]
    CHECK slow/scan PASS 248 arcs on scan_clk, worst setup -13.1 ps at scan_in[75], hold +15.9 ps at scan_in[75] (target model within 50.0 ps of flat)

``make model-check-fails`` failed as it should on views written with a driving cell (egress inputs setup +11.4 ps, transmit outputs +12.5 ps at SS), and ``make partition-slews-fails`` failed as it should on a view without clock pins.

Figures
-------

=======================================  ===============================  ===============================
figure                                   r37                              r36
=======================================  ===============================  ===============================
partition die, core                      74.03 x 57.78 um (4,277.7 um2),  74.03 x 59.94 um (4,437.6 um2),
                                         core 3,997.6 um2                 core 4,152.9 um2
top die                                  312.01 x 153.90 um (48,019 um2)  312.01 x 156.06 um (48,692.6 um2)
``tsu_port`` utilization, routed         64.31%                           61.79% (failed)
``tsu_port`` setup at SS, hold at FF     +57.0 ps, +7.4 ps                +59.4 ps, +8.5 ps
``tsu_port`` cell area (sign-off)        2,552.7 um2                      2,547.4 um2
``tsu_port`` power at TT, drop           9.88 mW, 0.32%                   9.87 mW, 0.30%
``tsu`` setup, ``func`` SS / TT / FF     +7.1 / +143.8 / +217.2 ps        +13.2 / +162.3 / +226.0 ps
``tsu`` hold, SS / TT / FF (both modes)  +9.5 / +8.2 / +5.5 ps            +11.0 / +9.1 / +0.4 ps
flat ``func`` setup SS, hold FF          +5.4 ps, +0.8 ps                 +13.2 ps, +0.4 ps
flat ``shift`` hold SS / FF              +28.8 / +7.6 ps                  +24.7 / +8.4 ps
top's own cell area                      14,262.3 um2                     14,249.7 um2
top skew at SS, north port registers     55.1 ps, 20.7 ps                 50.9 ps, 30.7 ps
``tsu`` power at TT, drop                157.9 mW, 1.84%                  157.9 mW, 1.83%
mutants, tsu (all, control)              26 of 30, 17 of 20               26 of 30, 17 of 20
mutants, tsu_port                        27 of 30, 16 of 20               27 of 30, 16 of 20
SLVT share by count                      tsu 1.77%, tsu_port 0.32%        1.77%, 0.34%
corridor                                 77.0%                            76.9%
=======================================  ===============================  ===============================

The layout picture is ``images/tsu_routed_r37.png``.
