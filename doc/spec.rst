Trakai-TSU specification
========================

Trakai-TSU stamps the start of every frame received on four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. The switch die carries sixteen instances, one for each group of four of its 64 ports. The block is built in ASAP7 at 1.0 GHz as one top level, ``tsu``, which holds four copies of one hardened partition, ``tsu_port``, and eight SRAM macros.

What you see at the pins and registers is specified in the Trakai-TSU interface, and the signals between the units in Trakai-TSU unit interfaces. This document describes how the design meets them, and derives its schedule, sizes and margins.

Levels and names
----------------

=========  ============  ==========================  ============================  ==========================================
level      module        instances                   cells (first synthesis)       layers
=========  ============  ==========================  ============================  ==========================================
top        ``tsu``       1                           about 86,000 of its own       signals M1-M7, power straps on M5-M9
partition  ``tsu_port``  ``u_port0`` to ``u_port3``  15,451 each                   M1-M6, supply pins on M6
=========  ============  ==========================  ============================  ==========================================

The partitions are placed west to east in the PCS lane order of the ports. The sign-off configurations are ``signoff/tsu.toml`` and ``signoff/tsu_port.toml``, and each includes the locked limits file of its name.

The block has two modes. In ``func`` both ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, every flop is clocked from ``scan_clk`` and every regional gate is open. Every constraint file and sign-off configuration names the modes so.

Clocks
------

=============  =========  =======================================================  =======================================
clock          period     enters                                                   clocks
=============  =========  =======================================================  =======================================
``core_clk``   1.000 ns   north edge, center                                       top flops, macros, partition core sides
``rx_clk0-3``  1.2798 ns  south edge, under its own partition                      receive side of one partition
``tx_clk``     1.280 ns   south edge, channel between ``u_port1`` and ``u_port2``  transmit side of all four partitions
``scan_clk``   10 ns      north edge, beside ``core_clk``                          every flop in ``shift``
=============  =========  =======================================================  =======================================

The receive clocks are timed at 1.2798 ns, the period of 781.25 MHz plus 100 ppm. Every clock is asynchronous to every other.

Data flow
---------

On the egress side each port's beats enter at the north pins into an input stage, and then go to the delay buffer and the header extractor side by side. The port region forms the residence time and sends a record of 131 bits and a valid (slot 3, residence 46, old correctionField 64, old checksum 16, checksum mode 2) to the shared correction pipeline. The patch comes back to the port's readout merge, and the FCS update follows the merge. The stream then enters the partition, crosses into ``tx_clk`` in the TX FIFO and leaves on the south pins.

On the ingress side each port's receive tap is registered at the south pins. Start-of-frame detection runs over the 16 byte lanes beside the PCS lane tracker, and an event FIFO carries each start into ``core_clk``. There the stamper corrects the time for byte lane and lane offset, the timestamp queue holds the stamps, and a retiming register in the top drives the north pins.

==========================================  =========  ============  =======================================================================================
unit                                        level      clock         function
==========================================  =========  ============  =======================================================================================
``tsu_tod``                                 top        ungated       time of day, rate and step adjust
``tsu_cfg``                                 top        ungated       configuration parser, register file, read replies
``tsu_clocks``                              top        root          scan clock mux, five regional gates and their enable registers, core reset synchronizer
``tsu_egress`` (x4)                         top        port gate     input stage, delay buffer, residence, merge, output stage
``tsu_extract`` (x4)                        top        port gate     L2, IPv4 and IPv6 PTP headers with up to two VLAN tags
``tsu_fcs`` (x4)                            top        port gate     incremental CRC-32 update of every changed frame
``tsu_correct``                             top        shared gate   4:1 round-robin arbiter, correctionField add, checksum update
``tsu_rx_tap``, ``tsu_sof``, ``tsu_lanes``  partition  ``rx_clk``    receive registers, start detection, deskew depth and marker slip of 20 PCS lanes
``tsu_stamp``, ``tsu_its_queue``            partition  ``core_clk``  stamp correction, timestamp queue
``tsu_tx_fifo``                             partition  both          TX FIFO of ``TX_FIFO_DEPTH`` entries of 144 bits, occupancy control
==========================================  =========  ============  =======================================================================================

