Release 1.0: one make signoff RELEASE=1 from a fresh clone
==========================================================

Run rel1.0 is the release run of release 1.0. It was a fresh clone of commit 64e9d84 with an empty build folder, on a machine of 15 cores and 48 GB, and one command:

::

    make signoff RELEASE=1

It started at 15:22:16 UTC on 2026-12-22 and ended at 18:55:37 UTC, with exit status 0. The make log's last line reads:

::

    signoff: finished 2026-12-22 18:55:37 UTC, wall time 213 minutes

The machine ran nothing else until 17:53 UTC. From then on the CI script (``.ci/run``, at the same commit in another clone, with an empty HOME) ran beside the end of the top's ECO stage, the own checks and the top's sign-off, so the wall time is somewhat longer than on an idle machine.

``make handoff RUN=rel1.0`` and ``make model-check`` ran afterwards in the same clone (below). Nothing was built by hand, resumed or copied from an earlier run. The stage stamps were all new, so every stage ran.

The same stage inputs were built once before, from commit 208b9d3 on an earlier machine, which was replaced before the record of that build landed; nothing of that build is used here.

Stage times
-----------

From the files' times in the build folder and the make log:

=========  ================================================  ====================
level      stage                                             ends (UTC)
=========  ================================================  ====================
tsu_port   synthesis                                         15:22:49
tsu_port   floorplan and placement                           15:24:43
tsu_port   clock tree and repair                             15:25:27
tsu_port   global route and repair                           15:27:14
tsu_port   detailed route (4,683 violations to 0), GDS       15:37:28
tsu_port   ECO stage (nothing to repair), views              15:38:39
tsu_port   whole sign-off, beside the top's build            15:46:48
tsu        synthesis                                         15:42:24
tsu        floorplan and placement                           15:51:11
tsu        clock tree and repair                             16:04:19
tsu        global route and repair                           16:21:05
tsu        detailed route (28,182 violations to 0), GDS      16:49:33
tsu        ECO stage, two rounds ("done in 53 minutes")      17:48:14
tsu        own checks of both levels, from 17:48:14          18:04:20
tsu        whole sign-off, from 17:54:09                     18:55:37
=========  ================================================  ====================

The top's sign-off started at 17:54:09, about 6 minutes after the own checks (17:48:14), not beside them as ``make signoff`` means it to: the own checks' own ``make`` took both of the caller's two job slots, and the sign-off waited until one of its jobs ended. A later commit gives the own checks a job count of their own (``OWN_CHECK_JOBS`` in the Makefile); the release run did not use it.

The stages that bind are the top's detailed route (28 minutes), its ECO stage (59 minutes from the routed files to the final ones; the stage reports 53) and its sign-off (61 minutes). The partition took 16 minutes to its views and the top 130 minutes from synthesis to its final database.

Verdicts
--------

The partition's sign-off (``-j 6 --release``), from build/logs/signoff_tsu_port.log:

::

    PASS  ir           2 of 2 items passed, 281 s
    PASS  gatesim      20 of 20 items passed, 384 s
    PASS  drc          3 of 3 items passed, 420 s
    PASS  mutants      2 of 2 items passed, 489 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off (``-j 12 --release``), from build/logs/signoff_tsu.log:

::

    PASS  lvs          7 of 7 items passed, 721 s
    PASS  ir           2 of 2 items passed, 797 s
    PASS  routing      5 of 5 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 2127 s
    PASS  exceptions   3 of 3 items passed, 3560 s
    PASS  clocks       10 of 10 items passed, 3561 s
    PASS  constrained  19 of 19 items passed, 3570 s
    PASS  sdc          26 of 26 items passed, 3570 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed as well (lock, size, placement, grid, bench, design, structure, crossings, equiv, coverage, gatesim, macros, power, electrical, parasitics, corners, slack, mutants). The electrical check's worst slew is 255.6 ps at ``output2296/A`` at SS, against 320 ps.

Figures
-------

From each level's sign-off report (report.json of the release run):

