Trakai-TSU release 1.1
======================

Release 1.1 is commit 0c67e36. It recovers area in the top's own logic with the same function at the pins, and makes the top's main flow close its setup with margin. The partition ``tsu_port``, the eight delay-buffer macros, the ports, the outline (312.012 x 156.06 um) and the 24-cycle egress latency are as released in 1.0, and the bench (``tb/``, ``model/tsu_model_pkg.sv``, ``tests/cases/``) is the one locked at 1.0.

Its databases, sign-off reports and hand-off set were built from a fresh clone of that commit on an empty build folder by one ``make signoff RELEASE=1``, followed by ``make handoff RUN=rel1.1`` and ``make model-check``, from 21:51 UTC on 2026-12-23 to 01:49 UTC on 2026-12-24 (237 minutes, beside a record run of the same commit) (runs/rel1.1-record.rst). Nothing in it was built by hand, resumed by a scratch script or copied from an earlier run.

Both levels are signed off: each reads SIGNOFF PASS in a whole ``signoff run --release`` on databases that ``make`` built from the release commit alone. The own checks passed on the same databases, and the timing-model check of the top's Liberty views passed at SS and FF.

What changed and why
--------------------

Release 1.0's weakest part was the top's own logic: 91,116 synthesized cells and 14,887.3 um2 of placed cell area, a north-band corridor at 77.5% of its horizontal tracks against about 70% in the plan, setup at SS closed at +3.7 ps only by the ECO stage, and hold at FF at +7.4 ps. Each change below names the finding it answers.

RTL, each proved equal to its 1.0 RTL at its ports (``scripts/equiv_unit.sh``, combinational, registers matched by name; the logs are in runs/r23-record.rst) and passing the locked bench with coverage and mutants as at 1.0:

* ``tsu_cfg`` (69b1416): the write frame's FCS check folds the CRC state into the first 32 data bits, so the update sums 128 columns instead of 160. The unit falls from 1,813.26 to 1,784.52 um2 at the top's synthesis settings.
* ``tsu_egress`` (96701e0): a reply option that carries no data field selects 0 instead of a frame-store byte, and ports 1 to 3 select 0 for the reply byte, which they never replace: 72.6 um2 less over the four columns.

Top flow, tree step (30ea932), from the hold-cell census of run r21, which counted the flow's hold cells by the endpoints they serve:

* The flow's constraints give the functional ports the shift mode's budgets beside their own, so that hold repair sees both modes. In 1.0 the flow timed ``scan_clk`` only from the scan ports, and the r19 trial, which freed hold repair at the input splits, failed flat shift hold at FF by 1.5 ps on a path that the flow never timed.
* Each macro is fed from the level of its column's tree that clocks it with the registers that write it. In 1.0 the macros were clocked 30 ps after their writing registers at FF, and hold repair put an 82.5 ps cell (``hold17922``) on the worst setup path.
* The scan chains are restitched leaf by leaf after the tree, first and last flops kept, and the tree builder's dummy loads (1,701 cells, 146.7 um2 in r21) are left out. Scan inputs under 10 ps of hold slack fell from 2,631 to 722 on the tree database.

Top flow, global route (5edc377, b442a0c, 9f12c0c):

* ``flow/tsu/tap_trim.tcl`` measures every ``core_clk`` tap and partition drop again on global-route parasitics and pads or unpads it to the median of all of them. In r26 the ungated column-0 tap arrived 33 ps after gate0's column-0 tap at SS, and the 60 paths between those two taps were the top's only setup misses; the capture tap is not delayed by the whole gap, so the 80 ps skew limit and the FF hold margins keep their room.
* Setup repair at global route keeps a 20 ps margin, with the kept input nets released for it and no buffer removal, so every port buffer stays; they are kept again for hold repair.