Every special cell sits behind a wrapper (``tsu_sync``, ``tsu_reset_sync``, ``tsu_clock_gate``, ``tsu_clock_mux`` and ``tsu_delay_ram``). ``TX_FIFO_DEPTH`` (default 12, accepted 6 to 12) is the one sizing parameter. It is set once, after the first synthesis, to bring the partition nearest 23,000 cells, and ``tsu`` never overrides it.

Throughput
~~~~~~~~~~

Each port moves 128 bits in every cycle in which ``eg{n}_ready`` is high, and the 781.25 MHz transmit clock caps the sustained rate at 25 beats in 32 core cycles. A port that takes every beat offered at line rate therefore carries 100 bits per core cycle, and this is what 128 bits per core cycle means at this interface. The workload run of the testbench prints ``FIGURE port_bits_per_cycle X``, the lowest of the four ports' accepted egress bits per core cycle, counted from the cycle in which the TX FIFO first reaches its set occupancy. The goal is at least 99.8.

The correction pipeline takes one record per cycle. A minimum frame with its preamble and inter-frame gap occupies more than five beats, so four ports can offer at most four records in five cycles. The collide run of the testbench presents records from all four ports in the same cycle, repeatedly, to show this.

Egress schedule
---------------

The egress latency is fixed at 24 core cycles by the Trakai-TSU interface (Egress interface). These cycles hold the delay buffer's write and read, the wait at the shared pipeline and the FCS update, so you can compute the departure time when the Start beat arrives.

Cycles count from 0, the cycle in which the Start beat is taken. Beat b is written to the delay buffer in cycle b+1 and read so that it reaches the merge in cycle b+20. The worst header is a preamble, two VLAN tags, IPv6 and UDP with the Start in lane 0. Its UDP checksum starts at wire offset 76 (beat 4) and its correctionField ends at wire offset 93 (beat 5).

=====  ========================================================
cycle  event
=====  ========================================================
0      Start beat taken at the pins
6      beat 5, with the end of the correctionField, written
8      extractor verdict and record formed
9      record registered at the input of ``tsu_correct``
12     latest grant, after waiting behind the other three ports
18     patch leaves ``tsu_correct``, six cycles after the grant
19     patch registered at the merge
24     beat 4, the first changed byte, reaches the merge
=====  ========================================================

The patch is in place five cycles before it is needed. The margin holds for every header because the last byte that the record needs never lies more than one beat after the first byte that changes. Over UDP, every header length is a multiple of four bytes, so the checksum starts in a lane divisible by four and the correctionField, which ends 17 bytes later, ends in the next beat. Over layer 2 the first changed byte is the start of the correctionField itself, which spans at most two beats. IPv4 options, fewer VLAN tags or a Start in lane 8 move both ends by the same number of beats, and the record and the merge move with them.

Beat b leaves the merge in cycle b+20, the FCS update takes at most three cycles, and the beat enters the partition's input register in cycle b+24. A record that misses its beat makes the frame leave unchanged with an error count. The merge decides once per frame, so a frame is changed whole or not at all.

The schedule counts beats, so it needs ``eg{n}_valid`` high in every ready cycle from Start to Terminate, and the testbench asserts that rule of the interface in every run. A low ready cycle between beat 4 and beat 5 costs one cycle of the margin. The pacer never leaves two low cycles in a row, so at least four cycles of margin remain.

Delay buffer
~~~~~~~~~~~~

Each port's delay buffer is two ``fakeregfile_128x64`` macros side by side, 128 beats of 128 bits. A beat lives for about 19 cycles, so only about 20 of the 128 words are in use at any time. The write mask is tied high and both clock pins take the port's gated ``core_clk``.

The macro is 8.36 x 33.6 um with all pins on its west edge (M4). The kit ships a typical-only Liberty view (read data 218 ps after ``rclk``, setup 50 ps), a LEF and no GDS, and its Verilog model has the wrong ports. The project therefore keeps its own simulation model, times the macro with the 10% derate for typical-only views, and lets the GDS merge accept the empty macro. Every figure that rests on this model is an estimate and is marked so.

