Trakai-TSU release 1.1.1
========================

Release 1.1.1 mends four defects in the receive and transmit crossings and the port sequencer, and lays out both levels again with them. It adds no feature. The ports, the outline (312.012 x 156.06 um), the partition's floorplan, the eight delay-buffer macros, the 24-cycle egress latency, the flow settings and the constraints are release 1.1's.

Its databases were built by run r35, ``make signoff`` (``--record``) at commit 8af6800 on an empty build folder, and signed off at commit 16e9c68 on the same databases (runs/r35-record.rst). The RTL at 16e9c68 differs from the RTL the databases were built from in two places, each proved equivalent (below), and sign-off's rtl check holds the final netlists of both levels to it. No release run, which builds a fresh clone with ``make signoff RELEASE=1`` and writes the hand-off set, has been made of this release yet.

The mends
---------

Each mend acts at the cause that was found in the RTL, and each defect has a bench run or own check that fails on release 1.1's RTL and passes now.

Late ingress stamps after a restart of the event FIFO from the core side
    After ``port_clear`` or ``core_rst_n`` restarts the event FIFO, its write side (``rx_clk``) served from the cycle in which it dropped ``ack``, but the read side reads only after it has seen ``ack`` fall and counted two quiet cycles. A Start written in between waited in the FIFO, and ``tsu_stamp`` samples the time a fixed number of cycles after the read, so its stamp came 3 to 5 ns late, outside the 2 ns window. ``tsu_restart`` now has a ``HOLD`` parameter: after a restart that the peer asked for, the side stays not serving for ``HOLD`` cycles after ``ack`` falls. The event FIFO's write side uses 2, which brings the first write to where the read side takes it as soon as it sees it. Starts in those two cycles are counted in RX_DROPn, as the interface allows for a Start received while the receive side restarts. Restarts after ``rx_rst_n`` are not held, so the sixth-edge rule of Resets is unchanged (bfcb042). The test is the second part of ``+test=reenable``: 48 enables of port 3 with a Start in lane 0 of every other beat from the enabling frame's Terminate. On release 1.1's RTL 4 to 7 of the 48 enables give a stamp 5.0 ns late (17 cycles after c0). A bench probe had also seen this with ``+test=enable`` at seeds 16, 20 and 26, which now pass at every seed from 1 to 40.

A port re-enabled while it drains sent frames early
    In PORT_DRAIN an enable went straight to PORT_RUN, with no ``port_clear``, so the TX FIFO, which had lost occupancy while no beat was written, was not centred again and frames left up to 6 ns before their departure time. Now an enable in PORT_DRAIN waits until the port is quiet for 32 cycles, as a disable does, and then restarts the port through PORT_WAKE with its gate kept open (bfcb042, c9feadb). PORT_DRAIN was the only state from which an enable reached PORT_RUN without the restart. The test is the first part of ``+test=reenable``: 40 disable and enable pairs 0 to 70 cycles apart at about 60% load. On release 1.1's RTL frames left 29.7 to 32.4 ns after their Start beat, against 36.52 ns.

RX_DROPn lost counts when most beats carried an unstamped Start
    ``tsu_sof`` sent each drop as a word of its own through the four-entry event FIFO, which moves fewer words than beats arrive, and its backlog saturated at 7. Drops now travel as a count of up to three in each event word (backlog of 15), and the partition paces them out on ``rx_drop`` one a core cycle from a 5-bit count, which also holds ``core_idle`` low (bfcb042). The test is ``+test=rx_drops``. On release 1.1's RTL RX_DROP0 read 2,694 after 3,200 beats with a Start in lane 3 of every beat, and 2,355 of 2,400 with one in five beats of six.

The TX FIFO lost beats at TX_FIFO_DEPTH 6 and 8
    ``tsu_tx_fifo`` set its start level from the depth alone. After a start the core side keeps writing until it sees the first read, and at small depths its view of the level reached the depth, so a beat was refused and its frame left short. The start level is now the lower of SET - 2 and DEPTH - 7, at least 1, from named round-trip terms (2a61e4e). The levels change only at depth 8 (start 2 to 1). The own check ``make tx-fifo-depth`` runs ``tsu_port`` alone with the top's pacer, starts, restarts and ``tx_clk`` 100 ppm off. Depths 9 to 12 pass. Depths 6, 7 and 8 still fail, a listed miss (Open items).

The partition's crossing entry for ``events_enable_copy`` now gives its own reason: a single level that follows PORT_ENABLE through the port sequencer and rises about six core cycles after the ``port_clear`` that restarts the event FIFO.

Changes after the layout
------------------------

* c9feadb writes the new PORT_DRAIN exit as two branches, because Icarus Verilog (the four-state reset check) refuses an enum assigned from a conditional operator. ``scripts/equiv_unit.sh tsu_clocks --ref HEAD --mode comb`` proves 117 of 117 points equal.
* 2a61e4e is the TX FIFO start level above. At depth 12 the levels stay 4, 8 and 6: yosys equivalence of the old against the new unit at DEPTH 12 proves 4,309 of 4,309 points, and ``tsu_port`` synthesizes to the same netlist apart from source-line attributes.