Top ECO stage (02862c9, 2d0f0f9, d8715c4; before them fc568e2, and the reroute steps c113587 and 6c52ead, while 1fcb7c2's whole-top reroute was taken out again by 2d0f0f9):

* Every pin's access points are computed again before each round's detailed route. In r23 and r25 the router kept the same ten violations through every reroute, even of all 99,742 signal nets, on stale access points.
* Hold is repaired to 6 ps (``TSU_ECO_HOLD_MARGIN``) instead of the flow's 10 ps. In r27 the 10 ps margin reached 177 endpoints, 7 of them failing, and one 83.5 ps delay cell cost setup at SS 20 ps (trial r28).

``make signoff`` gives the own checks a job count of their own (c004476), so that the top's sign-off starts beside them.

The unit table, before and after
--------------------------------

Each of the top's units synthesized alone at the top's synthesis settings by ``scripts/unit_synth.sh`` (um2 of Liberty area, macros counted apart). Before: run r20, RTL of 1.0 (runs/r20-unit-table.rst). After: the same script on the RTL of 1.1, in run r23 (runs/r23-record.rst); the RTL has not changed since.

===============================  ============================  ============================
unit                             1.0 (r20)                     1.1 (r23)
===============================  ============================  ============================
``tsu_clocks``                   39.93                         unchanged
``tsu_tod``                      766.67                        unchanged
``tsu_cfg``                      1,813.26                      1,784.52
``tsu_correct``                  736.73                        unchanged
``tsu_egress``, PORT 0           2,506.16                      2,458.07
``tsu_egress``, PORT 1, 2, 3     2,159.71 each                 2,151.56 each
units' sum                       12,341.87                     12,240.60
top's own, synthesized flat      12,389.65 (rel1.0)            12,121.97 (r23)
===============================  ============================  ============================

Where the rest of the area went, stage by stage (the top's own cells, from runs/r23-record.rst):

==================================  ===================  ===================
stage                               rel1.0 (r21)         r23
==================================  ===================  ===================
synthesis, cells and um2            91,116, 12,389.6     88,838, 12,122.0
clock tree cells                    4,035, 583.0         2,328, 433.8
hold cells after the tree           4,971, 507.2         2,875, 293.3
hold cells added at global route    225, 16.3            920, 67.0
routed, before the ECO stage        14,865.4 um2         14,299.1 um2
==================================  ===================  ===================

Verdicts
--------

The last line of each level's sign-off (build/logs/signoff_tsu_port.log and build/logs/signoff_tsu.log of the release run):

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's sign-off, which ran first, found no lock to compare with where the clone stood; the top's, with the lock reachable, passed it (3 of 3 items), and a ``--only lock`` run on the partition after the release run passed it too (runs/rel1.1-record.rst, The lock). Not applicable otherwise means: the configuration freezes no file (frozen); ASAP7 has no antenna rules (antenna); no rebuilt view is listed (rebuilt); no fault list is given (faults); the partition holds no macro and no hardened block (macros, levels). Every other check ran and passed. ``make signoff`` ended with:

::

    signoff: finished 2026-12-24 01:48:53 UTC, wall time 237 minutes

Figures
-------

Every figure below is from the release run (rel1.1) unless the row names another run; rel1.0's figure stands beside each row that moved.

The partition's stage inputs have not changed since 1.0, and each of its figures equals rel1.0's (setup +40.8 ps at SS, hold +6.7 ps at FF, 2,634.0 um2, 63.88%, 9.95 mW, drop 0.39% / 0.34%).

=======================================  ===============================  ===============================
figure, ``tsu``                          rel1.1                           rel1.0
=======================================  ===============================  ===============================
setup, ``func`` SS / TT / FF             +26.1 / +146.4 / +209.6 ps       +3.7 / +141.7 / +212.2 ps
hold, ``func`` SS / TT / FF              +13.4 / +11.5 / +4.9 ps          +15.1 / +13.1 / +8.5 ps
setup, ``shift`` SS / TT / FF            +984.9 / +990.2 / +992.7 ps      +988.6 / +992.7 / +994.5 ps
hold, ``shift`` SS / TT / FF             +13.4 / +11.5 / +4.9 ps          +15.1 / +13.1 / +7.4 ps
flat timing, ``core_clk`` SS setup,      +24.5 ps, +4.9 ps;               +3.7 ps, +4.8 ps;
FF hold; ``shift`` FF hold               +0.9 ps                          +3.8 ps
setup at SS before the ECO stage         +27.7 ps, 7 hold endpoints at    -14.7 ps on 25 endpoints, 1
                                         FF (-3.5 ps)                     hold endpoint (-0.6 ps)
ECO stage                                1 round: 31 endpoints under the  2 rounds: 225 cells, 18
                                         6 ps margin, 55 cells added, 6   resized, 467 nets
                                         resized, 114 nets rerouted
top's own cell area                      14,303.2 um2                     14,887.3 um2
synthesized cells, logic cells           88,838, 82,726                   91,116, 84,744
registers                                16,733                           16,736
utilization                              72.20%                           73.43%
power at TT                              158.1 mW, 108.1 mW of it in the  161.3 mW, 108.1 mW
                                         macros and partitions
static drop VDD / VSS (share 2.4%)       1.83% / 0.94%                    1.83% / 0.94%
worst slew (limit 320 ps)                268.2 ps                         255.6 ps
wire length, vias                        643,229 um, 979,880              650,874 um, 1,024,687
``core_clk`` insertion SS / FF, skew     389.4 / 241.4 ps, 49.6 ps        396.4 / 242.5 ps, 65.4 ps
(own clock report)
north port registers, SS / FF            17.3 / 13.7 ps of their mean     24.0 / 15.0 ps
regional gates, least enable slack       setup 508.3 ps, hold 202.2 ps    setup 505.7 ps, hold 209.9 ps
SLVT share by count                      0.92%                            0.62%
coverage, lines and branches             99.32%, 98.60%                   99.32%, 98.59%
mutants caught, all and control          26 of 30, 17 of 20               26 of 30, 17 of 20
throughput, bits per cycle per port      100                              100
centre corridor (plan: about 70%)        75.9%, no overflow (open)        77.5%
die                                      312.012 x 156.06 um              the same
=======================================  ===============================  ===============================

``make handoff RUN=rel1.1`` wrote all 32 files of the hand-off set (the same list as 1.0's, doc/release-1.0.rst, Contents), and the manifest names run rel1.1 and commit 0c67e36 with a clean tree for each. ``make model-check`` compared the top's Liberty views with flat timing of the routed top and passed for every port group at SS and at FF: the worst functional error is 2.5 ps (receive hold at SS, tolerance 6.4 ps; rel1.0 1.6 ps), the worst clock-to-output error 1.6 ps (ingress timestamps at SS, tolerance 5.0 ps), and the scan pins are within 17.0 ps (tolerance 50 ps; rel1.0 11.8 ps). The same check failed, as it should, on views written with a driving cell (runs/rel1.1-record.rst).

CI (``.ci/run``) passed in 758 s at commit 0c67e36 when it landed, before the release run, against the aim of 20 minutes.

Targets of the release
----------------------

=============================================  ===============  ===============  ===========================
figure                                         rel1.0           rel1.1           target
=============================================  ===============  ===============  ===========================
top's own cell area (sign-off)                 14,887.3 um2     14,303.2 um2     at most 13,398 um2: missed
centre corridor, the project's own measure     77.5%            75.9%            at most 70%: missed
power at TT, sign-off's workload               161.3 mW         158.1 mW         at most 161.3 mW: met
setup at SS at the top from the main flow      -14.7 ps         +27.7 ps         aim +20 ps: met
=============================================  ===============  ===============  ===========================

The area target is missed after three attempts, each well founded and each measured:

1. The two RTL changes proved equal to 1.0 (69b1416, 96701e0): 101.3 um2 less in the units alone (run r23's unit table).
2. The hold-cause flow (30ea932): the macros clocked with their writing registers, the scan restitch by leaf and no dummy loads took the tree's cells from 4,035 to 2,328 and the hold cells after the tree from 4,971 to 2,875; with attempt 1, the routed top fell to 14,299.1 um2 (run r23), 3.8% below rel1.0.
3. The two held-back rewrites together (run r24: the ``tsu_fcs`` update with four matrix multiplies instead of six, d2d7cdc, and the ``tsu_egress`` seconds check without subtractors, f8fe0d9), taken to placement: 375.6 um2 less placed, so about 13,924 um2 routed, still 526 um2 over the target. Neither is on the main line: the ``tsu_fcs`` rewrite has no decided sequential proof against 1.0, and a variant of the seconds check left a survivor that only a bench run stepping ToD back across a 64-second boundary on port 3, with a frame in flight, would catch, so the locked bench would have to be renewed with such a run first.

What limits the area: the flops (37% of the units' area, each ``DFFHQNx1`` with an inverter where its value is used as it stands), the four egress columns (72.8% of the units' sum in r20, their FCS updates 22.1%), and the cells that the flow adds after synthesis (2,181 um2 in rel1.1, 14,303.2 against 12,122.0 um2 synthesized).

The corridor is listed with its best figure, 75.9% (runs r23, r25 and rel1.1), which the area changes gave; no change aimed at the corridor alone was tried. Column 0's egress logic and ``tsu_cfg`` fill the band west of the cut at x = 96.1 um (run r25's unit picture), and 29.5% of the placement's repair buffers lie west of it. No sign-off check judges the corridor, and the top routes with no overflow and no router violation.

Open rows
---------

``signoff/pending`` holds the project's own open rows at the release commit; no row is under a sign-off check:

.. list-table::
   :header-rows: 1

   * - row
     - figure and cause
     - run
   * - ``corridor``
     - With the flow's layer adjustments, the top's global route after the tree uses 75.9% of the horizontal tracks left to it (three quarters of them) at the worst cut across the centre columns (x = 96.1 um), against about 70% in the plan, with no overflow. The band is crowded left of centre; the other cuts read 55.9% to 59.1%.
     - rel1.1 (r23 and r25: 75.9%; rel1.0: 77.5%)

The area target of 13,398 um2 is missed and listed above; it is a target of this release, not a row of the sign-off.

Known limitations
-----------------

* The main flow does not quite close the top alone: it leaves 7 hold endpoints at FF (-3.5 ps, write data into port 0's macros) to the ECO stage, which repairs them in one round. Setup is closed by the main flow.
* The hold margins at FF are thin: +4.9 ps at the top in sign-off (both modes), +0.9 ps in the own flat ``shift`` timing (``u_cfg.crc[4]``'s scan input), +6.7 ps in the partition. The ECO stage repairs to 6 ps on the top's own timing with the partition views; flat timing reads the shift hold 4 ps lower at that pin.
* The release commit's ``runs/signoff.csv`` holds run r27's figures, from before the ECO stage's hold margin changed; the release's figures lie within its 2% (setup slack by 19.2 of the 20 ps allowed). Run r29, the record run of the same commit, wrote the release's figures into the file in a later commit.
* The partition views that the top's build reads are written without the routed top's input slews; the hand-off views of the top are written from partition views that see them (doc/integration.rst, Hand-off views).
* The delay-buffer macro ``fakeregfile_128x64`` has a typical-only Liberty view, a LEF and no GDS. Its paths are timed with a 10% derate at every corner, each macro is taken at 3 mW for power and drop, and the block's GDS holds an empty cell for each macro. Every figure that rests on the macro is an estimate.
* Registers can be read only through replies sent on port 0's link, and not while port 0 is disabled.
* The testbench holds one instance, so the agreement of sixteen time counters rests on the ``tod_sync`` rule and is not simulated; neither is the recovery from a core reset of one instance.
* Steps and sets of the time counter must be at least one second apart, and a set makes the frames in flight leave unchanged.
* Only ``shift`` is a timed test mode; the scan capture cycle is not timed.

How to rebuild
--------------

On a machine with the tools that the README names (the sign-off command ``signoff``, OpenROAD-flow-scripts with the ASAP7 platform under ``$FLOW_HOME``, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3), release 1.1:

::

    git clone REPOSITORY tsu && cd tsu && git checkout 0c67e36
    make signoff RELEASE=1     # both levels to GDS, ECO stages, both sign-offs, own checks
    make handoff RUN=rel1.1    # the hand-off set and its manifest in build/handoff
    make model-check           # the top's Liberty views against flat timing

Release 1.0 stays buildable from its own commit in a clone of its own, with an empty build folder:

::

    git clone REPOSITORY tsu-1.0 && cd tsu-1.0 && git checkout 64e9d84
    make signoff RELEASE=1
    make handoff RUN=rel1.0
    make model-check

Each commit's ``runs/signoff.csv`` holds the figures that its release bars compare with, within 2% (a slack within 2% of the period); at 0c67e36 they are run r27's (see Known limitations). Every stage keeps its own fixed thread count (``Makefile``, threads per stage), so a rebuild repeats the release's databases. Each stage reruns only when the content of its own inputs changes (``build/stamps``), so one build folder must not serve both releases.
