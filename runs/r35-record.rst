r35: record run of the receive, transmit and port-sequencer mends
=================================================================

Run r35 laid out both levels again after three RTL mends (bfcb042): the event FIFO's write side is held for two rx cycles after a restart that the core side asked for, an enable that meets a draining port restarts it through PORT_WAKE, and drops travel as counts in the event words. It was ``make signoff`` (``--record``) at commit 8af6800 on an empty build folder, from 18:30 UTC on 2026-12-24. The flow, its settings and the constraints are release 1.1's.

Timeline (UTC, from the files' times):

==================================  ==============
step                                finished
==================================  ==============
partition synthesis, placement      18:31, 18:33
partition routed, ECO stage, views  18:47
top synthesis                       18:51
top placement                       19:00
top clock trees                     19:15
top global route                    19:31
top detailed route and GDS          19:57
top ECO stage                       20:01 (nothing to repair)
first top sign-off, own checks      20:52
==================================  ==============

The top's flow took 70 minutes (166 in rel1.1, whose ECO stage repaired hold in one round). At global route, timing repair met setup with its 20 ps margin and hold with 10 ps. The ECO stage read setup +5.7 ps at SS and hold +3.4 ps at FF with no failing endpoint, so the routed database is the final one.

First sign-off (r35a)
---------------------

The partition read ``SIGNOFF PASS tsu_port: 27 passed`` on the bench of 8af6800. A second partition sign-off was then started by hand, to take the new bench runs ``reenable`` and ``rx_drops`` (513c562); it also passed (27), but it emptied ``build/signoff/tsu_port`` while the top's sign-off read it. The top read::

    SIGNOFF FAIL tsu (not signed off): 25 passed; failed: mutants, power, ir, levels

Power, ir and levels stopped on the missing partition report. Mutants was a real miss: 25 of 30 caught against 26 (the draw follows the changed RTL text). The survivors were ``rx_reset_n || rx_reset_last`` inverted in ``tsu_port``'s start-path reset, ``merge_open`` stuck in ``tsu_egress``, ``held_valid`` stuck in ``tsu_correct``, a constant bit in ``tsu_egress``'s checksum lane select and a clock gate's test pin.

Own checks: the four-state reset check did not build, because Icarus Verilog refuses an enum assigned from a conditional operator in the new PORT_DRAIN arm, and flat timing failed hold in ``shift`` (below). Every other own check passed.

Changes after r35a, on the same databases
-----------------------------------------

* c9feadb writes the PORT_DRAIN exit as two branches. ``scripts/equiv_unit.sh tsu_clocks --ref HEAD --mode comb`` proves 117 of 117 points equal. The top synthesizes to a different netlist from it (wire numbering), so ``make`` at this commit would build the top again. The databases of r35 were built from the version before, and sign-off's rtl check holds their final netlists to the new RTL.
* 2a61e4e derives the TX FIFO's start level from the pointer round trip. At depth 12 the levels stay 4, 8 and 6: yosys equivalence of the old against the new ``tsu_tx_fifo`` at DEPTH 12 proves 4,309 of 4,309 points, and ``tsu_port`` synthesizes to the same netlist apart from source-line attributes.
* 16e9c68 makes the bench run ``rx_reset`` hold every port in receive reset for 12 to 27 rx cycles with frames arriving, then check that Starts at edges 3 to 5 are counted and every Start from edge 8 on is stamped. It catches the first survivor above.
* 5b225cb, after the second sign-off, makes the receive-reset sweep queue its frames through the bench's ``receive_source.send`` instead of writing the Start, preamble and Terminate again. The run's stimulus is unchanged: ``rx_reset`` takes 1,707 cycles with 124/111/111/118 stamps as in the sign-off, and the bench with the start-path reset mutant still fails with the same three lines.

Second sign-off (r35b)
----------------------

Both levels were signed off again at 16e9c68, one after the other, with ``--record``:

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's took 7 minutes (20:55 to 21:02) and the top's 43 (21:02 to 21:45). The top now catches 26 of 30 mutants and 17 of 20 in control logic. Its survivors are the checksum lane constant, ``held_valid`` in ``tsu_correct``, the clock gate's test pin and ``merge_open`` in ``tsu_egress``. The four-state reset check passes on c9feadb, and its failure demonstration fails as it should. The corridor (``scripts/corridor_usage.tcl`` on the database after the tree) is 74.9% at x = 96.1 um with no overflow. ``make -k own-checks`` at 44cece8 on the same databases passed every check and every failure demonstration except flat timing in ``shift`` (below): scan shift of 82 chains through the partitions and 10 in the partition, the four-state reset, the clock report, utilization (64.00%), channel widths and SLVT share.

Figures
-------

=======================================  ===============================  ===============================
figure                                   r35                              rel1.1
=======================================  ===============================  ===============================
``tsu`` setup, ``func`` SS / TT / FF     +5.9 / +144.8 / +209.9 ps        +26.1 / +146.4 / +209.6 ps
``tsu`` hold, SS / TT / FF (both modes)  +3.8 / +4.6 / +3.4 ps            +13.4 / +11.5 / +4.9 ps
``tsu_port`` setup SS, hold FF           +37.5 ps, +5.0 ps                +40.8 ps, +6.7 ps
flat ``func`` SS setup, FF hold          +5.9 ps, +3.4 ps                 +24.5 ps, +4.9 ps
flat ``shift`` hold SS / FF              -19.8 / -16.9 ps (fail)          FF +0.9 ps
top's own cell area                      14,277.1 um2                     14,303.2 um2
``core_clk`` skew in the top, SS         63.1 ps                          49.6 ps
worst slew (SS)                          312.2 ps                         268.2 ps
power at TT, drop VDD / VSS              158.1 mW, 1.83% / 0.94%          158.1 mW, 1.83% / 0.94%
coverage ``tsu``, ``tsu_port``           99.33 / 98.47%, 98.90 / 97.20%   99.32 / 98.60%, 99.43 / 98.48%
mutants ``tsu`` (all, control)           26 of 30, 17 of 20               26 of 30, 17 of 20
corridor at x = 96.1 um                  74.9%                            75.9%
=======================================  ===============================  ===============================

The worst setup path at SS runs from the input ``eg1_data[122]`` through its port budget to column 1's ``eg_ready`` register.

What failed or was not checked
------------------------------

* Flat timing (``make flat-timing``) fails hold in ``shift``: -19.8 ps at SS on 9 endpoints and -16.9 ps at FF on 84, every one an input port (``eg0_data``, ``eg0_valid``, ``scan_in``, ``eg0_ts``, ``eg0_ctrl``, two of ``eg3_data``, ``eg1_valid``) into a register of column 0. The input budget refers to the mean ``scan_clk`` arrival, which the flat netlist puts at a column-2 register (328.9 ps at SS), while column 0's ungated leaves arrive at 425.9 ps. Sign-off, which times the top with the partition's views, passes ``shift`` hold at +3.4 ps. Release 1.1 passed this check by +0.9 ps at FF. No repair was made.
* Setup at SS is +5.9 ps at sign-off, against +26.1 ps in rel1.1, and hold at FF +3.4 ps (rel1.1 +4.9). Detailed routing lost the 20 ps margin that global route held. The cause was not analysed.
* The TX FIFO depth check (``make tx-fifo-depth``) passes depths 9 to 12 and fails depths 6, 7 and 8, a listed miss (doc/integration.rst, Open items and limitations).
* No release run (fresh clone, ``--release``) was made of these mends, and no hand-off set was written.
