Both levels from a fresh checkout by make signoff, with port buffers at their pins
==================================================================================

This run built both levels with ``make signoff`` from a fresh clone whose ``build/`` was an empty folder, and ran the whole sign-off of each with ``--record``. Its figures are the ones that a release run of the same stage inputs must reproduce (``runs/signoff.csv``).

The build ran in two invocations. The first (``make signoff RELEASE=1`` at c5e991d, started 23:43 UTC) built the partition to its views and synthesized the top, and stopped when the partition's sign-off refused ``--record`` together with ``--release`` ("CI and releases compare figures with the record; write it in a run of your own"). Commit f008453 changed only the sign-off flags in the Makefile: a plain ``make signoff`` records, and ``RELEASE=1`` runs the release bars alone. The second invocation (``make signoff`` at f008453, started 00:23:46 UTC) recomputed every stage stamp, found all of them unchanged, and went on from the top's floorplan. An even earlier first attempt at 0d07205 stopped within ten minutes: under the ``-j 2`` that runs the partition's sign-off beside the top's build, ORFS ran its goals side by side (``clean_synth`` with ``synth``, ``do-floorplan`` with ``do-place``) and placement found no floorplan. Commit c5e991d passes ``-j 1`` to every ORFS call.

What changed since r16
----------------------

- 22de3d5 and df13443: hold repair at the top is kept off every input pin's net, and off the net where the pin's buffer chain splits to two to four loads, so that hold delay for an input register goes on that register's branch and not ahead of the other loads (r16: 135 ps on ``eg0_data[9]``'s net, which the frame tracking's setup path shares). ``repair_design`` runs again after every hold repair (r16: a hold delay cell's output at 331 ps against 320 ps).
- 0d07205: every signal port's buffer is moved to its pin after the tree, legalized, and the wires behind it are buffered by ``repair_design`` before timing repair (``flow/common/cts_post.tcl``, both levels). r16's final top had 510 ports whose buffer stood more than 40 um from the pin, up to 176 um (``scan_out[41]``); that wire gave the ``scan_in`` slew miss and the model check's early clock-to-output. The keep-off of the first item now walks the chain of single buffers from each input pin to its split, since the wire behind a port buffer may now be buffered.

The partition
-------------

