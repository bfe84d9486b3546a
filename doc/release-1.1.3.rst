Trakai-TSU release 1.1.3
========================

Release 1.1.3 mends one defect found in release 1.1.2 against its interface, a case of the late frames after a transmit restart that release 1.1.2's mend left open, and lays out both levels again with it. It adds no feature. The ports, the partition's pin positions along its edges, the eight delay-buffer macros, the 24-cycle egress latency, the constraints and the flow settings are release 1.1.2's. The outline is release 1.1.1's again, because the mended RTL synthesizes to the larger of the partition's two netlists (Floorplan change below): the partition is 74.034 x 59.94 um and the top 312.012 x 156.06 um (release 1.1.2: 74.034 x 57.78 and 312.012 x 153.9 um).

Its databases were built by run r38 (runs/r38-record.rst) from commit 3401a92, whose RTL, bench and flow inputs later commits do not change. Both levels read SIGNOFF PASS, and every own check passes. No release run has been made of this release.

The mend
--------

A frame taken as eg{n}_ready rose again after a restart, just as tx_rst_n fell again, left whole 8 to 17 ns late
    Release 1.1.2 raised ``tx_up`` once the restart handshake was complete and no beat had been written for two cycles. That shows that every beat taken before ``tx_up`` fell has arrived only if those beats came in an unbroken run. When a second ``tx_rst_n`` pulse falls as the first restart completes, ``eg{n}_ready`` can rise for a cycle before the fall crosses into ``core_clk``, and a beat taken then is still on its 24 cycles to the partition while the FIFO's input has been idle since the first restart drained. The second handshake completed before that beat arrived, ``tx_up`` rose at once, the beat was written, and its frame left whole once its tail, taken after ready rose again, arrived, with a correctionField short by the delay. ``tsu_tx_fifo`` now loads a down-counter while ``tx_up`` is high and lets ``tx_up`` rise only once the count has run out, 26 cycles after the fall (62ea142). ``eg{n}_ready`` is low from the second cycle after the fall and a beat is written 24 cycles after it is taken, so every beat taken before the fall has then arrived, whatever came before, and ``write_take`` has dropped it. Such a frame is dropped whole. The count replaces the two-cycle write gap. ``tx_up`` now rises within 18 ns of ``tx_rst_n`` rising or 26 core cycles after its fall, whichever is later (release 1.1.2: up to 30 core cycles after the fall).

    The test is the new part of ``+test=tx_reset`` (098e46e, fba8601). With event frames offered in every ready cycle, it measures when ``eg{n}_ready`` rises again after a lone pulse of 2, 3 and 6 ``tx_clk`` periods, then issues 14 pairs of pulses for each, the second of 2, 4 or 9 periods falling from 8 cycles before to 5 cycles after that rise, and holds every frame that leaves whole to the departure band. On release 1.1.2's RTL, as a run of its own (098e46e), it failed at seeds 1 to 5 on all four ports, with frames leaving whole 8.1 to 17.0 ns after their departure time; inside ``tx_reset`` it fails at seeds 1 to 3, the seeds that were run there. On this release ``tx_reset`` passes at seeds 1 to 5, as every other run does.

Test corrections
----------------

* A transmit reset in the bench treats frames taken until ``eg{n}_ready`` must have fallen, ten cycles after the fall, as possibly cut or dropped. Before, that window could end before ready was required to be low (a311d02). The ``tx_reset`` run's output at seed 1 was unchanged by it.

Floorplan change
----------------

The mended RTL synthesizes to 16,091 partition cells, where release 1.1.2's gave 14,320. The routed netlists differ mostly in about 1,750 more AND2 and AOI21 cells and 1,724 fewer AOI22 cells. Release 1.1.1's RTL gave 16,168. At release 1.1.2's outline the partition placed at 61.4%, over the floorplan check's band of 58.5% +/- 2.5, so the outline, the partition's north pins (y = 59.898 um) and the top's die return to release 1.1.1's (3401a92). There the partition placed at 59.2% and routed at 64.81%.

