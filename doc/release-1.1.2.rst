Trakai-TSU release 1.1.2
========================

Release 1.1.2 mends three defects found in release 1.1.1 against its interface, the TX FIFO at the smaller accepted depths, and the shift hold that flat timing lost in release 1.1.1's layout, and lays out both levels again with them, on an outline eight rows lower that brings the routed partition to its 62% utilization. It adds no feature. The ports, the partition's pin positions along its edges, the eight delay-buffer macros, the 24-cycle egress latency and the constraints are release 1.1.1's. The partition is 74.034 x 57.78 um and the top 312.012 x 153.9 um (release 1.1.1: 74.034 x 59.94 and 312.012 x 156.06 um). The top's clock tree step gains the scan_clk padding below.

Its databases were built by run r37 (runs/r37-record.rst) from the flow inputs of commit 4955b3b and the RTL and bench of 224bbc0, which later commits do not change. Both levels read SIGNOFF PASS, and every own check passes. No release run has been made of this release. Run r36 (runs/r36-record.rst) built the same RTL at release 1.1.1's outline, where the partition came to 61.79%; its second sign-off, with the bench of 224bbc0, passed at both levels, and its first sign-off of the top, with the bench of 1bb63dc, failed on mutants.

The mends
---------

Each mend acts at the cause that was found in the RTL or the layout, and each defect has a bench run or own check that fails on release 1.1.1's RTL or layout and passes now.

A frame split by the ready drop of a transmit reset left about 25 ns late
    After a restart of the TX FIFO its core side served again while the beats taken before ``eg{n}_ready`` fell were still on their 24 cycles to the partition. A frame whose Start beat was among them was written from that beat, waited at the start level for the rest of the frame, which came only after ready rose again, and left whole about 27 ns after the departure time that its correctionField was formed for. ``tx_up`` now rises only when the handshake is complete and no beat has been written for two cycles. The pacer never leaves two slots in a row empty, so by then every beat taken before ``tx_up`` fell has arrived, and ``write_take``, which now requires ``tx_up``, has dropped it. Such a frame is dropped whole, because the transmit side discards the rest of it up to the next Start (e27305d). ``tx_up`` now stays low for up to 30 core cycles after it falls. The tests are ``+test=tx_reset``, which sweeps 42 transmit resets across the Start beats of event frames offered in every ready cycle and holds every frame that leaves whole to the departure band, and ``make tx-fifo-depth``, whose bench splits frames in 20 more transmit restarts. On release 1.1.1's RTL ``tx_reset`` fails on all four ports with frames leaving 59.4 to 62.6 ns after their Start beat (seed 1), and the depth check fails at depth 12 with frames 37.5 to 38.6 ns after the write of their Start beat against a band of 9.35 to 16.03 ns.

The TX FIFO lost beats and ran dry at TX_FIFO_DEPTH 6, 7 and 8
    The core side refused a beat when its view of the level reached the depth, but that view runs about two entries above the true level while the transmit side reads, so after a start a beat was dropped without a trace and its frame left short with a bad FCS. The core side now refuses a beat only at a view of the depth plus two. The set level was half the depth, which left the transmit side, whose view runs about two entries below the true level, too close to empty at depths 6 and 7: with ``tx_clk`` 100 ppm fast the flags never rose and a frame was cut with an Error character. The set level is now at least four (e27305d). At depth 8 a transmit reset during traffic also dropped a beat, from the stale beats of the defect above. Depth 12 keeps its levels, and its steady Start latency is unchanged. The test is ``make tx-fifo-depth``, which CI now requires to pass at every depth from 6 to 12 (c63d3f2). On release 1.1.1's RTL depths 6, 7 and 8 fail.

After an enable or a core reset during a receive reset, the first stamp came two edges late
    Release 1.1.1 holds the event FIFO's write side for two rx cycles after it acknowledges a restart that the core side asked for. A request of the core side that arrived while the receive side was in reset was acknowledged only after the release, so the hold added to the receive reset's own restart, and the first stamped Start was the one at the tenth rx edge instead of the sixth. ``tsu_restart`` now acknowledges a peer's request while in reset, where it has nothing to drain, so such a request completes within a reset of ten core cycles or more and the restart after the release is the receive reset's own (f644089). The test is the new part of ``+test=rx_reset``: 24 enables and 12 core resets inside receive resets of several lengths. On release 1.1.1's RTL the Start at the eighth edge is not stamped in 9 of the 24 enable cases and 1 of the 12 core-reset cases (seed 1).

A shadow write in cycle s+2 of a tod_sync was taken by the counter but not read back or counted
    ``tsu_cfg``'s read-back copy of the time shadow registers decided whether to take a write in the commit cycle, one cycle before ``tsu_tod`` decides on its armed bits. The copy now decides in ``tsu_tod``'s cycle, on the registered write and the same armed bits (1c77f12). After a ``tod_sync`` in cycle s that applies an armed operation, a write that takes effect in cycle s+1 or earlier is rejected and counted, and one in s+2 or later is taken, read back and used. The test is the new part of ``+test=time``, which sweeps the write from s-1 to s+4 and measures the increment that the next apply uses. On release 1.1.1's RTL the write in s+2 reads back the old value and is not counted, but the apply uses the new one.