FCS update
~~~~~~~~~~

Patching and read replies change bytes that the FCS covers. ``tsu_fcs`` carries the CRC-32 of the XOR difference between old and new bytes from the first changed beat, advances it over every later beat and XORs it into the FCS as it passes. A frame that arrived with a bad FCS therefore still leaves with a bad one.

Departure and residence
-----------------------

The departure time and the residence are formed in each port region by the rules in the Trakai-TSU interface (PTP event frames). The region reads the time from its column's copy, two cycles behind the counter, and corrects for the copy's delay.

The reset value of each port's EGRESS_LATENCYn covers the 24 cycles, the partition's fixed core-side stages, the TX FIFO at its set occupancy and the transmit register. Software adds the PCS and PMA delay.

The residence is held in 46 bits of 2^-16 ns. A residence that is negative or at least one second is rejected, and one second is 6.55 x 10^13 units, below 2^46 (7.04 x 10^13). Because the range check follows the step removal, a frame stamped before a negative step is not rejected by mistake. For example, a frame stamped at 100 s that spends 4 us in the switch while a -10 us step is applied would show -6 us without the removal. The last applied step is held in ``tsu_tod`` on the ungated clock, so that a region whose gate was closed at the step still sees it.

Only the last step is kept and the step epoch is one bit. You must therefore leave at least one second between two applied steps or sets, because a frame that saw two of them would be corrected for the second alone.

Correction pipeline
-------------------

``tsu_correct`` grants one record per cycle in round-robin order, so a record waits at most three cycles. It adds the port's asymmetry and the residence to the old correctionField (64-bit signed) and updates the UDP checksum by the incremental rule over the four correctionField words. The patch, which names the port, the slot, the new correctionField and the new checksum, leaves six cycles after the grant. Its 64-bit adders are split over these stages.

Time counter
------------

``tsu_tod`` adds a 48-bit increment (nominal 1.0 ns) to {ns, fraction} in every cycle. The cycle holds one 48-bit adder and a multiplexer. The sum and the sum less 10^9 ns are formed in parallel and the one in range is selected, and the seconds field takes the carry of that choice. The increment has a further 32-bit sub-fraction, summed in a register of its own, whose registered carry enters the adders in the next cycle. Rate adjust therefore resolves 2^-48 ns per cycle with no added depth. Step and set reach the adder through a registered operand on a separate path, so they add no logic to the counting cycle.

The sixteen counters must agree, because a frame is stamped in one instance and corrected in another. Time writes are therefore held in shadow registers and applied together at ``tod_sync``, and the counter starts at the first ``tod_sync`` after reset. A write that straddled a ``tod_sync`` pulse would leave one instance a step behind the others for good, so the switch issues ``tod_sync`` only after every instance reports its writes armed, and writes are refused while armed (Trakai-TSU interface, Time of day).

Every time in the block, from the counter through the stamp corrections, the copy delays, the departure and the residence, wraps at 10^9 ns with a carry into or a borrow from the seconds. Each of these adders is tested at the rollover.

Registered copies of the time feed each port column and partition. Each copy is made in its own column, and each user corrects for its copy's fixed delay.

Configuration
-------------

Configuration frames arrive on port 0's egress stream and are parsed by ``tsu_cfg`` from port 0's input register. The frame format and register map are in the Trakai-TSU interface (Configuration frames, Register map). Port 0's input stage, its ready pacer and the parser are on the ungated branch, so configuration still works while port 0 is disabled.

The parser gives one verdict per frame within 12 cycles of the Start beat, eight cycles before beat 0 reaches the merge. A write frame is consumed at the merge. Only the lanes from the frame's own Start through its Terminate are replaced with Idle characters, so a neighbouring frame that shares the first or last beat passes unharmed. The writes are staged and committed in entry order once the FCS has checked good. A read frame is answered at the merge in the same way as a patch, and ``tsu_fcs`` mends its FCS. Both are bounded by the frame's Start and Terminate, whatever its length and count fields say.

