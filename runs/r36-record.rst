r36: record run of the crossing, restart and shadow read-back mends
===================================================================

Run r36 laid out both levels again after the mends of release 1.1.2: the TX FIFO drops the beats taken before a restart and holds its level at the smaller depths (e27305d), ``tsu_restart`` answers a peer's request while in reset (f644089), ``tsu_cfg`` mirrors the time counter's own verdict on a shadow write (1c77f12), and the top's tree step pads the scan_clk tree (38acd5e). It was ``make build/tsu/final.odb`` from 00:02 UTC on 2026-12-25, on the build folder of r35, so every stage ran again from synthesis, followed by each level's sign-off with ``--record``.

Timeline (UTC, from the files' times):

==================================  ==============
step                                finished
==================================  ==============
partition synthesis, placement      00:02, 00:05
partition routed, ECO stage, views  00:24 (nothing to repair)
partition sign-off                  00:51
top synthesis                       00:29
top placement                       00:40
top clock trees                     00:58
top global route (r36a)             01:19
top detailed route (r36a)           01:49
top ECO stage (r36a)                02:40, stopped in its second round
top global route (r36b)             03:06
top detailed route (r36b)           03:37
top ECO stage, final report, GDS    03:52
first top sign-off, own checks      04:40
second sign-off of both levels      06:04
==================================  ==============

Scan_clk tree
-------------

The tree step measured the partitions' scan chains as it measures their ``core_clk`` drops, at the pin's arrival plus the view's scan_clk insertion::

    cts_post: partition scan chains arrive at 310.5 ps (insertion 156.7 ps), taps at 523.8 ps
    cts_post: 14 pads on the scan_clk tree, partition scan chains now at 554.5 ps

The pads came out at 17.4 ps each against the 15.5 ps that the ``core_clk`` drops measured, so the chains land 30.7 ps after the taps at SS by the flow's estimate. One round of padding was run, where the drops take up to three.

Setup lost in detailed routing (r36a)
-------------------------------------

Global route repaired setup to its 20 ps margin (+20.0 ps). The extracted route of r36a read -22.1 ps at SS on 18 endpoints, every one a ``hdr_cf`` register of column 3's header extractor::

    g_column[3].u_egress.input_discard_low$_DFF_P_/QN   481.0
    place12177/Y (BUFx10, fanout 73)                     524.9, 185.2 ps slew at the far loads
    place10216/Y (BUFx24, fanout 104)                   1098.9, 229.5 ps slew, 75.7 ps of wire
    _133841_/Y (OA211x2)                                1278.1 (103.4 ps)
    g_column[3].u_egress.u_extract.hdr_cf[21]$_DFFE_PP_/D  1353.8, required 1331.7, slack -22.1

The ECO stage's first round predicted +0.1 ps after 9 threshold swaps and 8 pin swaps::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
       final |  0 |  9 |  0 |  0 |  8 | +0.0% |  0.092 | ...

and read -28.1 ps after rerouting, because the repair sees no wire on the nets that it changes. Its second round stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_138098_/Y' and net '_076000_' at grid (154755, 82935): found route to 1 pins, expected 3

Two changes followed. Global route now repairs to 40 ps (8d70a43), which rebuilt the top from global route (r36b). The ECO stage first swaps LVT cells on the worst failing paths for their SLVT twins, one at a time, and undoes a swap that adds a hold violation (flow/common/vt_swap.tcl, 8f1f3d4). A swap moves no cell and no wire, so the extracted parasitics stay valid. On r36a's routed database it took setup from -22.1 to +0.9 ps with 50 swaps and 8 refused for hold.

r36b
----

Global route reached +28.4 ps of its 40 ps margin (1,778 cells resized, 184 buffers). The extracted route read::

    eco: before slow  setup worst slack     -4.8 ps, TNS     -18.3 ps
    eco: before fast  hold  worst slack     -0.8 ps, TNS      -0.8 ps
    eco: before failing endpoints: setup 6, hold 1
    vt_swap: path 1, worst setup -4.8 to 13.2 ps, 21 cells swapped, 5 refused for hold
    eco: after the swap slow  setup worst slack     13.2 ps, TNS       0.0 ps
    eco: after the swap fast  hold  worst slack      0.0 ps, TNS       0.0 ps
    eco: the swap cleared every violation, the routes stand

The top's SLVT share rose from 0.51% (r35) to 1.77% by count (1,691 cells), most of them from global route's repair towards its 40 ps margin; the ECO stage swapped 21. The ECO stage, its final report and GDS took 15 minutes.

Sign-off
--------

The last line of each level's sign-off (build/logs/signoff_tsu_port.log at 00:51, build/logs/signoff_tsu.log at 04:40)::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL tsu (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top's mutant check caught 25 of the 30 mutants drawn over all modules, one short of 26, and 17 of 20 in control logic (85%). The new RTL text moved the draw, and two of its new mutants survive::

    survivor 1 (all): rtl/tsu_egress.sv:859: bit 0 of a constant inverted in 'ck_index < 4'd2', ... g_column[1].u_egress.g_lane[15].ck_hit
    survivor 9 (all): rtl/tsu_correct.sv:37: 'rec_valid[port] | (held_valid[port] & ~grant[port])' stuck at 1
    survivor 19 (all): rtl/tsu.sv:422: u_cfg.port_active[3] stuck at 1 in 'part_its_valid && port_active[port]'
    survivor 20 (all): rtl/tsu_clock_gate.sv:10: ... stuck at 1 at pin SE of u_clocks.u_gate3.u_icg
    survivor 23 (all): rtl/tsu_egress.sv:915: the value after 'merge_open <= 1'b0;' stuck at 1

Survivors 9, 20 and 23 and the checksum-lane constant also survived r35. Reading the RTL, no input that the interface allows reaches survivors 1, 19 and 23: a UDP checksum starts at a byte offset that is a multiple of four, so lane 15 never sees ``ck_index`` = 2; a port's partition holds no stamp when its gate closes, so its ``its_valid`` is 0 whenever the port is inactive; and on ports 1 to 3 a frame is never of the kinds that idle or drop beats, so ``merge_open`` after a Terminate changes no lane. Survivor 20 keeps gate 3 open, which no output shows. Survivor 9 re-grants the held record, which patches the same slot again with the same value. After the sign-off, a bench check that its{n}_ts holds while port n is inactive was added (224bbc0): with the clock gate closed the partition's stamp register cannot change, and with gate 3's test enable tied high ``enable``, ``reenable`` and ``rx_reset`` fail on it. It catches survivor 20. No test was found for the other four. The partition caught 27 of 30 and 16 of 20.

Second sign-off
---------------

Both levels were signed off again on the same databases with the bench of 224bbc0, one after the other (the partition from 05:07, the top from 05:17 to 06:04)::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top caught 26 of 30 (survivors 1, 9, 19 and 23) and 17 of 20 in control logic, the partition 27 of 30 and 16 of 20. The RTL is that of the first sign-off, so the draw is the same. A partition sign-off started beside the top's emptied ``build/signoff/tsu_port`` at 05:06, and both were stopped and run again in turn.

Own checks
----------

``make -k own-checks`` on these databases passed every check and every failure demonstration except utilization: flat timing in both modes at SS and FF, the clock report, channel widths, SLVT share, the scan shift of 82 chains through the partitions and 10 in the partition, and the four-state reset::

    CHECK shift/slow/hold/scan_clk PASS WNS 24.7 ps, TNS 0.0 ps, 0 failing endpoints
    CHECK shift/fast/hold/scan_clk PASS WNS 8.4 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_column[0].u_egress.input_ts[29]$_DFF_P_/SI
    CHECK partition_utilization FAIL 61.79% = 2566.18 um2 of cells / 4152.88 um2 of core (target 62.0% or more)

The partition synthesizes to 14,320 cells where r35's RTL gives 16,168 with the same flow (run again on commit 2b51430 for this record). Yosys' generic cells barely move (9,295 to 9,333), so the technology mapping took another shape, and the routed cell area fell from 2,639.2 to 2,566.2 um2. The outline was sized from release 1.0's netlist and is kept, so utilization falls below the 62% target.

The corridor (``scripts/corridor_usage.tcl`` on the database after the tree) is 76.9% at x = 96.1 um with no overflow.

Figures
-------

=======================================  ===============================  ===============================
figure                                   r36                              r35
=======================================  ===============================  ===============================
``tsu_port`` setup at SS, hold at FF     +59.4 ps, +8.5 ps                +37.5 ps, +5.0 ps
``tsu_port`` cells, area, utilization    14,320 synthesized, 2,547.4      16,168, 2,639.2 um2, 64.00%
                                         um2, 61.79% (fails)
``tsu_port`` power at TT, drop           9.87 mW, 0.30%                   9.96 mW, 0.31%
``tsu`` setup, ``func`` SS / TT / FF     +13.2 / +162.3 / +226.0 ps       +5.9 / +144.8 / +209.9 ps
``tsu`` hold, SS / TT / FF (both modes)  +11.0 / +9.1 / +0.4 ps           +3.8 / +4.6 / +3.4 ps
flat ``shift`` hold SS / FF              +24.7 / +8.4 ps                  -19.8 / -16.9 ps (failed)
flat ``func`` setup SS, hold FF          +13.2 ps, +0.4 ps                +5.9 ps, +3.4 ps
top's own cell area                      14,249.7 um2                     14,277.1 um2
top cells, synthesized and logic         88,149 and 82,284                88,979 and 82,820
top skew at SS, north port registers     50.9 ps, 30.7 ps                 63.1 ps, 19.7 ps
``tsu`` power at TT, drop                157.9 mW, 1.83%                  158.1 mW, 1.83%
coverage, tsu (lines, branches)          99.33%, 98.47%                   99.33%, 98.47%
coverage, tsu_port                       98.91%, 97.24%                   98.90%, 97.20%
mutants, tsu (all, control)              26 of 30, 17 of 20 (25 of 30     26 of 30, 17 of 20
                                         in the first sign-off)
mutants, tsu_port                        27 of 30, 16 of 20               27 of 30, 15 of 20
SLVT share by count                      tsu 1.77%, tsu_port 0.34%        0.51%, 0.26%
corridor                                 76.9%                            74.9%
=======================================  ===============================  ===============================

Not done: a release run, the hand-off set and the model check.
