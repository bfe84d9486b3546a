r25: record run of the 1.1 stage inputs, stopped in the top's ECO stage
======================================================================

Run r25 is ``make signoff`` on an empty build folder, on a new machine of 15 cores and 48 GB, in two parts:

* at commit 6c52ead, from 08:07:34 UTC on 2026-12-23: both levels built from synthesis, the partition signed off, and the top's ECO stage stopped by hand at 10:51 in its third reroute round, when the cell moves of that commit had left the router's ten violations as they were;
* at commit 1fcb7c2, from 10:51:52 UTC: only the ECO stages and what follows reran, since that commit changes ``flow/common/eco.tcl`` alone. The partition's ECO stage found nothing to repair, its sign-off passed again, and the top's ECO stage stopped at 12:04 with the same ten router violations.

The top therefore has no sign-off at these stage inputs. A trial on the failed database found the cause (below), and commit 02862c9 mends it in the ECO stage. The stages ran with the Makefile's thread counts (the top with 8 threads, 12 in detailed route and in the ECO stage). A clone of 6c52ead that ran ``make signoff RELEASE=1`` beside the first part until 10:51 was stopped with it and is not recorded.

Stage times
-----------

From the files' times in the build folder and the make logs:

=========  ================================================  ====================
level      stage                                             ends (UTC)
=========  ================================================  ====================
tsu_port   synthesis                                         08:08
tsu_port   floorplan and placement                           08:10
tsu_port   clock tree and repair                             08:11
tsu_port   global route and repair                           08:13
tsu_port   detailed route and GDS                            08:21
tsu_port   ECO stage (nothing to repair), views              08:22
tsu        synthesis                                         08:25
tsu        floorplan and placement                           08:35
tsu        clock tree and repair                             08:47
tsu        global route and repair                           09:01
tsu        detailed route                                    09:25
tsu        GDS and final report                              09:29
tsu        ECO stage at 6c52ead, stopped by hand             10:51
tsu        ECO stage at 1fcb7c2, stopped with 10 violations  12:04
=========  ================================================  ====================

From the end of its synthesis to its GDS before the ECO stage the top took 64 minutes on this machine (rel1.0: 67 minutes), its detailed route 25 (rel1.0: 28).

Verdicts
--------

The partition's sign-off (``-j 6 --record``), in both parts, from build/logs/signoff_tsu_port.log:

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The record check does not apply under ``--record``; the partition's rows of ``runs/signoff.csv`` came out unchanged. The top was not signed off.

The main flow before the ECO stage
----------------------------------

The ECO stage's opening gate on the routed top (the flow's extraction at both corners) read, in both parts, the same lines as run r23:

::

    eco: before slow  setup worst slack     -6.4 ps, TNS     -11.8 ps
    eco: before slow  hold  worst slack      3.1 ps, TNS       0.0 ps
    eco: before fast  setup worst slack    203.7 ps, TNS       0.0 ps
    eco: before fast  hold  worst slack      2.4 ps, TNS       0.0 ps
    eco: before failing endpoints: setup 4, hold 0
    eco: before violations: max slew 50, max capacitance 0

The main flow leaves four setup endpoints at SS and no hold endpoint at either corner to the ECO stage (rel1.0: 25 and 1). The aim of +20 ps at SS from the main flow is not met. The tree step's hold repair read as in r23 (``failing endpoints 1531 to 340, buffers and delay cells +2157``, then ``340 to 0, +718``), and its clock report gave 50.7 ps of skew at the tree step and the north port registers within 16.2 ps of their mean.

The ECO stage
-------------

Both parts repaired the same round and routed it with the same result. At 1fcb7c2:

::

    eco: round 1
    eco: cells added 130, resized 7, moved 0, removed 0
    eco: rerouting 270 nets, 140 of them had wires
    eco: no access point on 1 pins, rerouting their nets as well
    eco: reroute round 1: 10 violations name 9 nets, rerouting them
    eco: 10 violations stay; reroute round 2 destroys the wires of all 99742 signal nets and routes them again
    eco: reroute round 2 left 10 violations, no fewer than 10; stopping
    eco: router DRC count 10
    Error: eco.tcl, 471 eco: detailed route ended with 10 violations or unrouted nets