Clocks and gating
-----------------

Regional gates
~~~~~~~~~~~~~~

``core_clk`` enters at the center of the north edge and passes ``tsu_clock_mux``, which selects ``scan_clk`` in ``shift``. The mux output feeds the ungated branch and five ``tsu_clock_gate`` cells placed within a few um of the root.

====  ======================================================================================================================================
gate  clocks
====  ======================================================================================================================================
0-3   port region n: input stage (not port 0's), two macros, extractor, merge, FCS update, output stage and the partition's ``core_clk`` pin
4     ``tsu_correct``
====  ======================================================================================================================================

The time counter, the configuration, port 0's input stage, the ready pacers, the ``its{n}_valid`` qualifiers, the enable registers and the reset synchronizer stay on the ungated branch. In ``shift``, ``test_mode`` drives each gate's test enable and opens it. While the core reset is asserted every enable is forced to 1, so that every gated flop sees its synchronous reset.

Gate-enable budget
~~~~~~~~~~~~~~~~~~

The gates sit near the root, so their clock pins see little insertion delay, while the registers that launch their enables see the full 595 ps of the balanced branch. Each enable register is therefore clocked from the balanced ungated branch like every other top flop, placed beside its gate, and its Q drives the enable pin and nothing else. This is the design's one path that is launched late and captured early.

========================================  ====
item                                      ps
========================================  ====
core clock period                         1000
enable register clock (balanced branch)   -595
gate clock pin (one or two root buffers)  +60
setup uncertainty                         -30
ICG enable setup at SS                    -45
left for clock-to-output and wire         390
========================================  ====

The 5% OCV derate on the 535 ps of launch branch that is not shared with the gate takes roughly 27 ps more, so the register must sit within a few um of its gate. The clock report on the routed database gives the slack of every gate enable at SS and FF, and it must be positive in both modes.

Shared gate
~~~~~~~~~~~

Gate 4 opens on activity. An enable formed from the pipeline's own input valid could not cross the band and reach the root in time, so each port region raises ``rec_due`` one cycle before its record. If a region raises ``rec_due`` in cycle k, the enable register takes it with the pipeline's ``busy`` flag at the start of cycle k+1, and the first gated edge arrives at the start of cycle k+2, when the record is registered.

Port enable and disable
~~~~~~~~~~~~~~~~~~~~~~~

Port enables come from PORT_ENABLE through a sequencer on the ungated branch. The sequencer tracks whether a frame is open at the input after each accepted beat. On a disable it drops ``eg{n}_ready`` at once if no frame is open, and otherwise after the first beat that leaves none open (a beat can close one frame and open the next). It then stops the partition's event writes, waits until the egress pipeline, the TX FIFO, the event FIFO and the timestamp queue are empty, and closes the gate. ``its{n}_valid`` is ANDed with an ungated port-active bit.

On an enable the sequencer opens the gate first, then pulses ``port_clear``. This clears the port's core side, restarts its FIFOs through the reset handshake and re-centres the TX FIFO. Ready rises at the next pacer slot, and the input stage discards beats until the next Start. Port 0 is the exception, because its input stage and pacer stay clocked while it is disabled.

Clock trees
~~~~~~~~~~~

The ``core_clk`` trunk is drawn by script. It has root buffers, a balanced east-west trunk in the north band with one tap per port column, and a drop to each partition's pin, balanced against the partition's own insertion as its Liberty view gives it. ``tx_clk`` runs from its south pin through the south channel as a balanced tree to the four partitions' pins. Each ``rx_clk`` is local to its partition. Inside a partition the rx and tx logic sits in the southern part and the core-side logic in the northern part.

=============  ============================================  =================  ============================================
clock          sinks                                         insertion at most  skew at most
=============  ============================================  =================  ============================================
``core_clk``   top flops, macro clock pins, partition flops  595 ps             80 ps in the top, 100 ps across the boundary
``rx_clk{n}``  its partition                                 350 ps             80 ps
``tx_clk``     four partitions                               595 ps             100 ps
=============  ============================================  =================  ============================================

The 595 ps of ``core_clk`` match the switch flops across the north edge. Sign-off holds the registers on port paths within 5% of the period of their mean arrival. The ungated ready and qualifier flops sit on another branch than the gated input registers, so two tighter targets of the project's own keep a margin at SS and FF. The top's north port registers, ungated ones included, must lie within 40 ps of their mean arrival. Each partition's rx input and tx output registers must lie within 50 ps.

Resets
------

``core_rst_n`` is synchronized once at the root and sent as a registered synchronous reset to the port regions and to each partition's ``core_rst_n`` pin. ``rx_rst_n{n}`` and ``tx_rst_n`` enter the partitions raw and are synchronized there on ``rx_clk`` and ``tx_clk``. Datapath flops use synchronous reset, because the ASAP7 scan flops have no asynchronous reset. In ``shift``, ``test_mode`` holds every synchronizer output inactive. What each reset clears is given in the Trakai-TSU interface (Resets).

FIFO reset handshake
~~~~~~~~~~~~~~~~~~~~

The two sides of a crossing FIFO never reset their pointers apart, because a pointer that jumps to zero can be sampled as a phantom value on the other side. The pointer registers are therefore kept off the domain resets and are cleared only by the handshake below.

1. The side in reset, or cleared at enable, freezes its pointer and raises a request.
2. The peer sees the request through ``tsu_sync``, stops, resets its own pointer and acknowledges.
3. The first side, once its own reset has ended, sees the acknowledge, resets its pointer and drops the request.
4. The peer sees the request drop and drops the acknowledge, and both pointers restart.

Each side ignores the peer's pointer while a request is pending. A transmit stream cut in mid-frame is ended with an Error character. No port accepts a transfer while the logic behind it is in reset, so ``eg{n}_ready`` is low during either reset of that port's path.

Crossings
---------

===================================================  ===========================================  ===========  ==================
crossing                                             scheme                                       level        max delay
===================================================  ===========================================  ===========  ==================
event FIFO pointers, ``rx_clk{n}`` and ``core_clk``  Gray pointers through ``tsu_sync``           partition    0.9 ns
TX FIFO pointers, ``core_clk`` and ``tx_clk``        Gray pointers through ``tsu_sync``           partition    0.9 ns
FIFO data words                                      read behind the pointer that qualifies them  partition    destination period
handshake and enable flags                           ``tsu_sync``                                 partition    destination period
resets                                               ``tsu_reset_sync``                           each domain  destination period
===================================================  ===========================================  ===========  ==================

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. There are no clock groups and no blanket false paths.

A Gray pointer is only safe if at most one of its bits is in flight when the destination samples it. A pointer launched on ``core_clk`` can change every 1.0 ns, so a bound of one destination period (1.28 ns) is not enough. For example, the TX FIFO write pointer goes from Gray 001 to 011 at 0 ns and to 010 at 1.0 ns. With 1.25 ns on the path of bit 1 and 0.10 ns on that of bit 0, a ``tx_clk`` edge at 1.15 ns captures 000, a value outside the transition. The event FIFO's read pointer, from ``core_clk`` to ``rx_clk{n}``, fails the same way. Every Gray pointer crossing is therefore bounded by the shorter of the two periods less the skew of the pointer's source flops, about 0.9 ns, and each pointer is registered straight into its synchronizer with no logic between. The data words are held stable for at least two destination cycles before the pointer that exposes them arrives, so one destination period is enough for them.

Floorplan
---------

Partition utilization is the cell area of the routed partition (taps, scan flops, clock tree and repair buffers included, fill and decap excluded) over its core area, and it must come to 62%. The core is therefore sized from the synthesized area times the growth that placement, scan, the tree and repair add. CI holds the placed design to the matching placed figure.

The cell counts below are those of the first synthesis (r01), at ``TX_FIFO_DEPTH`` 12, and the core was first drawn from them. Synthesis has since given two netlists from RTL a few lines apart, of 14,320 cells (run r36) and 16,091 cells (run r38), and the core is sized for the larger. The planned 23,000 partition cells and 18,000 top cells were estimates made before any RTL. Each level's size bar is twice its first synthesis, and nothing is added or cut to meet an estimate.

======================================  ====================================================
item                                    value
======================================  ====================================================
partition cells, first synthesis        15,451 (bar 31,000), 2,142 um^2
partition core                          71.87 x 57.78 um (4,153 um^2)
partition die                           74.03 x 59.94 um (4,437 um^2, goal at most 4,572)
top's own cells, first synthesis        about 86,000 (bar 172,000), 12,400 um^2
macros                                  8 x 8.36 x 33.6 um (2,247 um^2)
north band                              309.9 x 91.8 um
die                                     312.01 x 156.06 um (48,693 um^2, goal at most 50,110)
======================================  ====================================================

The four partitions and their channels tile the width. Each port owns a 77.95 um column, which is its 74.03 um partition and a 3.92 um channel, well inside the 10 um allowed. The strip south of the partitions is 3.24 um deep (12 rows) and carries the south pins' buffers and the ``tx_clk`` tree. The north band above the partitions is 91.8 um deep and holds the top's own cells, the eight macros and the clock root. The die is about twice as wide as it is high.

===========================  ===========================  ===============
region                       x (um)                       y (um)
===========================  ===========================  ===============
south strip                  1.08 to 310.93               1.08 to 4.32
``u_port{n}``                2.11 + 77.95n, 74.03 wide    4.32 to 64.26
channels between partitions  3.92 um wide                 4.32 to 64.26
north band                   1.08 to 310.93               64.26 to 154.98
===========================  ===========================  ===============

North band
~~~~~~~~~~

In the north band each port owns the 68 um column above its partition. Its input stage runs along the north edge, its two macros stand below it (one R0 and one MY, so that their pin edges face the merge logic between them), and the merge and output stage sit just above the partition's north edge. The extractor lies on the inner side of the column. ``tsu_correct``, ``tsu_tod``, ``tsu_cfg`` and the clock root fill the inner halves of columns 1 and 2.

Records, patches and time copies of ports 0 and 3 cross columns 1 and 2, where the macros block M1 to M4. The corridor above or below the macros carries them, and the top's global route must show that crossing at no more than about 70% of its horizontal tracks. The top's placement density map must show no crowding in the center columns, which an earlier cut of this plan filled to 74% against 39% in the outer ones.

Pins
~~~~

Port n's 339 north pins (egress and ingress timestamps) lie within its column on M5 and M7, and its south pins lie under its partition. The clocks, resets, ``tod_sync`` and the test pins lie at the center of the north edge, except ``tx_clk`` and ``tx_rst_n`` in the south channel between ``u_port1`` and ``u_port2`` and the receive clocks and resets under their partitions. ``tsu_port`` has its rx, tx, ``rx_clk``, ``tx_clk`` and reset pins on its south edge, and its core-side, ``core_clk`` and scan pins on its north edge.

Power
-----

Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on the M6 straps. The top has the same in the north band and the south strip, and adds an M7, M8 and M9 mesh over the whole die that reaches the partitions' M6 pins through via stacks. The M7 straps lie under the M9 straps of their own net and carry the south strip's current up to the M8 straps over the partitions. The rest of M7 carries the top's signals. The top is fed over its M9 straps, as the switch's grid feeds the block.

The drops of the two levels add, so the 3% static drop per rail is shared out as 0.6% inside a partition and 2.4% in the top. The partition measured 0.39% (r14), so most of the budget goes to the top, whose macros and clock buffers draw current over long straps. Each macro is taken at 3 mW rather than at the power of its typical-only view, so the top's IR results are estimates.

Scan
----

An odb script turns every flop into an ``SDFH`` scan flop. These have only a QN output, so the chains invert. Chains are stitched by placement, and each holds flops of one clock domain only, so no lockup latch is needed. A chain holds at most about 400 flops, and the chains of a level are balanced. Synchronizer and reset-synchronizer flops stay off the chains and are listed.

==============  ======  ================  ========================
level           chains  capacity (flops)  expected flops
==============  ======  ================  ========================
top             42      16,800            16,686 at the first synthesis
each partition  10      4,000             3,466 at the first synthesis
==============  ======  ================  ========================

The plan's 20 and 8 chains were resized after the first synthesis, which gave the top 2.4 times its planned flops. The partition's ten chains are shared out as seven on ``core_clk``, one on ``rx_clk`` and two on ``tx_clk``, in proportion to their counts. A load of 400 flops takes 4 us at 100 MHz.

Timing plan
-----------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV. The setup uncertainty is 30 ps on ``core_clk`` and 40 ps on the PCS clocks, and the hold uncertainty is 8 ps.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, with ``BUFx4_ASAP7_75t_L`` as driver and 5 fF of load on every port. Minimum delays are 0. In ``shift`` every port is given 2 ns of the 10 ns scan period.

==================  =====  =============  ===========================================
interface           edge   clock          budget outside the block
==================  =====  =============  ===========================================
switch egress       north  ``core_clk``   input 500 ps, ``eg{n}_ready`` output 450 ps
ingress timestamps  north  ``core_clk``   output 450 ps
``tod_sync``        north  ``core_clk``   input 500 ps
receive tap         south  ``rx_clk{n}``  input 510 ps
transmit            south  ``tx_clk``     output 510 ps
==================  =====  =============  ===========================================

No other top port may begin with ``eg``, ``its``, ``rx`` or ``tx``, because the locked budgets match these prefixes. Scan outputs are ANDed with ``test_mode``, so they are constant in ``func``.

Every signal between the top and a partition is registered on both sides within about 10 um of the pin. The partition's own budgets give 60% of the period to the outside. The top has no register on an rx clock, so its rx budgets count from the clock edge at the port, and the partition times its rx inputs from its ``rx_clk`` pin as well. Its own hold repair then covers its clock insertion, which the top cannot see.

Binding paths
~~~~~~~~~~~~~

LVT is the main flavour. SLVT is used only where repair needs it, on at most 32% of the cells. The paths below are expected to bind.

================================  ==============================================================
path                              answer
================================  ==============================================================
time counter                      one adder and a select, step and set on a registered operand
64-bit adders of ``tsu_correct``  split over the six cycles from grant to patch
extractor byte multiplexers       two cycles from the correctionField's last beat to the verdict
macro read                        240 ps with the derate, registered at the merge (estimate)
north inputs with 500 ps outside  input register within a few um of the pin
================================  ==============================================================

Placed timing at SS, with scan flops, gates, 5% OCV and uncertainty, must be within 50 ps (5% of the period) before routing starts.

Figures measured by the project
-------------------------------

The sign-off command does not give the figures below, so the project's own scripts measure them. The routed-database report of insertion, skew and gate-enable slack goes to the chip team with the hand-off views.

=====================================  ==============================================  =====================================================
figure                                 target                                          run
=====================================  ==============================================  =====================================================
partition utilization                  62% routed, matching figure placed              utilization script on the placed and routed partition
channel widths                         10 um at most                                   floorplan check in CI
insertion delay per region, SS and FF  as in Clock trees                               clock report on the routed database
skew per region, SS and FF             as in Clock trees, port registers 40 and 50 ps  clock report on the routed database
gate-enable slack per gate, SS and FF  positive in both modes                          clock report on the routed database
SLVT share                             32% at most                                     cell report on the routed database
crossing of columns 1 and 2            about 70% of tracks at most                     global-route congestion of the top
flat timing across the hierarchy       no violation                                    flat timing script at both corners
scan shift                             every one of the 82 chains passes               shift simulation
control outputs after reset            none unknown                                    four-state simulation (Icarus)
``port_bits_per_cycle``                at least 99.8                                   workload run of the testbench
=====================================  ==============================================  =====================================================

The cell counts of both levels are measured by the first synthesis against the estimates of 23,000 and 18,000.

References
----------

* IEEE 1588-2019, Precision Time Protocol.
* IEEE 802.1AS, time-sensitive networking profile of PTP.
* IEEE 802.3, clause 82 (100GBASE-R PCS).
* RFC 1624, computation of the Internet checksum via incremental update.