The tree step moved 708 port buffers to their pins (at most 3.3 um of legalization). Setup needed no repair after the tree; hold repair added 1,170 delay cells. Detailed routing took 19 minutes and ended clean, and the ECO stage found nothing to repair (setup +40.8 ps at SS, hold +6.7 ps at FF on the routed database). The whole sign-off (``-j 6 --record``, beside the top's build, 18 minutes):

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

==========================  ===================================  ===================================
figure                      r16                                  r17
==========================  ===================================  ===================================
setup func SS / TT / FF     +43.4 / +231.8 / +263.8 ps           +40.8 / +231.6 / +263.7 ps
setup shift SS / TT / FF    +992.1 / +995.0 / +996.2 ps          +992.3 / +995.3 / +996.4 ps
hold SS / TT / FF           +25.5 / +14.2 / +7.0 ps              +26.2 / +14.7 / +6.7 ps
cell area, utilization      2,636.3 um2, 63.93%                  2,634.0 um2, 63.88%
wire length                 71,258 um                            72,273 um
power (TT)                  9.94 mW                              9.95 mW
static drop                 0.39%                                0.39%
==========================  ===================================  ===================================

Coverage 99.43% of lines and 98.48% of branches; mutants 27 of 30, 15 of 20 in control logic; die 4,437.6 um2 against at most 4,572.

The top
-------

Stage by stage (wall clock, eight threads, twelve for detailed routing):

=============================  ======  ==================================================================
stage                          time    result
=============================  ======  ==================================================================
synthesis                      6 min   against the routed partition's views (first invocation)
floorplan and placement        17 min
clock trees and repair         28 min  2,760 port buffers moved to their pins (at most 2.5 um of
                                       legalization), 5 slew repairs behind them, 2,237 input nets kept
                                       from hold repair; setup +0.1 ps, hold repair stopped after round
                                       3 at +3.0 ps with nothing failing
global route and repair        52 min  no overflow; 460 setup endpoints at -11.1 ps before repair, +0.08
                                       ps after it (setup repair alone took 25 minutes); hold repair
                                       stopped after round 3 at +10.0 ps
detailed route                 60 min  28,182 violations at the first iteration, then 3,541, 2,403, 91,
                                       21, 16, 16 and 0
fill, final report, GDS        10 min
=============================  ======  ==================================================================

The routed top, before its ECO stage, read setup -14.7 ps at SS (25 endpoints, TNS -75.2 ps) and hold -0.6 ps at FF (one endpoint), with no slew over the cells' limits. The egress frame tracking of r16 no longer appears among the failing endpoints: all 25 are input data registers, ``g_column[2]`` and ``g_column[3].u_egress.in_data``, on paths from ``eg{2,3}_valid`` (``make`` probe of the routed database and SPEF at SS, ``report_checks``):

::

    eg2_valid (in)                    900.8   input delay 500 ps after the reference register's 399.5 ps
    input1281/Y  BUFx4                943.7   port buffer at the pin, 10 loads
    place14293/Y BUFx6f               987.1   92 loads, 65.3 fF, slew 113 ps
    _141730_/Y   AND2x2              1119.8   132.7 ps with the wire of that net
    hold19155/Y  HB4xp67             1206.5   hold delay cells on the register's D net
    hold15027/Y  HB4xp67             1299.1
    in_data[29]/D (capture clock 336.5 ps)  1285.4 required, slack -13.9 ps

The input register ``in_data`` takes each data bit through an AND2 with ``eg{n}_valid``, and both inputs need hold delay at FF (their minimum input delay is 0 from the mean clock arrival). With the input pins' nets and their buffers' splits kept from hold repair, the delay went behind the AND2, onto the D net, where the valid path shares it; valid itself drives 92 loads from one BUFx6f. In r16 the same hold delay stood on the pin nets instead, ahead of the port buffer, where the frame tracking shared it.

The ECO stage first stopped ten iterations into setup repair (``ODB-0373``, an iterm connected to a net kept by the tree step, which the database still marks). Commit c9ac0b4 releases the kept nets for setup repair, which then removes no buffer, and keeps them again for hold repair. The third invocation (``make signoff`` at c9ac0b4, 03:40 UTC) ran the partition's ECO stage again (nothing to repair, the files unchanged, SIGNOFF PASS again) and the top's: setup repair reached +3.4 ps by 16 resizes (13 Vt swaps) and 2 pin swaps, hold repair then added 190 delay cells for 198 endpoints under the 10 ps margin, ``repair_design`` mended 8 slew nets, and 453 nets were routed again.

The ECO stage's own analysis of its result, on the extracted database at SS and FF: setup +3.7 ps (SS) and +210.8 ps (FF), hold +14.9 ps (SS) and +7.2 ps (FF), no failing endpoint, and 453 nets routed again with no router violation (65 minutes). Against the flow's 256 ps target it still lists four slew pins, two of them over the cells' 320 ps limit: ``output2241/A`` at 324.8 ps and ``wire19611/Y`` at 320.9 ps, a repair buffer driving the wire to an output's port buffer at its pin. The stage repairs once, before routing, and does not judge slew again after it, so these came through.

The top's sign-off
------------------

The whole run (``signoff run signoff/tsu.toml -j 12 --record``) started at 04:58 UTC on the final database, beside the own checks, the hand-off set, the model check and an ECO test, and took 102 minutes:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 107 s
    PASS  placement    4 of 4 items passed, 108 s
    PASS  design       14 of 14 items passed, 111 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  bench        19 of 19 items passed, 142 s
    PASS  structure    6 of 6 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  crossings    4 of 4 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  macros       11 of 11 items passed, 591 s
    PASS  parasitics   3 of 3 items passed, 700 s
    FAIL  electrical   11 of 13 items passed, 702 s
    PASS  slack        42 of 42 items passed, 719 s
    PASS  corners      11 of 11 items passed, 722 s
    PASS  gatesim      20 of 20 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1118 s
    PASS  power        8 of 8 items passed, 1188 s
    PASS  lvs          7 of 7 items passed, 1465 s
    PASS  routing      5 of 5 items passed, 1465 s
    PASS  ir           2 of 2 items passed, 1594 s
    PASS  drc          3 of 3 items passed, 2798 s
    PASS  rtl          7 of 7 items passed, 3969 s
    PASS  exceptions   3 of 3 items passed, 5866 s
    PASS  clocks       10 of 10 items passed, 5867 s
    PASS  constrained  19 of 19 items passed, 5872 s
    PASS  sdc          26 of 26 items passed, 5874 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

It fails on one check only: ``slew/func/SS`` and ``slew/shift/SS`` find ``output2241/A`` at 0.3248 ns and ``wire19611/Y`` at 0.3209 ns against 0.32 ns, the two pins that the ECO stage's own analysis listed. Slack passes at every corner of both modes: setup +3.7 / +141.3 / +211.9 ps in ``func`` (SS / TT / FF) and +988.6 / +992.7 / +994.5 ps in ``shift``; hold +14.9 / +13.1 / +8.2 ps in ``func`` and +14.9 / +13.1 / +7.1 ps in ``shift``. The drop is 1.83% on the worst rail against 2.4%, the die 48,693 um2 against at most 50,110, the power 161.3 mW at TT, and the top holds 84,744 logic cells of its own. Coverage 99.32% of lines and 98.59% of branches; mutants 26 of 30, 17 of 20 in control logic. ``make signoff`` was stopped after this run, since the own checks had already run beside it.

Wall time: the three invocations of ``make signoff`` ran from 23:43 to 00:23, from 00:23 to 03:40 (stopped in the top's ECO stage) and from 03:40 to 06:40 UTC, about 7 hours in all with the ECO stage of the top run twice (its first attempt stopped after 20 minutes) and everything else once; the binding stages are the top's global route with its repair (52 minutes), detailed route (60), ECO stage (65) and sign-off (102, of which the timing audit at SS takes most).

Own checks
----------

``make -k own-checks`` on the final databases of both levels, run beside the top's sign-off; every check passed, and each failure demonstration failed as it should:

================  =======  ===================================================================
check             verdict  figures
================  =======  ===================================================================
clock report      pass     top ``core_clk`` 396.5 ps insertion and 65.5 ps skew at SS, 242.5
                           and 47.4 ps at FF; north port registers within 24.0 ps (SS) and
                           15.0 ps (FF) of their mean; partition ``core_clk`` 145.8 ps and
                           11.7 ps; gate enables at least 505.7 ps setup and 351.1 ps hold at
                           SS, 695.1 and 209.9 ps at FF, the same in shift (setup at least
                           9,505.7 ps)
flat timing       pass     func SS setup +3.7 ps (``core_clk``), FF setup +208.6 ps; hold
                           +14.8 ps (SS) and +4.8 ps (FF) on ``core_clk``, +7.8 ps on
                           ``rx_clk``, +7.6 ps on ``tx_clk``; shift setup +870.4 ps, hold
                           +3.8 ps at FF
utilization       pass     63.88%
channel widths    pass     3.918 to 4.014 um between partitions, 2.010 to 2.016 um at the
                           east and west edges, 4.32 um south
SLVT share        pass     tsu_port 0.25%, tsu 0.62% by count
scan shift        pass     82 chains, 30,610 flops in the top; 10 chains, 3,469 flops in the
                           partition
four-state reset  pass     no control output unknown after reset
================  =======  ===================================================================

Flat hold at FF on the top's own paths is +4.8 ps (r16: +5.3 ps), and shift hold at FF +3.8 ps, at ``g_column[0].u_egress.in_data[8]``. Both pass; the margin is thin.

Hand-off set and model check
----------------------------

``make handoff RUN=r17`` ran on copies of both levels' final files, beside the sign-off (31 minutes of processor time). It wrote 32 files and their manifest (``build/handoff/MANIFEST.tsv``, which names the run and commit b201716 with the tree marked dirty by the recorded figures in ``runs/signoff.csv``). For each level: GDS, LEF abstract, Liberty at SS, TT and FF (each written in its own session without a driving cell), the logical and the physical Verilog netlist, SPEF, the ``func`` and ``shift`` SDC, the scan description and chain order, the clock reports at SS and FF, the pin list and the supply pattern. The set is a build product and is not committed.

``make model-check`` on the same files compares the top's Liberty views with flat timing of the routed top, per port group:

=====================  ==============================  ==============================  =========
group                  SS                              FF                              tolerance
=====================  ==============================  ==============================  =========
egress inputs          pass, 0.0 ps                    pass, 0.0 ps                    5.0 ps
egress ready           pass, -4.0 ps                   pass, -2.0 ps                   5.0 ps
ingress timestamps     fail, -9.4 ps (its0_ts[76])     pass, -4.5 ps                   5.0 ps
receive inputs         pass, -2.3 ps                   pass, -1.2 ps                   6.4 ps
transmit outputs       fail, -8.3 ps (tx2_data[49])    pass, -4.6 ps                   6.4 ps
tod_sync               pass, 0.0 ps                    pass, 0.0 ps                    5.0 ps
scan                   pass                            pass                            the check's own
=====================  ==============================  ==============================  =========

A negative figure is the model optimistic. With the port buffers at their pins the clock-to-output error fell from 58.6 ps (r15) to 9.4 ps, but two output groups still miss at SS. What the remaining error is made of has not been traced.

The corridor
------------

``scripts/corridor_usage.tcl`` on r17's tree database: 77.5% of three quarters of the horizontal tracks at x = 96.1 um (r16: 77.8%), with no overflow. The row stays.

ECO rounds
----------

The two slew pins came through because the ECO stage repaired slew once, before its reroute, and did not judge it again. ``flow/common/eco.tcl`` now repairs and routes in rounds: after each round it judges the extracted result at the cells' own limits, as its opening gate and sign-off do, and runs another round while violations remain and fall, up to ``TSU_ECO_ROUNDS`` (3). The script was run once on r17's final top as its input (``FLOW_VARIANT=ecotest``, six threads, beside the sign-off): ``repair_design`` with the flow's 256 ps target added 8 cells and resized 1, the 17 touched nets routed clean, and the extracted result had no slew violation, setup +3.7 ps at SS and hold +7.2 ps at FF, unchanged. That run needed one round, so a second round inside one session (the SDC read again, the fill removed again) has not been exercised.

What comes next
---------------

- ``make signoff`` again from r17's build folder: only the ECO stages rerun (their script changed), and the top's ECO should end with the slew pins mended. Its whole sign-off with ``--record`` then gives the figures that a release must reproduce.
- The release run from a fresh clone with ``RELEASE=1``, then ``make handoff``.
- The main flow still leaves one class to the ECO stage: 25 input registers behind ``eg{2,3}_valid``, whose hold delay sits on the register's D net behind the AND2 with valid, and valid drives 92 loads from one BUFx6f. Two causes can be taken in the flow: keep hold repair off only the single-load chain from each input pin, so that the delay goes on the violating branch at the split, and give the flow's constraints a fanout limit so that ``repair_design`` builds a tree for valid. Neither has been tried.
- The centre corridor, 77.5% against about 70%.
