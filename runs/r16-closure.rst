Both levels rebuilt by make, with the closure fixes
===================================================

Both levels were built again by ``make`` alone on an empty flow folder, the partition with ``make views-tsu_port`` (started at fc9c248) and the top with ``make route-tsu`` (started at 824ef45). Later commits changed only stages that had not yet run (the ECO stage, at efcc893 and a31a6f8) or files that no stage reads. At 084e978 every stage stamp of both levels matches the databases: recomputed after the build, only the partition's ECO stamp had changed, and that stage ran again, found nothing to repair and left the partition's files as they were. The top's build had started before the ECO stage's marker file (``eco.done``) existed, so the marker was written once the stage had ended with the same inputs. The partition is the same as r14 to the figure. This record takes the misses of r15 one class at a time.

Setup at the top's egress pins
------------------------------

r15 missed setup at func SS by 8.6 ps, on paths from ``eg0_data`` into ``g_column[0].u_egress``. The worst path, read on r15's routed database with its SPEF at SS:

::

    eg0_data[9] (in)                        903.7   input delay 500 ps after the reference register's 400.7 ps
    hold19051/Y  BUFx2                      931.6   hold buffer on the pin's net
    input702/Y   BUFx2                      956.4   port buffer
    hold19052/Y  BUFx2                      979.4   hold buffer
    _126506_/Y   INVx1                      998.8
    hold19053/Y  BUFx2                     1025.3   hold buffer
    AND4, NOR2, AND3, NAND2, OA21, AO21,
    AND2, OA21, NOR2, OAI21                1297.7   Terminate decode across 16 lanes, then the frame tracking
    discard/D (capture clock 346.8 ps)     1287.9 required, slack -9.8 ps

The decode is ten cells (about 290 ps), and the path also carries three hold buffers (77 ps). Those buffers were put on the pin's cone for the input register's own decode flops (``input_terminate_lane``, ``input_start_*``), which had hold to meet on the same short paths. The capture register also sits 54 ps before the reference register, which is the OCV derate on a 370 ps tree (the reference pin is taken late and the capture clock early).

The frame tracking (``discard``, ``frame_open``, ``run``, ``eg_ready``) has to decode the beat at the pins: after a disable, ready must fall in the cycle after the beat that closes the last open frame (R2-5), so that decode cannot move a cycle later without changing the interface. The input register's flags can. Commit 470b0a3 registers the beat first and decodes the side line's Start and Terminate flags from the input register a cycle later. Every port sees the same cycles: the bench passed 19 of 19 items, including the ``enable`` and ``config`` cases of R2-5 and DR-4, and mutants 2 of 2 (``signoff run --only bench,mutants``). The latency stays at 24 cycles.

The logic between each port group of the top and its first or last register, on the worst setup path at func SS (``scripts/port_depth.tcl`` on the routed database of this build, before its ECO stage):

=======================  =====  ===========  =============  ===================================================
port group               ports  worst slack  cells (logic)  path
=======================  =====  ===========  =============  ===================================================
egress data and control  580    -22.3 ps     11 (7)         ``eg0_data[9]`` to ``g_column[0].u_egress.discard``
egress timestamps        384    +133.1 ps    3 (0)          ``eg0_ts[2]`` to ``input_ts[2]``
tod_sync                 1      +43.4 ps     6 (3)          ``tod_sync`` to ``u_tod.force_incr[28]``
receive inputs           656    +428.5 ps    1 (0)          ``rx0_data[117]`` to the partition's pin
egress ready             4      +267.1 ps    2 (0)          ``eg_ready`` register to ``eg2_ready``
ingress timestamps       388    +308.4 ps    2 (0)          ``its0_ts[1]`` register to its pin
transmit outputs         576    +345.6 ps    1 (0)          the partition's pin to ``tx2_data[62]``
=======================  =====  ===========  =============  ===================================================

The decode now has seven logic cells (r15: ten), but the egress path still misses, by 23.5 ps before the ECO stage. Hold repair put 135 ps of delay (``hold19674`` BUFx2 and ``hold16156`` HB4xp67) on the pin's net ahead of the port buffer, for the input register's hold, and the frame tracking waits for it too:

::

    eg0_data[9] (in)                        901.7
    hold19674/Y  BUFx2                      927.9
    hold16156/Y  HB4xp67                   1036.4   108.5 ps
    input702/Y   BUFx2                     1084.5   port buffer
    INV, AND4, OR4, AND3, OA21, OA21,
    NOR2, OAI21                            1308.7
    discard/D (capture clock 344.3 ps)     1285.2 required, slack -23.5 ps

The input register needs that delay: it is clocked about 50 ps after the reference register at FF, and hold wants 8 ps of uncertainty and 10 ps of margin on top. The delay belongs on the register's own branch. The fix keeps hold repair off every input pin's net, and off its port buffer's output where that splits to two to four loads (``flow/tsu/cts_post.tcl``), so the delay goes on the register's branch. It is written but not yet built.

Slew
----

r15 left two nets over the 320 ps limit at SS: ``_099598_`` and ``_117626_``, each an INVx1 behind a column register driving one partition input (``g_column[3].u_port/tod[45]``, ``g_column[2].u_port/rx_latency[0]``) 40 to 50 um away along the partitions' north edge. They were INVx1 from synthesis on, with no buffer at any stage. After global routing they read 261 and 282 ps at their drivers, and 325 and 344 ps once extracted. ``repair_design`` with ``-slew_margin 20`` should have taken the 282 ps driver to 256 ps, but run again on r15's global-route database it left both nets as they were. With ``set_max_transition 256`` in the constraints and no margin, the same call found 33 slew violations, inserted 60 buffers, and took the two drivers to 67 and 93 ps. The top's flow constraints now set the 256 ps target (``constraints/tsu_func.sdc``, read by the flow only) and ``SLEW_MARGIN`` is 0, so every ``repair_design`` of the flow holds this class with 20% to spare. At placement it repaired 9 nets, after global routing 3.

Static drop
-----------

r15's sign-off run put the worst VSS drop (3.81%) in the south strip under the partitions, and the map of its ``ir/VSS.voltage.csv`` (``scripts/ir_map.py``) shows why: the whole west half of the strip reads over 3%, while the strip draws only 0.4 mW (1,245 cells). Its M6 straps reach the mesh only at the die's edges and at a short M9 piece near x = 234 um, so the drop is the length of those straps, not the strip's current. In the north band the worst nodes were the delay-buffer macros, 2.2 to 2.45%, and the clock-buffer clusters, up to 1.43%.

The grid was designed from the currents. The band's cells draw about 5 uA per um^2 at TT (97 mW over 27,500 um^2), each macro 3 mW, each partition 9.9 mW. The first-order drop of each element, at the straps' sheet resistance in sign-off (M5 0.463, M6 0.380, M7 to M9 0.401 ohm per square; V5 11.8, V6 and V7 8.2 ohm a cut):

================  ==============  ==========  ==========  ======================================  =================================
layer             width (um)      pitch (um)  direction   carries                                 first-order drop (TT, 0.7 V)
================  ==============  ==========  ==========  ======================================  =================================
M1 and M2 rails   0.018           0.54        horizontal  2.7 uA per um of rail to the M5 straps  0.3 mV over 2.7 um
M5, band          0.216           5.4         vertical    27 uA per um, 0.44 mA to each stack     1.9 mV over 8.1 um (0.12 um: 3.5)
M5 to M8 stack    3 rows of cuts  5.4 x 16.2  up          0.44 mA                                 2.1 mV (one column: 4.2)
M5, over a macro  0.312           1.08        vertical    0.55 mA a strap (3 mW a macro)          0.8 mV (0.12 um at 2.16 um: 4.2)
M6                0.288           5.4         horizontal  spreads between M5 straps               not estimated
M7                0.544           16.0        vertical    the south strip, 0.57 mA in all         under 0.1 mV
M8                1.6             16.2        horizontal  82 uA per um from the M9 crossings      0.7 mV over 8 um
M9 (supply pins)  1.6             16.0        vertical    the sources                             none
================  ==============  ==========  ==========  ======================================  =================================

The changes, in ``flow/tsu/pdn.tcl``:

- M7 straps, 0.544 um, one of each net under each M9 strap of that net. They cross the strip's M6 straps and reach the M8 straps over the partitions, so no point of the strip is more than 8 um from a way up.
- The macros' M5 straps at 0.312 um on a 1.08 um pitch (from 0.12 um at 2.16 um), since a macro's 3 mW runs up to 16 um along them to the next M8 strap.
- The band's M5 straps at 0.216 um (from 0.12 um), which also gives each stack to M8 two columns of cuts.

Each step was drawn on r15's routed database and analysed by the flow (``make grid-trial``, SS, the flow's own power with each macro at 3 mW and each partition at 10 mW; the flow's power loads the clock buffers more than sign-off's workload does):

=========================================  =====  =====  =====================
grid                                       VDD    VSS    worst place
=========================================  =====  =====  =====================
r15's committed grid (M8 at 16.2 um)       4.47%  4.55%  south strip
with M7 straps                             3.27%  2.72%  band, clock buffers
and the macros' M5 at 0.312/1.08 um        3.27%  2.72%  macros 2.98% to 1.28%
and the band's M5 at 0.216 um (committed)  2.60%  2.06%  band, clock buffers
=========================================  =====  =====  =====================

The sign-off run of this build (TT, 161 mW, the top fed over its 20 VDD and 22 VSS pin shapes on M9):

====  =====  ==========================================================  ===========
rail  r15    r16                                                         south strip
====  =====  ==========================================================  ===========
VDD   375%   1.83%, at the east macro (``g_column[3]``, ``u_ram_high``)  0.08%
VSS   3.81%  1.09%, at clock buffers (283, 137 um)                       0.07%
====  =====  ==========================================================  ===========

Both rails pass the top's 2.4%, and the partition reads 0.39% against its 0.6%. The maps of the sign-off runs' node voltages are ``images/tsu_ir_vss_r15.png`` (full scale 3.81%) and ``images/tsu_ir_vdd_r16.png`` and ``images/tsu_ir_vss_r16.png`` (full scale 2.4%), drawn by ``scripts/ir_map.py``. The macros are now the worst nodes of VDD, at 1.1 to 1.8%, the east column's highest. Why that one reads higher than the others has not been examined.

The ECO stage
-------------

The stage now destroys and reroutes the wires of every net that the router's remaining violations name, and repeats while the count falls. It was run on r15's routed database (``FLOW_VARIANT=ecotest``), where it repaired setup (12 endpoints), slew (259 nets against the flow's 256 ps target, 2 against the cells' limit) and hold margin:

=====================  ============================================================================
step                   result
=====================  ============================================================================
repair                 203 cells added, 23 resized; hold repair stopped after round 3 at +10.0 ps
first detailed route   stopped on a pin without access (DRT-1231); its net rerouted as well
second detailed route  34,374 violations at the first iteration, 1,442 after the sixth, unchanged
reroute round 1        the 1,442 violations named 614 nets, whose wires were destroyed and rerouted
third detailed route   4,018 at its first iteration; stopped there to free the machine for sign-off
=====================  ============================================================================

The loop engaged as written, but the test was not run to its end, so whether it clears r15 is not known. On this build's own top the stage did not need the loop: its repair added 139 cells and resized 14, and the route of the 307 touched nets went from 293 violations to none in six iterations.

Two faults were found on the way. Incremental global routing stopped after the repair added 203 cells in the crowded band (with an error from the tool's own failure path); it now allows overflow, which the detailed router resolves. And the stage decided whether to run on the flow's 256 ps slew target; it now judges slew at the cells' limits, as sign-off does, and keeps the tighter target for the repair.

Build and routing
-----------------

Each level's settings are split by stage (``synth.mk``, ``place.mk``, ``cts.mk``, ``route.mk``), and each stage is stamped with its own settings and hooks, so a routing setting reruns routing only. The route target runs the clock trees, global route, detailed route and the ECO stage as separate steps with their own databases. The top's hold repair now runs in rounds of five passes and stops after a round that gains nothing: after the tree it stopped at round 3 with the worst hold at 7.3 ps and nothing failing, after global routing at round 3 with 10.0 ps.

Global routing reserves more of M2 and M3 in the top (``flow/tsu/grt_pre.tcl``). r15's congestion map (the flow's final report) shows the band crowded end to end, worst along the north edge and left of centre, with 69% of M2 and 65% of M3 in the band used while M7 was almost idle. The demand per layer after global routing:

=====  ==============  =======
layer  r15 (0.25 all)  r16
=====  ==============  =======
M2     296,705         239,117
M3     389,056         328,248
M4     203,721         231,513
M5     131,060         182,566
M6     78,385          108,702
M7     6,754           23,184
=====  ==============  =======

Both had no overflow. Detailed routing began at 27,974 violations (r15: 32,316), went through 3,239, 2,398, 117, 16 and 9, and ended clean in 53 minutes on twelve threads (r15: 85 minutes on eight). Its first iteration took 14 minutes (r15: 26).

Stages and times (wall clock on this machine, the partition on four threads for placement and eight after, the top on eight and twelve for detailed routing):

=============================  ============  ============================================================
stage                          time          result
=============================  ============  ============================================================
partition, synthesis to views  36 min        routed clean, the ECO stage found nothing to repair
partition sign-off (``-j 6``)  15 min        SIGNOFF PASS, 27 checks passed
top synthesis                  7 min         against the routed partition's views
top floorplan and placement    19 min        9 slew repairs at placement
top clock trees and repair     25 min        setup +0.02 ps; hold repair stopped after round 3 at +7.3 ps
top global route and repair    32 min        no overflow; setup +0.07 ps, hold +10.0 ps after repair
top detailed route             53 min        0 violations
top fill, final report, GDS    8 min
top ECO stage                  64 min        setup -24.8 to -22.7 ps, hold -0.2 to +9.9 ps (FF)
top sign-off (``-j 14``)       111 min
=============================  ============  ============================================================

