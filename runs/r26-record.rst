r26: record run with the ECO stage's pin access, top routed clean, setup missed at SS
====================================================================================

Run r26 is ``make signoff`` at commit 02862c9, from 12:44:09 UTC on 2026-12-23, on r25's build folder. Only the ECO stages and what follows reran, since the commit changes ``flow/common/eco.tcl`` alone: the ECO stage now computes every pin's access points again before each round's global route ends (runs/r25-record.rst, Cause).

Verdicts
--------

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  slack        41 of 42 items passed, 329 s
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check of the top passed, drc, lvs, routing, ir, power, clocks and mutants among them. The own checks failed on flat timing, for the same paths::

    CHECK func/slow/setup/core_clk FAIL WNS -7.2 ps, TNS -37.2 ps, 9 failing endpoints, worst at g_column[0].u_egress.u_extract.hdr_cf[51]$_DFFE_PP_/D (target WNS 0 ps or more)

The run's figures are not recorded in ``runs/signoff.csv``: ``--record`` rewrote it, and the file was restored to release 1.0's figures, since a failed run is no record for the release bars.

The ECO stage
-------------

::

    eco: round 1
    eco: cells added 130, resized 7, moved 0, removed 0
    eco: router DRC count 0
    eco: after slow  setup worst slack     -8.7 ps, TNS      -8.7 ps
    eco: after fast  hold  worst slack      3.4 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 1, hold 0
    eco: after violations: max slew 5, max capacitance 0
    eco: round 2
    eco: cells added 18, resized 3, moved 0, removed 0
    eco: router DRC count 0
    eco: after slow  setup worst slack     -7.2 ps, TNS     -37.2 ps
    eco: after fast  hold  worst slack      4.2 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 9, hold 0
    eco: after violations: max slew 3, max capacitance 0
    eco: cells added 148, resized 10, moved 0, removed 0, nets rerouted 307, router DRC count 0
    eco: 2 rounds
    eco: done in 68 minutes

With the access points computed again, round 1 routed clean (the router's count fell from 2,074 to 0), which r23 and r25 never reached. The stage entered with 4 setup endpoints and no hold endpoint (runs/r25-record.rst) and left 9 setup endpoints at SS. Why its two rounds end worse than they began was not analysed. It stopped after round 2, because the count of misses did not fall. The whole-top reroute of commit 1fcb7c2 was in the stage but did not run, since no round stalled; a later commit takes it out.

Figures
-------

From build/signoff/tsu/report.json of this run, with rel1.0's beside them:

==================================  ====================================  ==========================
figure                              r26                                   rel1.0
==================================  ====================================  ==========================
setup, func SS / TT / FF            -7.2 / +133.6 / +201.4 ps             +3.7 / +141.7 / +212.2 ps
hold, func SS / TT / FF             +11.7 / +11.5 / +6.3 ps               +15.1 / +13.1 / +8.5 ps
setup, shift SS / TT / FF           +986.1 / +991.0 / +993.3 ps           +988.6 / +992.7 / +994.5 ps
hold, shift SS / TT / FF            +11.7 / +9.9 / +5.3 ps                +15.1 / +13.1 / +7.4 ps
top's own cell area                 14,312.8 um2                          14,887.3 um2
synthesized cells, logic cells      88,838, 82,726                        91,116, 84,744
power at TT, workload               158.1 mW (108.1 mW macros and         161.3 mW (108.1 mW)
                                    partitions)
static drop, worst rail             1.83%                                 1.83%
utilization                         72.22%                                73.43%
wire length, vias                   642,568 um, 980,207                   650,874 um, 1,024,687
core_clk latency, skew              390.8 ps, 55.6 ps                     396.4 ps, 65.4 ps
coverage, lines and branches        99.32%, 98.60%                        99.32%, 98.59%
mutants, all and control            86.7% (26 of 30), 85.0% (17 of 20)    26 of 30, 17 of 20
==================================  ====================================  ==========================

Against the targets of release 1.1: the top's own cell area, 14,312.8 um2, misses 13,398 um2 (3.9% below rel1.0); power, 158.1 mW, meets the bar of 161.3 mW; the corridor, 75.9% in r25 at the same stage inputs before the ECO stage, misses 70%. The top is not signed off.

What was not run
----------------

The worst setup paths were not read beyond the worst endpoint that the flat check names, and no fix of them was tried in this session. The record run and the release run of 1.1 are still to come.

Picture
-------

``images/tsu_routed_r26.png``: the routed top after the ECO stage (``build/tsu/final.odb``), drawn by ``flow/common/save_image.tcl`` (``QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit``), with the four partitions along the south edge and the band's wiring above them.
