r27: record run with the clock tap trim and a setup margin at global route, both levels signed off
==================================================================================================

Run r27 is ``make signoff`` at commit 9f12c0c, from 17:20 to 19:39 UTC on 2026-12-23 (139 minutes), on r26's build folder. The top reran from global route, since commits 5edc377, b442a0c and 9f12c0c change only ``flow/tsu/grt_pre.tcl``, the new ``flow/tsu/tap_trim.tcl`` and the route stage's stamp; the partition's ECO stage reran, found nothing to repair, and left its database as it was. It writes ``runs/signoff.csv`` with ``--record``.

Verdicts
--------

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed on the same databases (``build/logs/own_checks.log``, status 0), the flat timing of both netlists among them::

    CHECK func/slow/setup/core_clk PASS WNS 7.0 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_column[1].u_egress.u_fcs.out_data[94]$_DFF_P_/D (target WNS 0 ps or more)
    CHECK func/fast/hold/core_clk PASS WNS 3.4 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_column[0].u_egress.u_ram.u_ram_low/wdata_in[25] (target WNS 0 ps or more)
    CHECK shift/fast/hold/scan_clk PASS WNS 2.5 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_cfg.crc[4]$_DFFE_PP_/SI (target WNS 0 ps or more)

What changed
------------

Two earlier starts of ``make signoff`` stopped in global route, and r27 is the third. At 5edc377 the trim added its pads with direct database edits, and repair_design then stopped with ``[ERROR EST-0104] inconsistent parasitics state``. A scratch session on r26's tree database then compared that with the resizer's ``insert_buffer`` and ``remove_buffers``, which repaired without the error (b442a0c). At b442a0c, setup repair with the 20 ps margin stopped on a kept input net (``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net net844``), which 9f12c0c releases for it.


r26 failed setup at SS on 9 endpoints. Its worst path runs from ``g_column[0].u_egress.input_discard_low`` to ``g_column[0].u_egress.u_extract.hdr_cf[51]``: launched on the ungated column-0 tap at 421.0 ps and captured on gate0's column-0 tap at 318.6 ps (SS, derates in). A probe of r26's signed-off database (mean arrival under each tap, SS) read 412.8 ps under the ungated column-0 tap and 379.8 ps under gate0's, and of the 249 endpoints under +30 ps at SS, the only 60 that failed ran between those two taps. The tree step balances the taps on placement estimates, and the two column-0 taps were 18 ps apart there already, one pad of 15.8 ps over and under the target.

- ``flow/tsu/tap_trim.tcl``: at global route, before the first repair, every core_clk tap and partition drop is measured again on global-route parasitics and padded or unpadded to the median of all of them, with the resizer's own ``insert_buffer`` and ``remove_buffers``. In r27 it took one pad off the ungated column-0 tap and added one to gate0's column-0 tap, gate3's column-3 tap and the drops of partitions 0 and 3; the spread of the means fell from 39.9 to 16.9 ps (global-route estimate, slow corner)::

      tap_trim: before spread of the means 39.9 ps (513.9 to 553.9)
      tap_trim: target 536.9 ps, a pad 21.6 ps at the slow corner
      tap_trim: after  spread of the means 16.9 ps (526.8 to 543.7)
      tap_trim: 4 pads added, 1 removed

  The global-route estimate read the same 34 ps between the two column-0 taps as r26's extracted route (553.9 against 519.4 ps), though its absolute insertion is about 130 ps above sign-off's.
- ``flow/tsu/grt_pre.tcl``: setup repair at global route keeps 20 ps of margin, with the kept input nets released for it and no buffer removal, as in the ECO stage. It ended at +20.0 ps after 951 resizes and 121 buffers; hold repair then ended at +10.0 ps with 840 delay cells.

The main flow and the ECO stage
-------------------------------

The routed top, before the ECO stage::

    eco: before slow  setup worst slack     27.7 ps, TNS       0.0 ps
    eco: before slow  hold  worst slack     11.6 ps, TNS       0.0 ps
    eco: before fast  setup worst slack    206.0 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack     -3.5 ps, TNS     -14.0 ps
    eco: before failing endpoints: setup 0, hold 7

