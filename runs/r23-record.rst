r23: area recovery in the top, record run to the ECO stage
===========================================================

Run r23 is ``make signoff`` at commit 30ea932 on a build folder that held the release run's files, so that the partition's stages (unchanged since 64e9d84) were reused and the top was rebuilt from synthesis. It carries the two RTL changes of commits 69b1416 (``tsu_cfg``) and 96701e0 (``tsu_egress``) and the flow changes of 30ea932: the shift budgets on the functional ports in the flow's constraints, the macros clocked with the registers that write them, the scan chains restitched by clock leaf after the tree, and no dummy loads in the tree builder. The top ran with 8 threads (12 in detailed route).

The run reached the top's ECO stage and stopped there twice, so it has no sign-off of the top. The partition's sign-off passed beside it (``SIGNOFF PASS tsu_port: 27 passed``, with ``--record``, on the release's partition databases).

Stage times
-----------

=========================================  ============
stage                                      ends (UTC)
=========================================  ============
top synthesis (from 01:30)                 01:34
floorplan and placement                    01:45
clock tree and repair                      02:03
global route and repair                    02:20
detailed route (25,909 violations to 0)    02:46
GDS and final report                       02:51
ECO stage, first attempt                   02:55, stopped by an error (below)
ECO stage, second attempt                  04:30, stopped with 10 router violations
=========================================  ============

The first attempt stopped when the ECO stage read the constraints a second time. With the shift budgets, the top's rx ports carry input delays with reference pins on two clocks, and the clock-arrival helper refuses to replace them::

    Error: tsu_func.sdc, 84 rx0_am_slip already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Commit fc568e2 restores the flow's slew target by itself instead of reading the constraints again. The second attempt repaired round 1 and then could not clear ten router violations by rerouting their own nets::

    eco: cells added 130, resized 7, moved 0, removed 0
    eco: rerouting 270 nets, 140 of them had wires
    eco: no access point on 1 pins, rerouting their nets as well
    eco: reroute round 1: 10 violations name 9 nets, rerouting them
    eco: reroute round 1 left 10 violations, no fewer than 10; stopping
    eco: router DRC count 10

They are three M3 spacings to VSS straps and two M2 shorts near the north edge (x 136 to 223 um, y 146 to 154 um), three end-of-line keep-outs at a ``u_cfg`` flop's pin and two V4 cut spacings. Commit c113587 lets the stage reroute the signal nets of every cell within 1 um and then 2 um of the violations before it gives up. A third attempt with it started at 04:32 and had not ended when this record was written.

The main flow before the ECO stage
----------------------------------

The ECO stage's own timing of the routed top, with the flow's extraction at both corners:

======================================  =======================  ======================
figure                                  rel1.0                   r23
======================================  =======================  ======================
setup, SS                               -14.7 ps, 25 endpoints   -6.4 ps, 4 endpoints
setup TNS, SS                           -75.2 ps                 -11.8 ps
hold, FF (both modes)                   -0.6 ps, 1 endpoint      +2.4 ps, none
hold, SS                                +9.5 ps                  +3.1 ps
pins over the flow's 256 ps slew        43                       50
======================================  =======================  ======================

The main flow now leaves no hold endpoint to the ECO stage, and four setup endpoints against 25. It does not close the top alone.

Area
----

The top's own cells, counted by ``scripts/cell_growth.tcl`` (tap, fill and decap cells, partitions and macros left out):

==================================  ===================  ===================
stage                               rel1.0 (r21)         r23
==================================  ===================  ===================
synthesis                           91,116, 12,389.6     88,838, 12,122.0
clock tree cells                    4,035, 583.0         2,328, 433.8
hold cells after the tree           4,971, 507.2         2,875, 293.3
hold cells added at global route    225, 16.3            920, 67.0
routed, before the ECO stage        14,865.4 um2         14,299.1 um2
==================================  ===================  ===================

The routed top's own area is 566.3 um2 (3.8%) below rel1.0's at the same stage. The target of release 1.1, 13,398 um2 at sign-off, is 10% below rel1.0 and is not met. The synthesized area fell by 267.6 um2, more than the 101.3 um2 that the two RTL changes save in the units alone (run r20's script on the new RTL: ``tsu_cfg`` 1,813.26 to 1,784.52 um2, the egress columns 72.6 um2 together).

The unit table again, with ``scripts/unit_synth.sh`` on the RTL of this run (figures of r20 beside it, um2 at the top's synthesis settings):

===========================  ==========  ==========
unit                         r20         r23
===========================  ==========  ==========
``tsu_cfg``                  1,813.26    1,784.52
``tsu_egress``, PORT 0       2,506.16    2,458.07
``tsu_egress``, PORT 1 to 3  2,159.71    2,151.56 each
other units                  unchanged   unchanged
units' sum                   12,341.87   12,240.60
top's own, synthesized flat  12,389.65   12,121.97
===========================  ==========  ==========

The scan restitch moved 14,325 scan inputs and lengthened the chains by 13%::

    cts_post: restitched 42 scan chains by clock leaf, 14325 scan inputs moved, 0 idle buffers removed
    cts_post: scan chains 30365 um long between flops, 26875 um before

Hold repair after the tree met 2,029 failing endpoints (rel1.0: 4,194):

::

    repair_limit: hold round 1: worst -77.0 to -17.3 ps, TNS -48156.2 to -1656.0 ps, failing endpoints 1531 to 340, buffers and delay cells +2157
    repair_limit: hold round 2: worst -17.3 to 2.6 ps, TNS -1656.0 to 0.0 ps, failing endpoints 340 to 0, buffers and delay cells +718

Hold cells after the tree, traced by ``scripts/hold_cells.tcl`` to the endpoints they serve (tree databases, fast corner, placement parasitics):

==========================================  =================  =================
group                                       rel1.0 (r21)       r23
==========================================  =================  =================
north input registers                       1,845, 188.3 um2   1,862, 190.0 um2
macro pins                                  444, 45.3 um2      224, 22.9 um2
registers in the band, D pins               35, 3.6 um2        65, 6.6 um2
scan inputs                                 2,644, 269.7 um2   722, 73.6 um2
other                                       3                  2
==========================================  =================  =================

The scan restitch and the macro feed took the two groups they aimed at down by 73% and 50%. The north input registers did not move: their hold comes from the port budgets and from the column-0 tap, which is early at SS and late at FF (run r22), and neither was changed.

Clock tree
----------

The tree step's own report (placement parasitics, SS), without the dummy loads:

::

    cts_post: REPORT top                sinks 16749 insertion min  491.3 mean  522.8 max  542.0 skew   50.7 ps
    cts_post: REPORT north port registers within 16.2 ps of their mean

At the same step r22 read 54.8 ps and 15.1 ps with the dummy loads, and rel1.0 66.7 ps and 14.4 ps. The skew at sign-off was not measured in r23. The macros were fed at the levels that put them within 0.2 to 8.3 ps of the mean arrival of the 81 registers that write each of them.

Corridor
--------

``scripts/corridor_usage.tcl`` on r23's tree database (openroad, 2 threads):

::

    CORRIDOR x   96.1 um: 3258 of 4294 horizontal tracks, 75.9%
    CORRIDOR x  117.1 um: 2480 of 4294 horizontal tracks, 57.8%
    CORRIDOR worst 75.9% (plan: about 70%)

rel1.0 read 77.5% at the same cut. The target of about 70% is not met.

Equivalence of the rewritten units
----------------------------------

``scripts/equiv_unit.sh`` on the main line against 64e9d84, combinational, registers matched by name::

    EQUIV PASS tsu_cfg (comb, ref 64e9d84): 5116 equivalent points, 81 registers matched by name, 238 s
    EQUIV PASS tsu_egress (comb, ref 64e9d84, PORT=0): 7293 equivalent points, 155 registers matched by name, 96 s
    EQUIV PASS tsu_egress (comb, ref 64e9d84, PORT=1): 7278 equivalent points, 152 registers matched by name, 105 s
    EQUIV PASS tsu_egress (comb, ref 64e9d84, PORT=2): 7278 equivalent points, 152 registers matched by name, 101 s
    EQUIV PASS tsu_egress (comb, ref 64e9d84, PORT=3): 7278 equivalent points, 152 registers matched by name, 114 s

``scripts/equiv_unit_fails.sh`` changes the Terminate code in a copy of ``tsu_fcs`` by one bit and passes only when the check fails::

    EQUIV FAIL tsu_fcs (comb, ref 64e9d84): 101 of 778 points unproven (43 s, ...)
    equiv_unit_fails: PASS, the check failed on the mutant as it should

The function checks of the top on the same RTL (``signoff run signoff/tsu.toml --only lock,design,bench,coverage,mutants``) passed: lines 99.32%, branches 98.60%, mutants 26 of 30 and 17 of 20, throughput 100 bits per cycle. CI passed at ed4296c from a fresh clone in 932 s beside this run's ECO stage.

Held back
---------

Two changes that save area are kept off the main line:

- A ``tsu_fcs`` rewrite with four matrix multiplies instead of six saves 60.5 um2 a column (683.18 to 622.70 um2) and passes the locked bench. Its stages move, and no sequential proof of it has been decided: the stage-2 matrix identity and the induction's base cases up to length 2 are proved, and the induction step was undecided in every engine tried.
- A ``tsu_egress`` seconds check without subtractors saves 267.9 um2 over the four columns and is proved equal to the 1.0 RTL. A variant of it left a new survivor on the locked bench (``tsu_egress.sv:121``, ``column_tod[53]`` stuck at 0 in the -1 s and -2 s checks). Only a port 3 bench run that steps ToD back across a 64-second boundary with a frame in flight would catch it, so the bench lock must be renewed with such a run first.

What was not checked
--------------------

The top has no routed database without violations, no sign-off, no own checks and no power figure from this run. The slack, hold and slew figures above are the ECO stage's, not sign-off's. The ECO stage's count of repaired endpoints is that of its first round only.

``images/tsu_units_r23_routed.png`` is the routed top before the ECO stage, drawn by unit.
