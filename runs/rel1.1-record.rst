Release 1.1: one make signoff RELEASE=1 from a fresh clone
==========================================================

Run rel1.1 is the release run of release 1.1. It was a fresh clone of commit 0c67e36 with an empty build folder, on a machine of 15 cores and 48 GB that had just been set up (no build folder of an earlier run was on it), and one command:

::

    make signoff RELEASE=1

It started at 21:50:59 UTC on 2026-12-23 and ended at 01:48:53 UTC on 2026-12-24, with exit status 0. The make log's last line reads:

::

    signoff: finished 2026-12-24 01:48:53 UTC, wall time 237 minutes

Run r29, ``make signoff`` (``--record``) of the same commit in another checkout with its own empty build folder, started two seconds later and ran beside it the whole time (runs/r29-record.rst), so every stage shared the machine with its twin: the wall time is longer than on an idle machine (rel1.0: 213 minutes, partly shared with CI). Every stage keeps its fixed thread count; the two builds' tap trim, repair and ECO-stage lines read the same figures (runs/r29-record.rst compares them).

``make handoff RUN=rel1.1`` and ``make model-check`` ran afterwards in the same clone (below). Nothing was built by hand, resumed or copied from an earlier run. The stage stamps were all new, so every stage ran.

The lock
--------

The clone stood in a folder of its own, where sign-off found no lock to compare with, and the partition's sign-off, which ran first, reads the lock check as not applicable, with nothing compared. Before the top's sign-off started, the lock was made reachable from the clone (a link beside it, outside the repository), and the top's whole sign-off under ``--release`` reads ``PASS lock 3 of 3 items passed``. The lock compares the project's files, which both levels share. After the run, ``signoff run signoff/tsu_port.toml --only lock`` in the clone (its own ``--out``) read ``PASS lock 3 of 3 items passed`` (SIGNOFF PARTIAL, as ``--only`` gives; ``--release`` refuses ``--only``). The partition's release verdict therefore counts 27 checks and not 28 as in rel1.0.

Stage times
-----------

From the files' times in the build folder and the make log:

=========  ================================================  ====================
level      stage                                             ends (UTC)
=========  ================================================  ====================
tsu_port   synthesis                                         21:51:29
tsu_port   floorplan and placement                           21:54:31
tsu_port   clock tree and repair                             21:55:39
tsu_port   global route and repair                           21:58:40
tsu_port   detailed route, GDS                               22:12:55
tsu_port   ECO stage (nothing to repair), views              22:14:28
tsu_port   whole sign-off, beside the top's build            22:26:09
tsu        synthesis                                         22:19:07
tsu        floorplan and placement                           22:32:49
tsu        clock tree and repair                             22:48:44
tsu        global route, tap trim and repair                 23:13:25
tsu        detailed route (0 violations at the end)          23:53:55
tsu        routed database and extraction                    00:00:15
tsu        ECO stage, one round ("done in 55 minutes")       01:00:08
tsu        own checks of both levels, from 01:00:08          01:15:15
tsu        whole sign-off, beside the own checks             01:48:53
=========  ================================================  ====================

The stages that bind are the top's global route (25 minutes, of which setup repair to the 20 ps margin took 487 s), its detailed route (40 minutes, at twelve threads beside the twin's twelve), its ECO stage (60 minutes from the routed files to the final ones) and its sign-off (49 minutes).

Verdicts
--------

The partition's sign-off (``-j 6 --release``), from build/logs/signoff_tsu_port.log:

::

    PASS  mutants      2 of 2 items passed, 700 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tsu_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's sign-off (``-j 12 --release``), from build/logs/signoff_tsu.log:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  lvs          7 of 7 items passed, 701 s
    PASS  ir           2 of 2 items passed, 803 s
    PASS  routing      5 of 5 items passed, 909 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  drc          3 of 3 items passed, 1406 s
    PASS  rtl          7 of 7 items passed, 1845 s
    PASS  exceptions   3 of 3 items passed, 2897 s
    PASS  clocks       10 of 10 items passed, 2898 s
    PASS  constrained  19 of 19 items passed, 2903 s
    PASS  sdc          26 of 26 items passed, 2904 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed as well (size, placement, grid, bench, design, structure, crossings, equiv, coverage, gatesim, macros, power, electrical, parasitics, corners, slack). The electrical check's worst slew is 268.2 ps at ``output2503/A`` at SS, against 320 ps. The release bars compared the figures with ``runs/signoff.csv`` of the release commit, which holds run r27's (the ECO stage's 10 ps hold margin, before d8715c4); each lies within its 2%, setup slack the nearest: ``setup_slack_ns 0.026116, recorded as 0.006951 (within 0.02)``.

Figures
-------

From each level's sign-off report (report.json of the release run), with rel1.0's beside the rows that moved:

========================================  ==========================  ==========================  ==========================
figure                                    tsu_port (as rel1.0)        tsu, rel1.1                 tsu, rel1.0
========================================  ==========================  ==========================  ==========================
setup, func SS / TT / FF                  +40.8 / +231.6 / +263.7 ps  +26.1 / +146.4 / +209.6 ps  +3.7 / +141.7 / +212.2 ps
hold, func SS / TT / FF                   +26.2 / +14.7 / +6.7 ps     +13.4 / +11.5 / +4.9 ps     +15.1 / +13.1 / +8.5 ps
setup, shift SS / TT / FF                 +992.3 / +995.3 / +996.4    +984.9 / +990.2 / +992.7    +988.6 / +992.7 / +994.5
hold, shift SS / TT / FF                  +26.2 / +14.7 / +6.7 ps     +13.4 / +11.5 / +4.9 ps     +15.1 / +13.1 / +7.4 ps
static drop, VDD / VSS (limit 0.6%,       0.388% / 0.340%             1.825% / 0.942%             1.827% / 0.942%
2.4%)
power at TT, workload                     9.947 mW                    158.1 mW (108.1 mW in the   161.3 mW (108.1 mW)
                                                                      macros and partitions)
die                                       74.034 x 59.94 um           312.012 x 156.06 um         the same
top's own cell area                       2,634.0 um2                 14,303.2 um2                14,887.3 um2
utilization                               63.88%                      72.20%                      73.43%
synthesized cells; logic cells            15,498; 14,304              88,838; 82,726              91,116; 84,744
registers                                 3,525                       16,733                      16,736
wire length, vias                         72,273 um, 169,983          643,229 um, 979,880         650,874 um, 1,024,687
router violations, drc violations         0, 0                        0, 0                        0, 0
worst slew (limit 320 ps)                 (as rel1.0)                 268.2 ps                    255.6 ps
coverage, lines and branches              99.43%, 98.48%              99.32%, 98.60%              99.32%, 98.59%
mutants, all and control                  27 of 30, 15 of 20          26 of 30, 17 of 20          26 of 30, 17 of 20
throughput (bits per cycle per port)      100                         100                         100
timed endpoints, exceptions               14,482, 11                  73,763, 11                  73,775, 11
========================================  ==========================  ==========================  ==========================

The partition's figures equal rel1.0's: its stage inputs have not changed since 1.0.

The main flow and the ECO stage
-------------------------------

At global route, the tap trim measured every ``core_clk`` tap and partition drop and brought the spread of their means from 39.9 to 16.9 ps (4 pads added, 1 removed)::

    tap_trim: after  spread of the means 16.9 ps (526.8 to 543.7)
    tap_trim: 4 pads added, 1 removed

Setup repair to 20 ps found 807 endpoints, inserted 121 buffers and swapped pins on 46 instances in 487 s; hold repair followed. The routed top, before the ECO stage, as the stage's opening gate read it on the extracted database::

    eco: before slow  hold  worst slack     11.6 ps, TNS       0.0 ps
    eco: before fast  setup worst slack    206.0 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack     -3.5 ps, TNS     -14.0 ps
    eco: before failing endpoints: setup 0, hold 7

The main flow closes setup at both corners (+27.7 ps at SS, the same as r27) and leaves 7 hold endpoints at FF (-3.5 ps, write data into port 0's macros) to the ECO stage. The stage repaired hold to its 6 ps margin, which took in 31 endpoints, the 7 failing ones among them, in one round::

    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    eco: cells added 55, resized 6, moved 0, removed 0, nets rerouted 114, router DRC count 0
    eco: after slow  setup worst slack     24.5 ps, TNS       0.0 ps
    eco: after slow  hold  worst slack     13.4 ps, TNS       0.0 ps
    eco: after fast  setup worst slack    208.7 ps, TNS       0.0 ps
    eco: after fast  hold  worst slack      4.9 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 0, hold 0
    eco: 1 rounds
    eco: done in 55 minutes

rel1.0's ECO stage repaired 25 setup and 1 hold endpoint in two rounds (225 cells); r27's, with the 10 ps margin, 177 endpoints (177 cells) and lost 20 ps of setup.

What limits setup at SS
-----------------------

The ten worst ``core_clk`` setup paths at SS on the release's final databases, read in flat timing of both netlists with sign-off's Liberty and the routed parasitics (a study script that repeats ``scripts/flat_timing.tcl`` up to its constraints and then lists the paths; not committed):

::

    PATH  1 slack    24.5  eg3_valid -> g_column[3].u_egress.in_data[124]$_SDFF_PN0_/D
    PATH  2 slack    24.9  eg3_valid -> g_column[3].u_egress.in_data[127]$_SDFF_PN0_/D
    PATH  3 slack    27.4  g_column[2].u_egress.input_discard_low$_DFF_P_/QN -> g_column[2].u_egress.u_extract.hdr_cf[9]$_DFFE_PP_/D
    PATH  4 slack    27.5  g_column[2].u_egress.input_discard_low$_DFF_P_/QN -> g_column[2].u_egress.u_extract.hdr_cf[18]$_DFFE_PP_/D
    PATH  5 slack    27.6  eg3_valid -> g_column[3].u_egress.in_data[87]$_SDFF_PN0_/D
    PATH  6 slack    27.6  g_column[2].u_egress.input_discard_low$_DFF_P_/QN -> g_column[2].u_egress.u_extract.hdr_cf[17]$_DFFE_PP_/D
    PATH  7 slack    28.0  g_column[2].u_egress.input_discard_low$_DFF_P_/QN -> g_column[2].u_egress.u_extract.hdr_cf[16]$_DFFE_PP_/D
    PATH  8 slack    28.0  eg0_valid -> g_column[0].u_egress.in_data[46]$_SDFF_PN0_/D
    PATH  9 slack    28.6  g_column[2].u_egress.input_discard_low$_DFF_P_/QN -> g_column[2].u_egress.u_extract.hdr_cf[10]$_DFFE_PP_/D
    PATH 10 slack    28.8  eg0_valid -> g_column[0].u_egress.in_data[102]$_SDFF_PN0_/D

Five are egress inputs, whose budget the specification refers to the partition's copy register of the port: on the worst path that reference is clocked at 402.7 ps (partition 3's leaf) and the capturing input register at 336.7 ps (gate3's column-3 tap, with its trim pad), both at SS with derates. The port budgets with their reference, which stay as the specification has them, limit setup. The other five run inside column 2, from the input discard flag through the extractor's correctionField capture. The sign-off reads +26.1 ps at SS on its own timing of the top with the partition views; the flat figure is +24.5 ps. The aim of +20 ps at SS is met at sign-off and from the main flow.

Own checks
----------

``make signoff`` ran ``make own-checks`` on the final databases of both levels (build/logs/own_checks.log), with status 0: every check passed and every failure demonstration failed as it should. Flat timing of the top with the partitions' netlists linked:

=====================  =============  =============  =============  =============
mode and clock         setup SS       hold SS        setup FF       hold FF
=====================  =============  =============  =============  =============
func, core_clk         +24.5 ps       +13.4 ps       +205.8 ps      +4.9 ps
func, rx_clk0          +221.5 ps      +27.2 ps       +471.8 ps      +7.8 ps
func, tx_clk           +266.3 ps      +26.2 ps       +622.2 ps      +7.6 ps
shift, scan_clk        +876.1 ps      +9.5 ps        +936.9 ps      +0.9 ps
=====================  =============  =============  =============  =============

The flat ``shift`` hold at FF is +0.9 ps at ``u_cfg.crc[4]``'s scan input (rel1.0 +3.8 ps, r27 +2.5 ps at the same pin), against +4.9 ps in sign-off, which times the top with the partition views. It passes with almost no margin; the ECO stage repairs hold on the top's own timing, not on flat timing.

Clock report of the top (func):

=================================  ==========================  ==========================
figure                             SS                          FF
=================================  ==========================  ==========================
core_clk insertion, 16,749 sinks   389.4 ps, mean 369.8 ps     241.4 ps, mean 222.8 ps
core_clk skew, top / boundary      49.6 / 49.6 ps              39.5 / 44.3 ps
rx_clk0-3 insertion and skew       158.2 to 158.4 ps, 16.4 ps  95.9 to 96.0 ps, 11.3 ps
tx_clk insertion and skew          221.2 ps, 25.8 ps           139.3 ps, 19.1 ps
north port registers               17.3 ps from 369.1 ps       13.7 ps from 224.3 ps
gate enables, func                 setup 508.3, hold 341.2 ps  setup 697.4, hold 202.2 ps
=================================  ==========================  ==========================

rel1.0 read 396.4 ps and 65.4 ps of skew at SS, 242.5 and 47.4 ps at FF, and 24.0 ps for the north port registers. The partition's report equals rel1.0's. Utilization 63.88% in the partition; channels 2.010 to 4.320 um; SLVT 0.92% of the top's cells by count (885 of 96,385; rel1.0 0.62%). The scan shift simulation shifted the partition's 10 chains (3,469 flops) and the top's 82 chains (30,607 flops) through and back.

Hand-off set and model check
----------------------------

``make handoff RUN=rel1.1`` ran in the release clone after ``make signoff``, from 02:07:24 to 02:27:10 UTC (1,186 s), with status 0. It wrote 16 files for each level and ``build/handoff/MANIFEST.tsv``, which names run rel1.1 and commit 0c67e36 with a clean tree for all 32 files; the set is the same list of files as rel1.0's. The top's scan file gives 82 chains and 30,607 flops, the longest 399, so that a load takes 3.99 us at 100 MHz; the partition's gives 10 chains and 3,469 flops.

``make model-check`` then compared the top's Liberty views with flat timing of the routed top and passed at SS and FF (02:27:10 to 02:29:25). The worst errors, model less flat, against a tolerance of 0.5% of each clock's period (5.0 ps on ``core_clk``, 6.4 ps on ``rx_clk`` and ``tx_clk``, 50 ps on ``scan_clk``), shortened:

::

    CHECK slow/egress_inputs PASS 1928 arcs on core_clk, worst setup +0.0 ps at eg2_data[37], hold +0.0 ps at eg1_ts[9]
    CHECK slow/egress_ready PASS 4 arcs on core_clk, worst clock_to_output -0.8 ps at eg1_ready
    CHECK slow/ingress_timestamps PASS 388 arcs on core_clk, worst clock_to_output -1.6 ps at its2_ts[23]
    CHECK slow/receive PASS 1312 arcs on rx_clk, worst setup -1.9 ps at rx0_data[38], hold -2.5 ps at rx2_data[39]
    CHECK slow/transmit PASS 576 arcs on tx_clk, worst clock_to_output -1.2 ps at tx0_ctrl[2]
    CHECK slow/tod_sync PASS 2 arcs on core_clk, worst setup +0.0 ps at tod_sync, hold +0.0 ps at tod_sync
    CHECK slow/scan PASS 248 arcs on scan_clk, worst setup -15.0 ps at scan_in[76], hold +17.0 ps at scan_in[76], clock_to_output -1.5 ps at scan_out[69]
    CHECK fast/egress_inputs PASS ... setup -0.0 ps, hold -0.0 ps;  fast/egress_ready PASS ... -0.8 ps
    CHECK fast/ingress_timestamps PASS ... -1.4 ps;  fast/receive PASS ... setup -1.0 ps, hold -1.1 ps
    CHECK fast/transmit PASS ... -1.2 ps;  fast/tod_sync PASS ... +0.0 / -0.0 ps
    CHECK fast/scan PASS ... setup -11.2 ps, hold -10.0 ps, clock_to_output -2.9 ps

After it, ``make model-check-fails`` ran the same check on views written with a driving cell, and it failed as it should (egress inputs setup +9.8 ps and hold -9.9 ps, egress ready +5.3 ps, ingress timestamps +5.4 ps and transmit outputs +13.0 ps at SS), and ``make partition-slews-fails`` failed as it should on a view without clock pins.

The centre corridor
-------------------

``scripts/corridor_usage.tcl`` ran on the release's tree database (``build/tsu/cts.odb`` of the clone, openroad with 2 threads, beside the top's global route):

::

    CORRIDOR x   96.1 um: 3258 of 4294 horizontal tracks, 75.9%
    CORRIDOR x  117.1 um: 2480 of 4294 horizontal tracks, 57.8%
    CORRIDOR x  156.1 um: 2399 of 4294 horizontal tracks, 55.9%
    CORRIDOR x  195.1 um: 2463 of 4294 horizontal tracks, 57.4%
    CORRIDOR x  215.1 um: 2537 of 4294 horizontal tracks, 59.1%
    CORRIDOR worst 75.9% (plan: about 70%)

The figure is r23's and r25's again. The ``corridor`` row of ``signoff/pending`` stays open.

Targets of the release
----------------------

=============================================  ===============  ===============  ===========================
figure                                         rel1.0           rel1.1           target
=============================================  ===============  ===============  ===========================
top's own cell area (sign-off)                 14,887.3 um2     14,303.2 um2     at most 13,398 um2: missed
centre corridor                                77.5%            75.9%            at most 70%: missed
power at TT, sign-off's workload               161.3 mW         158.1 mW         at most 161.3 mW: met
setup at SS at the top, from the main flow     -14.7 ps         +27.7 ps         +20 ps aimed: met
setup at SS at the top, sign-off               +3.7 ps          +26.1 ps         0 or more: met
hold at FF at the top, sign-off, func / shift  +8.5 / +7.4 ps   +4.9 / +4.9 ps   0 or more: met, thinner
=============================================  ===============  ===============  ===========================

The area target is missed by 905 um2 (3.9% below rel1.0 against 10%). Three attempts are listed in doc/release-1.1.rst. The hold margin at FF is thinner than rel1.0's (+4.9 ps against +7.4 ps in shift), as the ECO stage's 6 ps margin chose: at 10 ps, r27 kept +3.4 ps and lost 20 ps of setup.

Layout
------

``images/tsu_routed_rel1.1.png`` is the routed top of this run (``build/tsu/final.odb`` of the clone), drawn by ``flow/common/save_image.tcl``.