The main flow closes setup at both corners with +27.7 ps at SS, over the aim of +20 ps, and misses hold at FF on 7 endpoints (-3.5 ps), all of them write data into port 0's macros (``g_column[0].u_egress.in_data[8]`` to ``u_ram.u_ram_low/wdata_in[8]`` the worst), which hold repair had left at +10 ps at global route. The ten worst setup paths at SS on the routed top (sign-off's Liberty, the flow's extraction) are input paths from ``eg0_valid`` and ``eg3_valid`` to the input registers and from ``eg*_data`` to ``eg_ready``, +28.9 to +33.8 ps: the port budgets limit the main flow's setup.

The ECO stage then ran one round::

    eco: cells added 177, resized 6, moved 0, removed 0, nets rerouted 358, router DRC count 0
    eco: after slow  setup worst slack      7.0 ps, TNS       0.0 ps
    eco: after fast  hold  worst slack      3.4 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 0, hold 0
    eco: 1 rounds
    eco: done in 46 minutes

It repaired 7 failing hold endpoints, but its hold repair took the flow's 10 ps margin and found 177 endpoints under it (``[INFO RSZ-0046] Found 177 endpoints with hold violations``), and put 149 delay cells on them. One of them, ``hold18082`` (HB4xp67, 83.5 ps at SS), sits on the output of ``g_column[1].u_egress.merge_data[107]``, which all 18 endpoints under +20 ps at SS share, into ``g_column[1].u_egress.u_fcs.out_data``: setup at SS fell from +27.7 to +7.0 ps. The routed database before the stage has no ``hold18082``.

Figures
-------

From build/signoff/tsu/report.json of this run, with r26's and rel1.0's beside them:

==================================  ==========================  ==========================  ==========================
figure                              r27                         r26                         rel1.0
==================================  ==========================  ==========================  ==========================
verdict, top                        SIGNOFF PASS                SIGNOFF FAIL (slack)        SIGNOFF PASS
setup, func SS / TT / FF            +7.0 / +148.8 / +209.1 ps   -7.2 / +133.6 / +201.4 ps   +3.7 / +141.7 / +212.2 ps
hold, func SS / TT / FF             +13.2 / +13.8 / +3.4 ps     +11.7 / +11.5 / +6.3 ps     +15.1 / +13.1 / +8.5 ps
setup, shift SS / TT / FF           +985.1 / +990.4 / +992.8    +986.1 / +991.0 / +993.3    +988.6 / +992.7 / +994.5
hold, shift SS / TT / FF            +13.2 / +12.8 / +3.4 ps     +11.7 / +9.9 / +5.3 ps      +15.1 / +13.1 / +7.4 ps
top's own cell area                 14,315.6 um2                14,312.8 um2                14,887.3 um2
synthesized cells, logic cells      88,838, 82,726              88,838, 82,726              91,116, 84,744
power at TT, workload               158.1 mW (108.1 mW macros   158.1 mW                    161.3 mW
                                    and partitions)
static drop, worst rail             1.83%                       1.83%                       1.83%
utilization                         72.23%                      72.22%                      73.43%
wire length, vias                   643,425 um, 980,723         642,568 um, 980,207         650,874 um, 1,024,687
core_clk latency, skew              395.0 ps, 46.9 ps           390.8 ps, 55.6 ps           396.4 ps, 65.4 ps
coverage, lines and branches        99.32%, 98.60%              99.32%, 98.60%              99.32%, 98.59%
mutants, all and control            26 of 30, 17 of 20          26 of 30, 17 of 20          26 of 30, 17 of 20
timed endpoints                     73,763                      73,763                      73,775
==================================  ==========================  ==========================  ==========================

The own clock report at SS: the top's own sinks within 49.4 ps (16,749 sinks, 339.3 to 388.7 ps), every port region under 36 ps. Against the targets of release 1.1: own cell area 14,315.6 um2 misses 13,398 um2 (3.8% below rel1.0); power 158.1 mW meets 161.3 mW; the corridor is measured on the tree database, which r27 did not rebuild, so it stays r25's 75.9% against 70%, missed. The aim of +20 ps of setup at SS is met by the main flow (+27.7 ps) and missed after the ECO stage (+7.0 ps), for the cause above.

What was not run
----------------

The release run of 1.1 (a fresh clone on an empty build folder, ``make signoff RELEASE=1``, ``make handoff``, ``make model-check``) did not run in this session. The ECO stage's hold margin was tried afterwards in a trial of its own (runs/r28-trial.rst).

Picture
-------

``images/tsu_routed_r27.png``: the routed top after the ECO stage (``build/tsu/final.odb``), drawn by ``flow/common/save_image.tcl`` (``QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit``).