Flat timing failed shift hold on input paths into column 0
    In shift the partitions' rx and tx chains take ``scan_clk`` from their own pin through the three buffers of the scan_clk tree, and in release 1.1.1 they arrived about 100 ps (SS) and 55 ps (FF) before the top's registers. They pulled the mean ``scan_clk`` arrival over both levels, the reference of the shift port budgets in flat timing, ahead of column 0's leaves, and flat timing failed shift hold on 84 input paths (-16.9 ps at FF, -19.8 ps at SS) while sign-off, which sees the partitions as their views, passed. The top's tree step now measures those chains as it measures the partitions' ``core_clk`` drops, at the pin's arrival plus the view's insertion, and pads the root of the scan_clk tree until they arrive with the taps (38acd5e). The test is ``make flat-timing``.

Test corrections
----------------

* The TX FIFO depth bench moves a ``tx_rst_n`` change off a ``tx_clk`` edge, because Verilator lost the clock edge that fell in the same picosecond and the bench then missed a beat (a2530e5).
* The bench's ``time`` run rounds the increment that it measures from two corrections to the nearest unit, since each correction drops the counter's sub-unit fraction. Truncating division read 0x10020 for 0x10021 at some seeds (5f09261).
* A frame that the bench gave up in a core reset is paired only with a frame cut by an Error character. Before, a whole frame of the same length could take its place when the design dropped it whole, as the Resets section allows (``core_reset`` seeds 12 and 25, 1bb63dc).

Flow changes
------------

* Global route repairs setup to 40 ps instead of 20 ps (8d70a43). r36's first route lost 42 ps between global route and the extracted route, on column 3 extractor paths through a BUFx24 that drives 104 loads.
* The ECO stage first swaps LVT cells on the worst failing setup paths for their SLVT twins, one at a time, and undoes a swap that adds a hold violation (8f1f3d4). A swap moves no cell and no wire. In r36 it took the top from -4.8 to +13.2 ps at SS with 21 swaps, so the routes stand. In r37 the route met setup and the stage repaired hold instead, in two rounds (runs/r37-record.rst).

Floorplan change
----------------

The routed partition of run r36 holds 2,566.2 um2 of cells, 61.79% of a core of 71.874 x 57.78 um: its netlist maps to 14,320 cells where release 1.1.1's RTL gave 16,168 with the same flow, and the core had been sized from release 1.0's netlist. The partition's outline loses eight rows (2.16 um), which leaves a core of 71.874 x 55.62 um (3,997.6 um2), and the top's die loses the same height, so that its north band keeps its 91.8 um and every macro, strap and cell above the partitions moves down with their north edge (4955b3b). The partition's north pins keep their x. In r37 the partition places at 58.8% and routes at 64.31%.

Verdicts
--------

The last line of each level's sign-off (run r37)::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The new RTL text moved the top's mutant draw. In r36's first sign-off, with the bench of 1bb63dc, the top caught 25 of 30 (``SIGNOFF FAIL tsu (not signed off): 28 passed; failed: mutants``). A bench check added after it, that its{n}_ts holds while port n is inactive, catches the survivor that keeps gate 3 open (224bbc0). Of the four survivors left, reading the RTL finds three that no input allowed by the interface reaches (runs/r36-record.rst). The own checks pass on r37's databases, utilization and flat timing in ``shift`` included.

Figures
-------

Every figure below is from run r37, with release 1.1.1's (run r35) beside it.

=======================================  ===============================  ===============================
figure                                   r37                              r35
=======================================  ===============================  ===============================
partition die; top die                   74.03 x 57.78 um; 312.01 x       74.03 x 59.94 um; 312.01 x
                                         153.90 um                        156.06 um
``tsu_port`` setup at SS, hold at FF     +57.0 ps, +7.4 ps                +37.5 ps, +5.0 ps
``tsu_port`` cells, area, utilization    14,320 synthesized, 2,552.7      16,168, 2,639.2 um2, 64.00%
                                         um2, 64.31%
``tsu_port`` power at TT, drop           9.88 mW, 0.32%                   9.96 mW, 0.31%
``tsu`` setup, ``func`` SS / TT / FF     +7.1 / +143.8 / +217.2 ps        +5.9 / +144.8 / +209.9 ps
``tsu`` hold, SS / TT / FF (both modes)  +9.5 / +8.2 / +5.5 ps            +3.8 / +4.6 / +3.4 ps
flat timing, ``func`` hold FF            +0.8 ps                          +3.4 ps
flat timing, ``shift`` hold SS / FF      +28.8 / +7.6 ps                  -19.8 / -16.9 ps (failed)
top's own cell area                      14,262.3 um2                     14,277.1 um2
top skew at SS, north port registers     55.1 ps, 20.7 ps                 63.1 ps, 19.7 ps
``tsu`` power at TT, drop                157.9 mW, 1.84%                  158.1 mW, 1.83%
mutants, tsu (all, control)              26 of 30, 17 of 20               26 of 30, 17 of 20
mutants, tsu_port (all, control)         27 of 30, 16 of 20               27 of 30, 15 of 20
SLVT share by count, tsu and tsu_port    1.77%, 0.32%                     0.51%, 0.26%
corridor                                 77.0%                            74.9%
=======================================  ===============================  ===============================

Open items
----------

* The top's four surviving mutants.
* The top's margins are thin: setup +7.1 ps at SS, hold +5.5 ps at FF in sign-off and +0.8 ps in flat timing.
* The ECO stage's repair judges the nets that it adds on parasitics with no wire; in r37 its first round turned +10.8 ps of setup into -22.0 ps, and its second round cleared it.
* ``tsu_egress`` judges a Start beat taken in the cycle of a ``tod_sync`` that applies a step or a set, or the next, against that operation, with the time of two cycles before. Only operations less than a second apart, which Time of day forbids, reach it; the bench's ``time`` run does at seed 14.
* No release run has been made of this release. The hand-off set of run r37's databases was written and the timing-model check passed on it (runs/r37-record.rst).