========================================  ==========================  ==========================
figure                                    tsu_port                    tsu
========================================  ==========================  ==========================
setup, func SS / TT / FF                  +40.8 / +231.6 / +263.7 ps  +3.7 / +141.7 / +212.2 ps
hold, func SS / TT / FF                   +26.2 / +14.7 / +6.7 ps     +15.1 / +13.1 / +8.5 ps
setup, shift SS / TT / FF                 +992.3 / +995.3 / +996.4    +988.6 / +992.7 / +994.5
hold, shift SS / TT / FF                  +26.2 / +14.7 / +6.7 ps     +15.1 / +13.1 / +7.4 ps
static drop, VDD / VSS (limit)            0.388% / 0.340% (0.6%)      1.827% / 0.942% (2.4%)
worst drop at                             clkbuf_leaf_113_core_clk    VDD: macro g_column[3].
                                          (VDD)                       u_egress.u_ram.u_ram_high;
                                                                      VSS: g_column[3].u_port
power at TT, workload                     9.947 mW                    161.3 mW (108.1 mW of it in
                                                                      the macros and partitions)
die                                       74.034 x 59.94 um,          312.012 x 156.06 um,
                                          4,437.6 um2 (goal 4,572)    48,692.6 um2 (goal 50,110)
cell area, utilization                    2,634.0 um2, 63.88%         14,887.3 um2 and 19,997.6 um2
                                                                      of macros, 73.43%
synthesized cells; logic cells            15,498; 14,304              91,116; 84,744 own (141,960
                                                                      with the four partitions)
registers                                 3,525                       16,736
wire length, vias                         72,273 um, 169,983          650,874 um, 1,024,687
router violations, drc violations         0, 0                        0, 0
coverage, lines and branches              99.43%, 98.48%              99.32%, 98.59%
mutants, all and control                  27 of 30, 15 of 20          26 of 30, 17 of 20
throughput (bits per cycle per port)      100                         100
timed endpoints, exceptions               14,482, 11                  73,775, 11
========================================  ==========================  ==========================

The ECO stage of the top
------------------------

The routed top before the ECO stage, as the stage's opening gate read it on the extracted database:

::

    eco: before slow  setup worst slack    -14.7 ps, TNS     -75.2 ps
    eco: before slow  hold  worst slack      9.5 ps, TNS       0.0 ps
    eco: before fast  setup worst slack    170.1 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack     -0.6 ps, TNS      -0.6 ps
    eco: before failing endpoints: setup 25, hold 1
    eco: before violations: max slew 43, max capacitance 0
    eco: 26 violations against the cells' limits, 0 of them slew

The 43 slew pins are over the flow's 256 ps (a 20% margin) and under the cells' limits. The first round added 217 cells, resized 17 and rerouted 453 nets; judged after it at the cells' limits, two slew violations remained, and the second round added 8 cells, resized 1 and rerouted 17 nets:

::

    eco: after slow  setup worst slack      3.7 ps, TNS       0.0 ps
    eco: after slow  hold  worst slack     15.1 ps, TNS       0.0 ps
    eco: after fast  setup worst slack    211.1 ps, TNS       0.0 ps
    eco: after fast  hold  worst slack      7.2 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 0, hold 0
    eco: after violations: max slew 0, max capacitance 0
    eco: round 2 ends
    eco: 0 violations against the cells' limits, 0 of them slew
    eco: cells added 225, resized 18, moved 0, removed 0, nets rerouted 467, router DRC count 0
    eco: 2 rounds

The partition's ECO stage found nothing to repair (setup +40.8 ps at SS, hold +6.7 ps at FF, no slew or capacitance violation).

The build of the top before its ECO stage, from the make log: the tree step kept hold repair off 2,237 input pin nets and port buffer outputs, and its hold repair added 4,197 and then 774 cells and stopped after round 3, which gained nothing; global route found 460 endpoints with setup violations before its repair, and its hold repair stopped after round 3.

Own checks
----------

