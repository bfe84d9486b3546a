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

The top's whole sign-off (``-j 12 --record``) started at 04:58 UTC on the final database, beside the own checks, the hand-off set and the model check. Its verdict is not in this record yet.
