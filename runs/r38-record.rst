r38: record run of the transmit restart mend
============================================

Run r38 lays out both levels with the TX FIFO mend of 62ea142, after which ``tx_up`` stays low for 26 cycles after it falls, and with the bench of fba8601, whose ``tx_reset`` run now also issues pairs of short ``tx_rst_n`` pulses whose second fall is swept across the rise of ``eg{n}_ready`` after the first. Both levels were built from synthesis on the outline of r35 and r36 (74.034 x 59.94 um and 312.012 x 156.06 um, commit 3401a92).

First attempt
-------------

The run first started at 12:05 UTC on r37's outline, with ``make -j 2 signoff-tsu_port build/tsu/final.odb``. The partition synthesized to 16,091 cells, where r36 had 14,320, and its placement read::

    CHECK utilization FAIL 61.4% placed, target 58.5% +/- 2.5 (62% routed)

The routed netlists of r37 and of this attempt differ mostly in the mapping of wide multiplexers: 1,734 AOI22 cells in r37 and 10 here, 285 and 2,029 AND2, 52 and 1,792 AOI21. The partition routed (setup +41.1 ps at SS, hold +5.3 ps at FF), and its sign-off failed on the design check alone::

    fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL tsu_port (not signed off): 26 passed; failed: design

The new test had been added as a thirteenth bench run. It now runs inside ``tx_reset`` (fba8601). Make stopped the top after its placement when the partition's sign-off failed. The top's tree step, restarted on that placement, was stopped too, since the outline was then moved back (3401a92): at r35's and r36's outline the larger netlist places inside the band.

Timeline
--------

The second attempt ran ``make -k -j 2 signoff-tsu_port build/tsu/final.odb`` from 12:42 UTC on 2026-12-25 (build/logs/make_flow_r38b.log). Times are the files' times, UTC.

==================================  ==============
step                                finished
==================================  ==============
partition placement                 12:45
partition routed, ECO stage, views  12:58 (nothing to repair)
top synthesis                       13:02
partition sign-off                  13:08
top placement                       13:10
top clock trees                     13:26
top global route                    13:48
top detailed route, GDS             14:15
top ECO stage                       14:19 (nothing to repair)
top sign-off                        15:04
own checks                          14:33
==================================  ==============

Partition
---------

The partition placed at 59.2% and routed at 64.81%::

    CHECK utilization PASS 59.2% placed, target 58.5% +/- 2.5 (62% routed)
    CHECK partition_utilization PASS 64.81% = 2691.69 um2 of cells / 4152.88 um2 of core (target 62.0% or more)

Its ECO stage found nothing to repair::

    eco: before slow  setup worst slack     57.0 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack      6.8 ps, TNS       0.0 ps
    eco: nothing to repair, the routed database stands

Its sign-off read::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The worst setup path at SS runs from ``port_clear_copy`` to ``u_tx_fifo.memory[1][95]`` (+57.0 ps), and the worst hold path at FF from ``u_tx_fifo.beat[113]`` to ``u_tx_fifo.beat[110]`` through a scan input (+6.8 ps). The partition caught 27 of 30 mutants and 16 of 20 in control logic. The seven survivors are the same mutations as in r37, some under new numbers.

Top
---

Global route reached no overflow (29.4% of the resources used), and its repair took setup at SS to +22.3 ps of its 40 ps margin (RSZ-0062, 107 endpoints under the margin) and hold to +2.9 ps of its 10 ps margin::

    final |       1 |    1569 |      246 |      8 |   108 |    +0.1% |   22.274 |        0.0 |        0.0 |    107 | g_column\[3\].u_egress.u_fcs.out_data\[65\]$_DFF_P_/D
    repair_limit: hold round 1: worst -17.2 to 2.5 ps, TNS -292.7 to 0.0 ps, failing endpoints 65 to 0, buffers and delay cells +249

The extracted route met every corner, so the ECO stage had nothing to repair::

    eco: before slow  setup worst slack     28.9 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack      2.3 ps, TNS       0.0 ps
    eco: before failing endpoints: setup 0, hold 0
    eco: 0 violations against the cells' limits, 0 of them slew
    eco: nothing to repair, the routed database stands

The top's sign-off on that database::

    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup path at SS runs from ``eg3_valid`` to ``g_column[3].u_egress.in_data[124]`` (+30.1 ps). The worst hold path at FF runs from ``eg1_data[24]`` to ``g_column[1].u_egress.in_data[24]`` (+3.5 ps in ``func``, +2.5 ps in ``shift``). The worst slew at SS is 317.0 ps at ``output2232/A``, a port output buffer's input, against the 320 ps limit; the flow's 256 ps target had 48 pins over it, which the ECO stage does not count. The stage repairs only violations, so the thin hold and the slew were left as they were.