The whole reroute was real: its first iteration left 26,211 violations, which fell to 3,047, 2,196, 123 and 14 and then stayed at 10 through iteration 64. The first part (6c52ead) had moved 7 of the 8 cells of the round that lay at the violations (up to 5.8 um) and rerouted the 514 nets within 1 um of them, with the same ten violations after each step. The ten are r23's, at the same coordinates: M3 spacing between a signal wire and the VSS via stacks under the M5 straps at (136.28, 148.5) and (217.28, 153.4 and 153.9) um, M2 shorts at (222.0, 146.8) and (223.2, 153.1) um, three end-of-line keep-outs at ``u_cfg.commit_code[0][6]`` against ``net18086``, and V4 cut spacings on ``net2484`` and ``net17988``. The ``no access point`` line is DRT-1231 on ``g_column[2].u_egress.u_fcs.out_data[9]$_DFF_P_/SI``, a pin of a cell that the round did not change.

Each violation lies at a hold buffer that the round placed in the north band (``hold18055``, ``hold18039``, ``hold18046``, ``hold18034``, ``hold18091``, ``hold18043``, ``hold18087``, all HB4xp67), found by listing the cells within 1 um of each violation on the routed database and on the failed one.

Cause
-----

A trial read the failed database (``eco/6_1_fill-failed.odb``) in a new openroad session with 12 threads, computed every access point again with ``pin_access`` and ran ``detailed_route`` with the ECO stage's arguments:

::

    exp1: pin_access
    [INFO DRT-0078]   Complete 3310 pins.
    [INFO DRT-0084]   Complete 61264 groups.
    exp1: detailed_route
    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 0.
    exp1: violations 0

It took 7 minutes. The same placement and wires that the ECO stage's router could not clear read no violation there. The flow's global route step runs ``pin_access`` before it routes, and the database keeps those access points; the ECO stage never ran it, so the router reused access points that the round's new cells beside them had made invalid, and no reroute changed them. Commit 02862c9 runs ``pin_access`` in every round of the ECO stage, with the flow's arguments, before the round's global route ends. The trial does not separate the new session from the new access points, and its database was not written, fill-inserted or signed off, so the fix is proved only by a run of the stage.

Area
----

``scripts/cell_growth.tcl`` on r25's databases (tap, fill and decap cells, partitions and macros left out; the last row is the failed ECO database, routed but not clean):

======================  =====================
stage                   cells, um2
======================  =====================
synthesis               88,838, 12,122.0
floorplan (scan flops)  89,393, 13,365.9
placement               90,029, 13,486.9
clock tree, repaired    95,361, 14,225.3
global route            96,358, 14,299.1
routed                  96,358, 14,299.1
ECO round 1             96,488, 14,311.2
======================  =====================

Every stage gives r23's figures (runs/r23-record.rst and, for floorplan and placement, runs/r24-trial.rst), built on another machine with the same thread counts. With the ECO round, the top's own cells come to 14,311.2 um2, 3.9% below rel1.0's 14,887.3 um2 and 913 um2 over the target of 13,398 um2.

Corridor
--------

``scripts/corridor_usage.tcl`` on r25's tree database (openroad, 2 threads):

::

    CORRIDOR x   96.1 um: 3258 of 4294 horizontal tracks, 75.9%
    CORRIDOR x  117.1 um: 2480 of 4294 horizontal tracks, 57.8%
    CORRIDOR x  156.1 um: 2399 of 4294 horizontal tracks, 55.9%
    CORRIDOR x  195.1 um: 2463 of 4294 horizontal tracks, 57.4%
    CORRIDOR x  215.1 um: 2537 of 4294 horizontal tracks, 59.1%
    CORRIDOR worst 75.9% (plan: about 70%)

As in r23; the target of about 70% is not met.

Picture
-------

``images/tsu_units_r25_place.png``: the placed top (``base/3_place.odb``) with each unit's cells in its own colour, by ``scripts/unit_picture.tcl``, with the corridor's cut at x = 96.1 um. Column 0's egress logic and ``tsu_cfg`` fill the band west of the cut, and 29.5% of the placement's repair buffers lie west of it.

What was not run
----------------

The top's sign-off, its own checks, power, the clock report after routing and the worst setup paths at sign-off were not run at these stage inputs. The fix of commit 02862c9 was started as ``make signoff`` at 12:44 UTC (run r26), from the routed databases of this run.