Verdicts
--------

The last line of each level's second sign-off (build/logs/signoff_tsu_port.log and build/logs/signoff_tsu.log, run r35)::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both ran with ``--record``, so the record check wrote the figures into ``runs/signoff.csv`` and compared nothing; under ``--release`` it compares them with that file. The first sign-off of the top had caught 25 of 30 mutants, one short, and the bench run ``rx_reset`` was strengthened to catch the start-path reset mutant (16e9c68). The own checks passed on r35's databases except flat timing in ``shift`` (Open items), and the four-state reset check, which did not build on bfcb042, passed after c9feadb.

Figures
-------

Every figure below is from run r35 unless the row names another run, with rel1.1's beside it.

=======================================  ===============================  ===============================
figure                                   r35                              rel1.1
=======================================  ===============================  ===============================
``tsu_port`` setup at SS, hold at FF     +37.5 ps, +5.0 ps                +40.8 ps, +6.7 ps
``tsu_port`` cells, area, utilization    16,168 synthesized, 2,639.2      15,498, 2,634.0 um2, 63.88%
                                         um2, 64.00%
``tsu_port`` power at TT, drop           9.96 mW, 0.31% / 0.31%           9.95 mW, 0.39% / 0.34%
``tsu`` setup, ``func`` SS / TT / FF     +5.9 / +144.8 / +209.9 ps        +26.1 / +146.4 / +209.6 ps
``tsu`` hold, SS / TT / FF (both modes)  +3.8 / +4.6 / +3.4 ps            +13.4 / +11.5 / +4.9 ps
flat timing, ``func`` SS setup and FF    +5.9 ps, +3.4 ps; fails, -16.9   +24.5 ps, +4.9 ps; +0.9 ps
hold; ``shift`` FF hold                  ps on 84 input-port paths
ECO stage                                nothing to repair                1 round, 55 cells
top's own cell area                      14,277.1 um2                     14,303.2 um2
synthesized cells, logic cells           88,979, 82,820                   88,838, 82,726
``core_clk`` skew in the top, SS         63.1 ps                          49.6 ps
north port registers, SS / FF            19.7 / 11.0 ps                   17.3 / 13.7 ps
worst slew                               312.2 ps (SS)                    268.2 ps
``tsu`` power at TT, drop VDD / VSS      158.1 mW, 1.83% / 0.94%          158.1 mW, 1.83% / 0.94%
coverage, ``tsu``                        99.33%, 98.47%                   99.32%, 98.60%
mutants, ``tsu``                         26 of 30, 17 of 20               26 of 30, 17 of 20
top's flow, synthesis to ECO stage       70 minutes                       166 minutes
=======================================  ===============================  ===============================

The centre corridor, measured by ``scripts/corridor_usage.tcl`` on r35's database after the tree, is 74.9% of the horizontal tracks at x = 96.1 um with no overflow (rel1.1 75.9%). The timing-model check was not run for r35, since no hand-off set was written.

Open items and limitations
--------------------------

* TX FIFO depths 6 to 8. At depth 8 the margins to empty and to full are both zero entries in steady state, and a ``tx_rst_n`` restart during traffic still drops a beat: the beats still in the egress pipeline are written once the core side serves again, while its view of the level still counts from a zero read pointer. Gating the write with ``live`` instead of ``serving`` passed 96 restart runs at depth 8 in a trial, but changes the logic at depth 12, so it needs a new layout. At depths 6 and 7 no start level and band pass: the pointer round trip (4.6 to 6.8 ns) and the start burst need more entries than the FIFO has. Keeping at least eight physical entries, or accepting depths 8 to 12 only, are the options; both change what TX_FIFO_DEPTH means.
* Flat timing fails hold in ``shift`` on 84 input-port paths into column 0 (-16.9 ps at FF, -19.8 ps at SS on 9), where sign-off passes with +3.4 ps. Release 1.1 passed it by +0.9 ps.
* Setup at SS closed with +5.9 ps (rel1.1 +26.1 ps).
* The top's own cell area and the centre corridor remain open as in release 1.1.
* The read-back copy of a time shadow register in ``tsu_cfg`` decides whether to take a write one cycle earlier than ``tsu_tod`` does, so after a ``tod_sync`` in cycle s a shadow write that reaches the counter in cycle s+2 is taken by the counter while the read-back keeps the old value. This was found by reading the RTL and was not simulated. ``tsu_cfg`` is unchanged in this release.

Rebuilding
----------

``make signoff`` at commit 16e9c68 or later builds both levels from an empty build folder and signs them off. Release 1.1 builds at 0c67e36 and release 1.0 at 64e9d84, each with its own Makefile. The functional ECO of release 1.2 (doc/eco.rst) runs at 2a586c9 only.