The top caught 27 of 30 mutants and 18 of 20 in control logic. Survivors 1, 9 and 23 over all modules and 93 and 103 in control logic are the mutations that survived in r37. The port-active mutant on ``its3_valid`` (r37's survivor 19) was set aside by sign-off's rule (``set aside`` in mutants.csv) and redrawn, and the new draw was caught. CI at 3401a92 gave the same result.

Own checks
----------

``make -j 2 signoff-tsu own-checks-logged`` ran the own checks beside the top's sign-off (build/logs/own_checks.log, status 0): every check passed and every failure demonstration failed as it should. Flat timing::

    CHECK func/slow/setup/core_clk PASS WNS 26.5 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_column[3].u_egress.in_data[124]$_SDFF_PN0_/D
    CHECK func/fast/hold/core_clk PASS WNS 5.4 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_cfg.commit_data[4][5]$_DFFE_PP_/D
    CHECK shift/slow/hold/scan_clk PASS WNS 17.2 ps
    CHECK shift/fast/hold/scan_clk PASS WNS 5.4 ps

The corridor (``scripts/corridor_usage.tcl`` on the database after the tree) is 79.3% at x = 96.1 um, with no overflow.

Hand-off set and model check
----------------------------

``make handoff RUN=r38`` ran on the final databases from 15:07 UTC at 060d5b3 with a clean tree, and wrote 16 files for each level and ``build/handoff/MANIFEST.tsv`` (32 files). The top's scan file gives 82 chains and 30,677 flops, the longest 399; the partition's gives 10 chains and 3,487 flops, the longest 380. ``make model-check`` then passed every port group at SS and FF. The worst errors, model less flat, at SS::

    CHECK slow/egress_inputs PASS 1928 arcs on core_clk, worst setup +0.0 ps at eg3_data[17] (model -19.3, flat -19.3), hold -0.0 ps at eg1_data[107] (model 256.6, flat 256.6) (target model within 5.0 ps of flat)
    CHECK slow/receive PASS 1312 arcs on rx_clk, worst setup -1.1 ps at rx3_data[34] (model 257.7, flat 258.8), hold -4.8 ps at rx0_data[32] (model -169.2, flat -164.4) (target model within 6.4 ps of flat)
    CHECK slow/transmit PASS 576 arcs on tx_clk, worst clock_to_output +2.2 ps at tx3_data[124] (model 346.6, flat 344.5) (target model within 6.4 ps of flat)

``make model-check-fails`` failed as it should on views written with a driving cell (egress inputs setup +8.9 ps, transmit outputs +13.6 ps at SS), and ``make partition-slews-fails`` failed as it should on a view without clock pins. All four steps ended by 15:28.

Bench
-----

With the RTL of 62ea142 and the bench of fba8601, all twelve runs passed at seeds 1 to 5 in Verilator (60 runs), and ``make tx-fifo-depth`` passed at every depth from 6 to 12 (42 runs). On the RTL of 016dedf with the same bench, ``tx_reset`` failed at seeds 1 to 3, every failure a frame of the new pairs that left whole late::

    BENCH FAIL [21546410] tx1: the frame taken at cycle 21491 left whole with its Start 47.87 ns after its beat, outside 33.02 to 39.02 ns

CI (``.ci/run``) passed in 746 s at 3401a92 from a fresh clone with an empty HOME, beside the top's flow, and in 737 s at 060d5b3 beside the hand-off run.

Figures
-------

=======================================  ===============================  ===============================
figure                                   r38                              r37
=======================================  ===============================  ===============================
partition die, core                      74.03 x 59.94 um (4,437.6 um2),  74.03 x 57.78 um (4,277.7 um2),
                                         core 4,152.9 um2                 core 3,997.6 um2
top die                                  312.01 x 156.06 um (48,692.6     312.01 x 153.90 um (48,019 um2)
                                         um2)
``tsu_port`` cells synthesized           16,091                           14,320
``tsu_port`` utilization, placed/routed  59.2%, 64.81%                    58.8%, 64.31%
``tsu_port`` setup at SS, hold at FF     +57.0 ps, +6.8 ps                +57.0 ps, +7.4 ps
``tsu_port`` cell area (sign-off)        2,672.9 um2                      2,552.7 um2
``tsu_port`` power at TT, drop           10.10 mW, 0.32%                  9.88 mW, 0.32%
``tsu`` setup, ``func`` SS / TT / FF     +30.1 / +155.4 / +221.8 ps       +7.1 / +143.8 / +217.2 ps
``tsu`` hold, SS / TT / FF (both modes)  +14.6 / +8.8 / +2.5 ps           +9.5 / +8.2 / +5.5 ps
flat ``func`` setup SS, hold FF          +26.5 ps, +5.4 ps                +5.4 ps, +0.8 ps
flat ``shift`` hold SS / FF              +17.2 / +5.4 ps                  +28.8 / +7.6 ps
top's own cell area                      14,250.0 um2                     14,262.3 um2
top skew at SS, north port registers     52.1 ps, 23.6 ps                 55.1 ps, 20.7 ps
``tsu`` power at TT, drop                158.8 mW, 1.83%                  157.9 mW, 1.84%
mutants, tsu (all, control)              27 of 30, 18 of 20               26 of 30, 17 of 20
mutants, tsu_port                        27 of 30, 16 of 20               27 of 30, 16 of 20
SLVT share by count                      tsu 1.52%, tsu_port 0.30%        1.77%, 0.32%
corridor                                 79.3%                            77.0%
=======================================  ===============================  ===============================

The layout picture is ``images/tsu_routed_r38.png``.