``make signoff`` ran ``make own-checks`` on the final databases of both levels (build/logs/own_checks.log), with status 0: every check passed and every failure demonstration failed as it should. Flat timing of the top with the partitions' netlists linked, at the worst clock of each group:

=====================  =============  =============  =============  =============
mode and clock         setup SS       hold SS        setup FF       hold FF
=====================  =============  =============  =============  =============
func, core_clk         +3.7 ps        +14.8 ps       +208.5 ps      +4.8 ps
func, rx_clk0-3        +226.6 ps      +27.2 ps       +474.7 ps      +7.8 ps
func, tx_clk           +266.3 ps      +26.2 ps       +646.0 ps      +7.6 ps
shift, scan_clk        +870.4 ps      +23.9 ps       +930.9 ps      +3.8 ps
=====================  =============  =============  =============  =============

The worst flat hold at FF is ``its2_ts[39]`` in ``func`` (+4.8 ps) and ``g_column[0].u_egress.in_data[8]`` in ``shift`` (+3.8 ps).

Clock report of the top (func; the shift figures of the gates follow):

=================================  ==========================  ==========================
figure                             SS                          FF
=================================  ==========================  ==========================
core_clk insertion, 16,752 sinks   396.4 ps, mean 367.3 ps     242.5 ps, mean 221.6 ps
core_clk skew, top and boundary    65.4 ps                     47.4 ps
rx_clk0-3 insertion and skew       158.2 to 158.4 ps, 16.4 ps  95.9 to 96.0 ps, 11.3 ps
tx_clk insertion and skew          216.1 ps, 22.3 ps           135.2 ps, 15.7 ps
north port registers               24.0 ps from 371.5 ps       15.0 ps from 226.4 ps
gate enables, func                 setup 505.7, hold 351.1 ps  setup 695.1, hold 209.9 ps
gate enables, shift                setup 9,505.7, hold 351.1   setup 9,695.1, hold 209.9 ps
=================================  ==========================  ==========================

The gate figures are the least of the five gates. The partition's report: ``core_clk`` 145.8 ps at SS (skew 11.7 ps) and 93.9 ps at FF (11.4 ps); ``rx_clk`` 138.7 and 84.7 ps; ``tx_clk`` 147.9 and 91.1 ps; rx input registers within 2.3 ps and tx output registers within 3.9 ps of their means at SS.

Utilization 63.88% in the partition (target 62% or more); channels 3.918 to 4.014 um between partitions, 2.010 and 2.016 um at the edges, 4.320 um south (target 10 um at most); SLVT 0.25% of the partition's cells and 0.62% of the top's by count (target 32% at most). The scan shift simulation shifted the partition's 10 chains (3,469 flops, up to 379) and the top's 82 chains (30,610 flops, up to 399) through and back. The four-state reset simulation passed, with 0 unknown or wrong samples after the release.

Hand-off set and model check
----------------------------

``make handoff RUN=rel1.0`` ran in the release clone after ``make signoff`` and took 1,168 s. It wrote 16 files for each level and ``build/handoff/MANIFEST.tsv``, which names run rel1.0 and commit 64e9d84 with a clean tree for all 32 files:

* ``tsu_port``: ``tsu_port.gds``, ``tsu_port.lef``, ``tsu_port_slow.lib``, ``tsu_port_typical.lib``, ``tsu_port_fast.lib``, ``tsu_port.v``, ``tsu_port_physical.v``, ``tsu_port.spef``, ``tsu_port_func.sdc``, ``tsu_port_shift.sdc``, ``tsu_port_scan.txt``, ``tsu_port_scan_order.tsv``, ``tsu_port_clock_report_slow.log``, ``tsu_port_clock_report_fast.log``, ``tsu_port_pins.tsv``, ``tsu_port_supply.tsv``.
* ``tsu``: ``tsu.gds``, ``tsu.lef``, ``tsu_slow.lib``, ``tsu_typical.lib``, ``tsu_fast.lib``, ``tsu.v``, ``tsu_physical.v``, ``tsu.spef``, ``tsu_func.sdc``, ``tsu_shift.sdc``, ``tsu_scan.txt``, ``tsu_scan_order.tsv``, ``tsu_clock_report_slow.log``, ``tsu_clock_report_fast.log``, ``tsu_pins.tsv``, ``tsu_supply.tsv``.