The ECO stage was the only step that did not gain what it was for. Its setup repair reached +0.6 ps on the routed parasitics by 12 Vt swaps and one resize, but its hold repair then added 137 delay cells, 7 of them for endpoints that the Vt swaps had pushed under zero, and the route of the touched nets gave back the setup. ``make signoff`` was not run end to end. From these times it would take about 4.8 hours: 36 minutes for the partition, 2 hours 30 for the top up to its ECO stage (the partition's sign-off beside it), about an hour for the ECO stage when it has to repair, and the top's sign-off. The binding stage is the top's sign-off.

Sign-off
--------

The partition's whole run (``make signoff-tsu_port``, ``-j 6 --record``) ended:

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Setup +43.4 / +231.8 / +263.8 ps (func SS / TT / FF), +992.1 / +995.0 / +996.2 ps in shift; hold +25.5 / +14.2 / +7.0 ps in both modes; drop 0.39%; die 4,437.6 um2 against at most 4,572; utilization 63.93%; coverage 99.43% of lines and 98.48% of branches; mutants 27 of 30, 15 of 20 in control logic. Every figure equals r14's.

The top's whole run (``signoff run signoff/tsu.toml -j 14 --record``, started at 21:13 on the final database) read the pending list as it stood before this record, so three of its FAIL lines are rows under which nothing fails now (``size``, ``macros``, ``ir``), and those rows are removed. Its checks:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 92 s
    FAIL  size         2 of 3 items passed, 92 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  grid         7 of 7 items passed, 126 s
    PASS  bench        19 of 19 items passed, 143 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  structure    6 of 6 items passed, 262 s
    PASS  crossings    4 of 4 items passed, 394 s
    PASS  equiv        6 of 6 items passed, 498 s
    FAIL  macros       11 of 12 items passed, 709 s
    PASS  parasitics   3 of 3 items passed, 777 s
    OPEN  electrical   11 of 13 items passed, 778 s
    OPEN  slack        41 of 42 items passed, 800 s
    PASS  corners      11 of 11 items passed, 801 s
    PASS  gatesim      20 of 20 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  power        8 of 8 items passed, 1298 s
    PASS  lvs          7 of 7 items passed, 1715 s
    PASS  routing      5 of 5 items passed, 1738 s
    FAIL  ir           2 of 3 items passed, 1856 s
    PASS  drc          3 of 3 items passed, 3187 s
    PASS  rtl          7 of 7 items passed, 4248 s
    PASS  exceptions   3 of 3 items passed, 6366 s
    PASS  clocks       10 of 10 items passed, 6369 s
    PASS  constrained  19 of 19 items passed, 6380 s
    PASS  sdc          26 of 26 items passed, 6382 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL tsu (not signed off): 24 passed; failed: size, macros, ir; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The run took 111 minutes, 106 of them in the timing audits at SS. Setup: func -21.8 / +131.5 / +204.7 ps (SS / TT / FF), shift +990.2 / +993.6 / +995.1 ps. Hold: func and shift +14.2 / +13.8 / +9.9 ps. The top holds 84,744 logic cells of its own against a bar of 172,000, draws 161.4 mW, and its die is 48,693 um2 against at most 50,110. Coverage 99.32% of lines and 98.59% of branches; mutants 26 of 30, 17 of 20 in control logic. With the pending list as it now stands, the three FAIL lines are rows that no longer exist, so the same results read SIGNOFF OPEN on slack and electrical; that rests on the reading above and on the ``--only`` run below, and the whole run was not repeated.

``signoff run --only size,macros,electrical,slack`` with the updated pending list (its own ``--out``) read ``size`` and ``macros`` as PASS and ``electrical`` and ``slack`` as OPEN.

Own checks
----------

``make -k own-checks`` on the final databases of both levels (each check with its failure demonstration, all of which failed as they should):

================  =======  ===================================================================
check             verdict  figures
================  =======  ===================================================================
clock report      pass     as in the README's table; gate enables at least 499.9 ps setup and
                           358.7 ps hold at SS, 690.8 and 215.2 ps at FF, in func and in shift
                           (shift setup at least 9,499.9 ps)
flat timing       fail     func SS setup -20.2 ps (3 endpoints, ``discard``); func FF setup
                           +202.5 ps; hold +14.2 ps (SS) and +5.3 ps (FF) on ``core_clk``,
                           +7.0 ps on ``rx_clk``, +8.4 ps on ``tx_clk``; shift passes
utilization       pass     63.93%
channel widths    pass     3.918 to 4.014 um between partitions, 4.32 um south
SLVT share        pass     tsu_port 0.25%, tsu 0.42% by count
scan shift        pass     82 chains, 30,610 flops in the top; 10 chains in the partition
four-state reset  pass     no control output unknown after reset
================  =======  ===================================================================

Flat hold at FF is now +5.3 ps on the top's own paths (r15: +0.2 ps) and +7.0 ps on the partitions' receive paths, the same as the partition alone. The 4 to 6 ps that flat timing can lose inside a block did not show here, and the margin holds, though it is thin.

The centre corridor reads 77.8% of three quarters of the horizontal tracks at x = 96.1 um (r15: 74.9%, with the old layer adjustments), with no overflow. The congestion map of this build (``images/tsu_congestion_r16.png``) still shows the band crowded left of centre, so the row stays.

What is open
------------

- Setup at the top: -21.8 ps at func SS on three endpoints of the egress frame tracking. The hold delay on the egress pins' nets is the cause, and the fix (hold repair kept off the input pins' nets and the port buffers' small fanouts) is committed and not yet built. A first form that named the egress pins (22de3d5) was tried on this build's database before its tree repair: it marked 580 nets, and after two passes of hold repair ``eg0_data[9]``'s net still held only its port buffer, 445 hold buffers went elsewhere, and the 10 ps margin was not yet reached. The committed form applies to every input and was only seen to mark its nets (2,235 on the same database). A whole build with it has not been run.
- Slew at the top: two pins up to 13.5 ps over 320 ps. The repair of slew after hold repair is committed at 22de3d5 and not yet built. The scan_in port buffer's input, which is driven over a long wire from its pin, needs the port buffers placed at their pins, which no script does yet.
- The timing model check found the top's clock-to-output up to 58.6 ps early (r15's databases), for the same reason: port buffers far from their pins. It has not been run on r16.
- The centre corridor, 77.8% against about 70%.
- ``make signoff`` has not been run end to end, nor the release run.
- The ECO stage's reroute loop was seen to engage on r15's database but was not run to its end there.