Verdicts
--------

The last line of each level's sign-off (run r38)::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's first sign-off in r38 failed on the design check, which allows a bench of twelve runs at most, when the test was a thirteenth run; it now runs inside ``tx_reset``. The top catches 27 of 30 mutants and 18 of 20 in control logic (release 1.1.2: 26 and 17). Its survivors over all modules are three of release 1.1.2's four (a constant of the checksum lane select in lane 15, the re-grant of a held correction record, and ``merge_open`` held after a Terminate on port 3). The fourth, the port-active AND on ``its3_valid``, was set aside by sign-off's rule and redrawn, and the new mutant was caught. The two survivors in control logic are those of release 1.1.2 (the error counters' saturation, and ``core_live`` held in a TX FIFO's read pointer view).

Figures
-------

Every figure below is from run r38, with release 1.1.2's (run r37) beside it.

=======================================  ===============================  ===============================
figure                                   r38                              r37
=======================================  ===============================  ===============================
partition die; top die                   74.03 x 59.94 um; 312.01 x       74.03 x 57.78 um; 312.01 x
                                         156.06 um                        153.90 um
``tsu_port`` cells synthesized           16,091                           14,320
``tsu_port`` cell area, utilization      2,672.9 um2, 64.81%              2,552.7 um2, 64.31%
``tsu_port`` setup at SS, hold at FF     +57.0 ps, +6.8 ps                +57.0 ps, +7.4 ps
``tsu_port`` power at TT, drop           10.10 mW, 0.32%                  9.88 mW, 0.32%
``tsu`` setup, ``func`` SS / TT / FF     +30.1 / +155.4 / +221.8 ps       +7.1 / +143.8 / +217.2 ps
``tsu`` hold, SS / TT / FF (both modes)  +14.6 / +8.8 / +2.5 ps           +9.5 / +8.2 / +5.5 ps
flat ``func`` setup SS, hold FF          +26.5 ps, +5.4 ps                +5.4 ps, +0.8 ps
flat ``shift`` hold SS / FF              +17.2 / +5.4 ps                  +28.8 / +7.6 ps
``tsu`` worst slew at SS                 317.0 ps (limit 320)             255.6 ps
top's own cell area                      14,250.0 um2                     14,262.3 um2
top skew at SS, north port registers     52.1 ps, 23.6 ps                 55.1 ps, 20.7 ps
``tsu`` power at TT, drop                158.8 mW, 1.83%                  157.9 mW, 1.84%
mutants, tsu (all, control)              27 of 30, 18 of 20               26 of 30, 17 of 20
mutants, tsu_port (all, control)         27 of 30, 16 of 20               27 of 30, 16 of 20
SLVT share by count, tsu and tsu_port    1.52%, 0.30%                     1.77%, 0.32%
corridor                                 79.3%                            77.0%
=======================================  ===============================  ===============================

Open items
----------

* The top's three surviving mutants over all modules, two of which no input allowed by the interface reaches, and its two in control logic.
* The top's hold margin is thin: +2.5 ps at FF in sign-off (``shift``, ``eg1_data[24]`` to column 1's ``in_data[24]``) and +5.4 ps in flat timing. Its worst slew is 317.0 ps at SS against the 320 ps limit, at the input of a port output buffer. The ECO stage repairs only violations, so it left both as they were.
* The ECO stage's repair judges the nets that it adds on parasitics with no wire. It had nothing to repair in r38, so the weakness was not met.
* ``tsu_egress`` judges a Start beat taken in the cycle of a ``tod_sync`` that applies a step or a set, or the next, against that operation, with the time of two cycles before. Only operations less than a second apart, which Time of day forbids, reach it; the bench's ``time`` run does at seed 14.
* No release run has been made of this release. The hand-off set of run r38's databases was written and the timing-model check passed on it (runs/r38-record.rst).