The top's scan file gives 82 chains and 30,610 flops, the longest 399, so that a load takes 3.99 us at 100 MHz; the partition's gives 10 chains and 3,469 flops, the longest 379. The clock reports in the set repeat the own checks' figures (``core_clk`` at the top 396.4 ps at most and 65.4 ps of skew at SS).

``make model-check`` then compared the top's Liberty views with flat timing of the routed top and passed at SS and FF. The worst errors, model less flat, against a tolerance of 0.5% of each clock's period (5.0 ps on ``core_clk``, 6.4 ps on ``rx_clk`` and ``tx_clk``, 50 ps on ``scan_clk``):

::

    CHECK slow/egress_inputs PASS 1928 arcs on core_clk, worst setup +0.0 ps, hold -0.0 ps
    CHECK slow/egress_ready PASS 4 arcs on core_clk, worst clock_to_output -0.6 ps at eg0_ready
    CHECK slow/ingress_timestamps PASS 388 arcs on core_clk, worst clock_to_output -1.3 ps at its2_ts[25]
    CHECK slow/receive PASS 1312 arcs on rx_clk, worst setup -0.9 ps at rx3_data[32], hold -1.6 ps at rx0_data[46]
    CHECK slow/transmit PASS 576 arcs on tx_clk, worst clock_to_output +0.4 ps at tx3_data[28]
    CHECK slow/tod_sync PASS 2 arcs on core_clk, worst setup +0.0 ps, hold +0.0 ps
    CHECK slow/scan PASS 248 arcs on scan_clk, worst setup -9.7 ps, hold -11.8 ps, clock_to_output -1.6 ps
    CHECK fast/egress_ready PASS ... -0.5 ps;  fast/ingress_timestamps PASS ... -1.1 ps
    CHECK fast/receive PASS ... setup -0.5 ps, hold -0.8 ps;  fast/transmit PASS ... -0.5 ps
    CHECK fast/scan PASS ... setup +9.1 ps, hold -10.1 ps, clock_to_output -2.2 ps

(The lines are shortened; the egress inputs and ``tod_sync`` also pass at FF with 0.0 ps.) ``make model-check-fails`` ran the same check on views written with a driving cell, and it failed as it should: egress inputs setup +7.8 ps and hold -7.4 ps, egress ready +5.6 ps, ingress timestamps +5.7 ps and transmit outputs +13.1 ps at SS. ``make partition-slews-fails`` failed as it should on a view without clock pins.

The centre corridor
-------------------

``scripts/corridor_usage.tcl`` ran on the release's tree database (``build/tsu/cts.odb``, openroad with 2 threads, beside the top's sign-off). It routes the top globally with the flow's layer adjustments (M2 0.45, M3 0.40, M4 0.30, M5 to M7 0.20; no overflow) and counts the guides across each cut of the north band against three quarters of the horizontal tracks:

::

    CORRIDOR x   96.1 um: 3326 of 4294 horizontal tracks, 77.5%
    CORRIDOR x  117.1 um: 2591 of 4294 horizontal tracks, 60.3%
    CORRIDOR x  156.1 um: 2437 of 4294 horizontal tracks, 56.8%
    CORRIDOR x  195.1 um: 2388 of 4294 horizontal tracks, 55.6%
    CORRIDOR x  215.1 um: 2539 of 4294 horizontal tracks, 59.1%
    CORRIDOR worst 77.5% (plan: about 70%)

The figure is r17's again, and the ``corridor`` row of ``signoff/pending`` stays open, now naming this run.

Layout
------

``images/tsu_routed_rel1.0.png`` is the routed top of this run.
