Trakai-TSU integration notes
============================

Both levels were laid out again in run r38 with the mend of release 1.1.3 (doc/release-1.1.3.rst), after which ``tx_up`` stays low for 26 core cycles after it falls, and with the mends of release 1.1.2 (doc/release-1.1.2.rst), on release 1.1.1's outline (runs/r38-record.rst). The partition is 74.034 x 59.94 um and the top 312.012 x 156.06 um. Both levels read SIGNOFF PASS on r38's databases and every own check passes; no release run has been made yet. The pins and macros are release 1.1's (run rel1.1, commit 0c67e36, runs/rel1.1-record.rst), which were release 1.0's. Every figure below names the run that gave it, and figures of r37 are of an outline eight rows lower (74.034 x 57.78 and 312.012 x 153.9 um). The pins and registers are specified in the Trakai-TSU interface, and the floorplan, clocking and budgets are derived in the Trakai-TSU specification.

Instantiation
-------------

Instantiate ``tsu`` with no parameter override. ``TX_FIFO_DEPTH`` is fixed inside the partition, and every copy is the same layout.

The block uses M1 to M7 for its cells and signals and carries a power mesh on M8 and M9 over the whole die, so no chip signal can be routed over it.

The die is cut into four columns of 78.0 um, one for each port. The pin script places the pins as below, on M5 and M7, and the LEF gives their exact positions.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - position
   * - ``core_clk``, ``scan_clk``, ``tod_sync``
     - north
     - within 2 um of the middle (x = 156.0 um)
   * - ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in[41:0]``, ``scan_out[41:0]``
     - north
     - within 39 um of the middle
   * - ``eg{n}_*``, ``its{n}_*``, ``scan_in`` and ``scan_out`` bits 42+10n to 51+10n
     - north
     - column n
   * - ``rx{n}_*``, ``tx{n}_*``, ``rx_clk{n}``, ``rx_rst_n{n}``
     - south
     - under partition n
   * - ``tx_clk``, ``tx_rst_n``
     - south
     - within 1 um of the middle, in the channel between ``u_port1`` and ``u_port2``

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - period in the constraints
     - clocks
   * - ``core_clk``
     - switch core PLL, 1.0 GHz
     - 1.000 ns
     - top registers, macros, the partitions' core side
   * - ``rx_clk0-3``
     - recovered PCS clock of port n, 781.25 MHz +/-100 ppm
     - 1.2798 ns, the +100 ppm period
     - receive side of partition n
   * - ``tx_clk``
     - transmit PLL of the four ports, 781.25 MHz
     - 1.280 ns
     - transmit side of all four partitions
   * - ``scan_clk``
     - tester, 100 MHz
     - 10 ns, in ``shift`` only
     - every flop in ``shift``

Every clock is asynchronous to every other. The block is timed with a setup uncertainty of 30 ps on ``core_clk`` and ``scan_clk`` and 40 ps on the PCS clocks, and a hold uncertainty of 8 ps.

``core_clk`` passes the scan clock mux at the root, beside which stand the five regional gates. A trunk along the north band carries each branch to its taps, and a drop buffer just north of each partition feeds its ``core_clk`` pin, padded so that the partition's flops arrive with the top's. ``tx_clk`` runs from its pin through the south channel on three buffers, placed so that the wire to each partition has the same length. Each ``rx_clk{n}`` runs straight from its pin into partition n. ``scan_clk`` reaches the root mux and, through a tree of three buffers just above the partitions, their ``scan_clk`` pins. The root of that tree is padded so that the partitions' rx and tx chains, which take ``scan_clk`` from that pin in shift, arrive with the taps.

Latency
~~~~~~~

The table gives the insertion delay from each clock pin of the block to its registers on the routed top, with extracted parasitics, as the project's clock report measured it. Partition flops are counted at the partition pin's arrival plus the clock tree path of its Liberty view.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - insertion at FF
     - skew at SS
     - target
     - run
   * - ``core_clk``, every sink
     - 396.4 ps at most, mean 367.3 ps
     - 242.5 ps at most, mean 221.6 ps
     - 65.4 ps (47.4 ps at FF), the same across the partition boundary
     - 595 ps, skew 80 ps in the top and 100 ps across the boundary
     - rel1.0
   * - ``rx_clk{n}``
     - 158.2 to 158.4 ps
     - 95.9 to 96.0 ps
     - 16.4 ps (11.3 ps at FF)
     - 350 ps, 80 ps
     - rel1.0
   * - ``tx_clk``
     - 216.1 ps
     - 135.2 ps
     - 22.3 ps (15.7 ps at FF)
     - 595 ps, 100 ps
     - rel1.0
   * - ``scan_clk``
     - mean 397.1 ps (sign-off's mean arrival at the registers, in ``shift``)
     - mean 232.0 ps
     - not recorded
     - none
     - rel1.0

The ``core_clk`` mean is taken over the 16,752 sinks of the top. The registers behind the north pins arrive at a mean of 371.5 ps at SS and 226.4 ps at FF, and lie within 24.0 ps and 15.0 ps of it (rel1.0, target 40 ps). Each partition's rx input and tx output registers lie within 2.3 ps and 3.9 ps of theirs at SS (rel1.0, target 50 ps).

Port budgets
------------

Each budget is the part of the period left to your side of the pin. It counts from the mean arrival of the clock at the block's registers on that clock. For ``core_clk`` this is the mean arrival at the top's own registers. The top has no register of its own on ``rx_clk{n}`` or ``tx_clk``, so for the receive and transmit pins the budget counts from the clock edge at the block's clock pin. Balance the flops on your side of each north pin to the block's mean ``core_clk`` arrival, or take the difference out of your budget.

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with 5 fF in the constraints, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - budget in ``func``
     - first or last register
   * - ``eg{n}_data[127:0]``, ``eg{n}_ctrl[15:0]``
     - ``core_clk``
     - input 500 ps
     - Input register of ``g_column[n].u_egress`` in the top, on the ungated branch for port 0 and behind gate n for the others. A select on ``eg{n}_valid`` turns a beat without valid into Idle characters. The Start decode of lanes 0 and 8 and the Terminate decode of all 16 lanes also feed the frame tracking flops (``frame_open``, ``run``, ``discard``, ``eg_ready``) on the ungated branch.
   * - ``eg{n}_ts[95:0]``
     - ``core_clk``
     - input 500 ps
     - Input register of ``g_column[n].u_egress``, with no logic before it.
   * - ``eg{n}_valid``
     - ``core_clk``
     - input 500 ps
     - The frame tracking flops and the input register's select, as above.
   * - ``eg{n}_ready``
     - ``core_clk``
     - output 450 ps
     - The ready pacer's register in ``g_column[n].u_egress``, on the ungated branch, with no logic after it.
   * - ``its{n}_ts[95:0]``, ``its{n}_valid``
     - ``core_clk``
     - output 450 ps
     - The retiming register of column n in the top, on the ungated branch, with no logic after it. ``its{n}_valid`` is ANDed with the port-active bit before that register.
   * - ``tod_sync``
     - ``core_clk``
     - input 500 ps
     - ``u_tod`` at the centre of the top. The pin is registered once, and also drives the enable of the counter's start flag and, through one OR gate, the load enable of the registers that hold the increment in force.
   * - ``rx{n}_data``, ``rx{n}_ctrl``, ``rx{n}_valid``, ``rx{n}_lane_*``, ``rx{n}_am_*``
     - ``rx_clk{n}``
     - input 510 ps
     - ``u_rx_tap`` inside partition n, with no logic before it. The top carries these pins straight to the partition.
   * - ``tx{n}_data[127:0]``, ``tx{n}_ctrl[15:0]``
     - ``tx_clk``
     - output 510 ps
     - The transmit register of ``u_tx_fifo`` inside partition n, with no logic after it.

The egress inputs carry the block's deepest logic between pin and register: the frame tracking decodes Start and Terminate at the pins, and ``eg{n}_valid`` selects every data bit of the input register through an AND gate. They are the top's worst setup paths: ``eg3_valid`` and ``eg0_valid`` into the input registers at +24.5 ps at SS in flat timing of the final top (rel1.1), which the main flow met before the ECO stage. In release 1.0, 25 input registers of ports 2 and 3 missed setup at SS by up to 14.7 ps on paths from ``eg{2,3}_valid`` before the ECO stage, which repaired them (rel1.0).

The resets are asynchronous inputs. The block bounds only its own wire from each reset pin to its synchronizer (1 ns), and they have no budget for your side. In ``func`` the test inputs are held at 0 and ``scan_out`` is constant, so they have no budget either. In ``shift`` every port has 2 ns of the 10 ns scan period (see Scan).

The switch must keep ``eg{n}_valid`` high in every cycle in which ``eg{n}_ready`` is high, from a Start beat through its Terminate beat, because the block counts beats to hold its fixed latency. ``eg{n}_ready`` is high in 25 of every 32 cycles. The rules are in the Trakai-TSU interface (Egress interface).

Supply
------

The top's supply pins are its M9 straps. They run north to south over the whole die, 1.6 um wide at a pitch of 16.0 um from an offset of 4.0 um, and each pitch holds one VDD and one VSS strap 1.6 um apart. Connect your grid to every strap. Via stacks from the M9 straps reach each partition's supply pins on its M6 straps, and the rest of the top's grid lies below, as built in rel1.0 (the grid is unchanged since r16).

.. list-table::
   :header-rows: 1

   * - layer
     - width and pitch
     - direction
     - reaches
   * - M8
     - 1.6 um at 16.2 um
     - horizontal
     - the M9 straps, and the M5 straps of the north band and of the macros through via stacks
   * - M7
     - 0.544 um, one of each net under each M9 strap of that net
     - vertical
     - the M6 straps of the strip south of the partitions, which has no M8 strap over it, and the M8 straps over the partitions
   * - M6
     - 0.288 um at 5.4 um
     - horizontal
     - the M5 straps
   * - M5, north band and channels
     - 0.216 um at 5.4 um
     - vertical
     - the M1 and M2 rails
   * - M5, over the macros
     - 0.312 um at 1.08 um
     - vertical
     - the macros' M4 supply pins

The static drop limit is 3% of the supply per rail, counted from the M9 straps to the worst cell. The drops of the two levels add, so the 3% is shared out as 2.4% in the top (from the M9 straps to the top's cells and to the partitions' M6 pins) and 0.6% inside a partition. Each macro is taken at 3 mW.

The 3% holds none of your grid's drop. Your grid must therefore hold the M9 straps at the nominal supply under the block's full current, so that no cell of the block sees more than 3% below nominal. If your grid drops anything on its way to the straps, the cells see that drop plus the block's 3%, and your drop has to be stated as a chip budget of its own on top of the block's.

Both levels meet their shares. The sign-off drop check of rel1.0, at TT, gives the figures below.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - worst drop
     - worst place
     - share
     - run
   * - ``tsu``
     - VDD
     - 1.83%
     - the east delay-buffer macro ``g_column[3].u_egress.u_ram.u_ram_high``
     - 2.4%
     - rel1.0
   * - ``tsu``
     - VSS
     - 0.94%
     - the supply pins of partition ``g_column[3].u_port``
     - 2.4%
     - rel1.0
   * - ``tsu_port``
     - VDD
     - 0.39%
     - ``core_clk`` leaf buffer at (47.5, 20.3) um
     - 0.6%
     - rel1.0
   * - ``tsu_port``
     - VSS
     - 0.34%
     - ``core_clk`` buffer at (47.7, 43.7) um
     - 0.6%
     - rel1.0

The sign-off of rel1.0 puts the top's power at 161.3 mW (TT, on the testbench's workload; 108.1 mW of it in the eight delay-buffer macros and the four partitions, each partition counted at the 9.95 mW of its own run) and one partition's at 9.95 mW. Both rest on the macros at 3 mW, so these figures and the drops above are estimates.

Resets and start-up
-------------------

``core_rst_n``, ``rx_rst_n0-3`` and ``tx_rst_n`` are active low and can be asserted at any time. Each is synchronized in its own domain, so you can release them in any order and without regard to any clock. ``core_rst_n`` is synchronized once at the root. ``rx_rst_n{n}`` is synchronized in partition n on ``rx_clk{n}``, and ``tx_rst_n`` in each of the four partitions on ``tx_clk``.

The flops behind each synchronizer reset synchronously, so a domain is cleared only on edges of its own clock. Keep a clock running while its reset is low, or the domain is cleared only once the clock starts. The two sides of each crossing FIFO restart together by a handshake, so the FIFO runs only when both sides are out of reset and both clocks are running.

A reset of one domain clears that domain alone. The details, with the outcome for frames in flight, are in the Trakai-TSU interface (Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - what you see
   * - ``core_rst_n``
     - time counter, registers and error counters, egress pipelines, correction pipeline, the partitions' core sides, and both crossing FIFOs of every port by restart
     - Every ``eg{n}_ready`` and ``its{n}_valid`` falls within three core cycles and stays low until the block is out of reset, four cycles after the release. Every regional gate is open while the reset is low. The registers return to their reset values, queued stamps are lost, and the counter holds 0 until the next ``tod_sync``.
   * - ``rx_rst_n{n}``
     - port n's receive tap, start detection and lane tracker, and its event FIFO by restart
     - A Start received while the reset is low, or in the two ``rx_clk{n}`` cycles after it rises, is not seen. One received while the receive side restarts is counted in RX_DROPn. Stamps of frames received before the reset are delivered.
   * - ``tx_rst_n``
     - the transmit side of all four ports, and each TX FIFO by restart
     - Every ``eg{n}_ready`` is low until its TX FIFO runs again, within 18 ns of the release, or 26 core cycles after ``tx_up`` fell if that is later. A pulse that falls while an earlier restart completes can let ``eg{n}_ready`` rise for a few cycles first, and the beats taken then are dropped. A frame cut in mid-stream ends with an Error character.

The lane tracker holds the deskew depth of the port's 20 PCS lanes and follows the block rotation. An ``rx_rst_n{n}`` clears both, so your PCS must report every lane's depth again on ``rx{n}_lane_wr`` and mark an alignment marker on ``rx{n}_am_sync`` before the stamps of port n are exact.

Bring the block up as follows.

1. Start ``core_clk`` and ``tx_clk`` with every reset low, and each ``rx_clk{n}`` as its link comes up. Release the resets in any order.
2. Wait until ``eg0_ready`` toggles, which shows that port 0's transmit path is up. While port 0 is enabled, ``eg0_ready`` stays low until ``core_rst_n`` and ``tx_rst_n`` are both released and its TX FIFO has restarted.
3. Write the configuration on port 0 (see Configuration).
4. Start the time counters of all sixteen instances with a set (see Time of day).

Configuration
-------------

The registers are reached only in-band, through untagged frames with EtherType 0x88B5 on port 0's egress stream (``eg0``). The frame format is in the Trakai-TSU interface (Configuration frames), and the registers in the Trakai-TSU interface (Register map). Your switch software must be able to queue frames to egress port 0 of each instance.

A write frame is consumed. Its lanes leave ``tx0`` as Idle characters, and its writes are committed only if its FCS is good. A read frame leaves ``tx0`` as its reply, in the request's place, so the reply is sent on port 0's link. The block has no other read path, so your design must capture replies from port 0's transmit stream (for example in the PCS) for software to read any register, STATUS included.

Every untagged frame with EtherType 0x88B5 on ``eg0`` is taken as a configuration frame. The switch must therefore never forward such a frame from the network to egress port 0 of an instance, because a write frame would change the registers.

At start-up, add the transmit delay of each port's PCS, FEC and PMA to that port's EGRESS_LATENCYn, whose reset value covers the path inside the block. Software written for release 1.1 writes EGRESS_LATENCY instead, which sets all four ports to one value. Add the receive delay of your PCS and PMA to each RX_LATENCYn in the same way, set ASYMMETRYn for each link, and clear the PORT_ENABLE bits of the ports you do not use.

Time of day
-----------

The sixteen time counters must show the same time, because a frame is stamped in one instance and corrected in another. Set, step and increment writes therefore go to shadow registers, and every armed operation is applied at the next ``tod_sync``. The switch drives one ``tod_sync`` to all sixteen instances, and it must reach every instance in the same ``core_clk`` cycle within the 500 ps input budget.

Follow these steps for every set, step or change of increment.

1. Write the shadow registers (TIME_SET_*, TIME_STEP_* or TIME_INCR_*) of every instance, then write TIME_CTRL of every instance to arm the operation.
2. Read STATUS of every instance until all sixteen show the operation armed (bits 10 to 8), and check that TIME_REJECT has not counted.
3. Drive ``tod_sync`` high for one ``core_clk`` cycle.
4. Read STATUS again. The armed bits are clear, and bit 12 shows the counter running.

While an operation is armed, every write to a time register or to TIME_CTRL is refused and counted in TIME_REJECT, so no write can reach some instances and miss others. A write that reaches the counter in the same cycle as the registered ``tod_sync`` takes effect at the following ``tod_sync``. If ``tod_sync`` is high in cycle s, a set gives the counter its value in cycle s+2 (Trakai-TSU unit interfaces, Time counter ``tsu_tod``).

Each counter holds 0 from reset until the first ``tod_sync``, so start with a set. A set also makes the frames in flight leave unchanged, counted in ERR_RANGEn, so use it only at start-up. A step must be smaller than one second in magnitude, and applied steps and sets must be at least one second apart, because each instance keeps only the last one to correct the frames in flight (Trakai-TSU interface, Time of day).

Assert ``core_rst_n`` of the sixteen instances together. A core reset of one instance alone stops its counter at 0 and clears its step epoch and last step, so it no longer agrees with the other fifteen. Frames that are stamped in one of them and corrected in the other are then rejected or wrongly corrected. To bring that instance back, arm a set in it alone and apply it at a ``tod_sync`` whose time your software knows. The other instances have nothing armed and are not changed. If the instance's step epoch (bit 0 of its ``its{n}_ts``) then differs from the others', arm a step of zero in it alone and apply it at a ``tod_sync`` at least one second later. This sequence follows from the counter's rules and has not been simulated.

Port enable and the regional gates
----------------------------------

``core_clk`` is gated in five regions. The gates stand at the clock root, and each is enabled from a register beside it.

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - open
   * - 0-3
     - port region n: its input stage (port 0's excepted), two macros, extractor, merge, FCS update and output stage, and partition n's ``core_clk`` pin
     - unless port n is disabled and drained
   * - 4
     - the correction pipeline ``tsu_correct``
     - when a port region signals a record one cycle ahead, and while the pipeline is busy

The time counter, the configuration, port 0's input stage, the ready pacers, the ``its{n}_valid`` qualifiers, the enable registers and the core reset synchronizer are never gated. Every gate is open while the core reset is low and, through ``test_mode``, in ``shift``. You control the gates only through PORT_ENABLE. The enables of all five gates meet setup and hold with the least slack below (rel1.0, the project's clock report on the routed top).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack
     - hold slack
     - run
   * - ``func``, SS
     - 505.7 ps
     - 351.1 ps
     - rel1.0
   * - ``func``, FF
     - 695.1 ps
     - 209.9 ps
     - rel1.0
   * - ``shift``, SS
     - 9,505.7 ps
     - 351.1 ps
     - rel1.0
   * - ``shift``, FF
     - 9,695.1 ps
     - 209.9 ps
     - rel1.0

When you clear bit n of PORT_ENABLE, the port stops taking new frames. ``eg{n}_ready`` falls two cycles after the write takes effect if no frame is open, and otherwise after the beat that closes the open frame. Receive events stop, so a Start is neither stamped nor counted. Stamps already queued are delivered while the port drains its egress pipeline, TX FIFO, event FIFO and timestamp queue. After 32 quiet cycles gate n closes and bit n of STATUS clears. If you set bit n again while the port still drains, the port finishes draining and waits for the 32 quiet cycles as before, then keeps its gate open, restarts its FIFOs and runs, so ``eg{n}_ready`` stays low until then. The restart centres the TX FIFO again, which the drain left below its set occupancy, so the frames taken after the enable leave within the departure band of the interface. A disabled port saves the dynamic power of its core side. Its receive and transmit sides still run on ``rx_clk{n}`` and ``tx_clk``.

When you set the bit again, the gate opens, the port's core side is cleared, its FIFOs restart, and ``eg{n}_ready`` rises at the next pacer slot. Beats up to the next Start are discarded.

Port 0 is the exception. While it is disabled, ``eg0_ready`` stays paced and write frames are still parsed and committed, so you cannot lock yourself out. Every other frame on ``eg0``, read frames included, is dropped whole and counted in DROP0, so you cannot read any register while port 0 is disabled.

Ingress timestamps
------------------

Your receive logic pairs ``its{n}_ts`` with received frames in order. A Start that gets no stamp is counted in RX_DROPn, and the rules for which Starts are stamped around a disable or an ``rx_rst_n{n}`` are in the Trakai-TSU interface (Ingress timestamps). Read RX_DROPn to detect a loss of alignment.

Scan
----

The block has 82 scan chains on ``scan_in[81:0]`` and ``scan_out[81:0]``. Chains 0 to 41 hold the top's own flops, all on ``core_clk``. Chains 42+10n to 51+10n pass through partition ``g_column[n].u_port``, where chain 42+10n+j enters the partition at its ``scan_in[j]``. In each partition, chains 0 to 6 hold ``core_clk`` flops, chain 7 ``rx_clk`` flops and chains 8 and 9 ``tx_clk`` flops. A chain holds flops of one clock domain only, so it needs no lockup latch, and no chain holds more than 400 flops. The chains of rel1.0 hold 30,610 flops, the longest 399, and every chain passed the scan shift simulation (``make scan-shift``) on that routed top.

Synchronizer and reset synchronizer flops are not on the chains. The scan flops have only an inverted output, so a chain inverts once at every flop. Take each chain's length, order and polarity from the scan files of the hand-off set (see Hand-off views). A load of 400 flops takes 4 us at 100 MHz.

.. list-table::
   :header-rows: 1

   * - input
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_clk``
     - held at 0
     - 100 MHz
   * - ``scan_in``
     - held at 0
     - shift data
   * - ``core_clk``, ``rx_clk0-3``, ``tx_clk``
     - running
     - held at 0
   * - resets
     - as needed
     - held high, as in the scan shift simulation

In ``shift``, ``test_mode`` selects ``scan_clk`` at every clock mux (the root mux in the top, and the ``rx_clk`` and ``tx_clk`` muxes in each partition), opens every regional gate and holds every reset synchronizer's output inactive. The muxes are plain AND-OR gates with no glitch protection, so change ``test_mode`` only while the clocks are stopped. In ``func``, ``scan_out`` reads 0, because every chain output is ANDed with ``test_mode``.

The shift constraints (``constraints/tsu_shift.sdc`` and ``constraints/tsu_port_shift.sdc``) time ``scan_clk`` at 10 ns with 30 ps of setup and 8 ps of hold uncertainty. Every data input and output, the scan pins included, has 2 ns of the period outside the block, counted from the mean arrival of ``scan_clk`` at the registers, with the same driver and load as in ``func``. ``test_mode`` and ``scan_en`` are held at 1, and ``core_clk``, ``rx_clk0-3`` and ``tx_clk`` at 0. In rel1.0 the top meets shift setup by 988.6 ps at SS and shift hold by 7.4 ps at FF in sign-off, and by 870.4 ps and 3.8 ps in the project's flat timing with the partitions' netlists linked.

Only ``shift`` is a timed test mode. A capture cycle on ``scan_clk`` (``test_mode`` high, ``scan_en`` low) is not constrained, and paths between the functional clock domains are not checked for hold in it.

Hand-off views
--------------

``make handoff`` collects the hand-off set of both levels from their routed databases into ``build/handoff/tsu`` and ``build/handoff/tsu_port``, and lists every file with its source in ``build/handoff/MANIFEST.tsv`` (``RUN`` names the run). Each level's folder holds the files below, named after the level.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tsu.gds``
     - layout for the chip's merge, DRC and LVS, with an empty cell for each macro
   * - ``tsu.lef``
     - abstract for placement and routing
   * - ``tsu.v``, ``tsu_physical.v``
     - netlist, logical and with fill, taps, decap and supplies
   * - ``tsu.spef``
     - parasitics of the routed design, one extraction for every corner
   * - ``tsu_slow.lib``, ``tsu_typical.lib``, ``tsu_fast.lib``
     - timing model at SS, TT and FF
   * - ``tsu_func.sdc``, ``tsu_shift.sdc``
     - constraints of each mode
   * - ``tsu_pins.tsv``, ``tsu_supply.tsv``
     - pin list, and the supply pins and straps
   * - ``tsu_scan.txt``, ``tsu_scan_order.tsv``
     - scan chains with the shift protocol, and every scan flop in shift order with its polarity
   * - ``tsu_clock_report_slow.log``, ``tsu_clock_report_fast.log``
     - insertion delay, skew and gate-enable slack of each region at SS and FF

The Liberty views are written without a driving cell on the inputs, so your timing applies its own drivers.

The timing model check (``make model-check``) compares the top's Liberty views with flat timing of the routed top, per port group at SS and at FF: setup and hold of each input and the clock-to-output of each output, every port of a group timed from zero at its clock pin. The tolerance is 0.5% of the clock's period (5 ps on ``core_clk``, 6.4 ps on ``rx_clk`` and ``tx_clk``, 50 ps on ``scan_clk``), a sixth of the functional clocks' setup uncertainty, since what the model misses comes out of your cycle on that clock. The clock-to-output tables are read at the constraints' 5 fF load plus the output pin's own capacitance, because the views carry the wire inside the block as that pin's capacitance and index their tables by the total load on the net.

The top's views are written from partition views that see the slews of the routed top at the partition's input pins (``scripts/partition_input_slews.tcl``, the mean of the four partitions, pin by pin and corner by corner). The partition's own views are written without a driving cell, and ``write_timing_model`` folds the partition's clock trees into its arcs at the slew that each clock pin sees when the view is written, which is none there; the routed top gives ``tx_clk`` 27.6 ps at the partitions' pins at SS, and the tree in the view was 7.3 ps fast for it. With both changes, the clock-to-output error that r17 read at SS (9.4 ps early on the ingress timestamps and 8.3 ps on the transmit outputs) fell to 1.3 ps. On r38's databases every group passes at SS and at FF (``make model-check`` after ``make handoff RUN=r38``); a negative error means the model is optimistic:

.. list-table::
   :header-rows: 1

   * - group
     - worst error at SS
     - worst error at FF
     - tolerance
   * - egress inputs (1,928 arcs)
     - 0.0 ps
     - 0.0 ps
     - 5.0 ps
   * - ``eg{n}_ready``
     - clock-to-output -0.8 ps
     - -0.7 ps
     - 5.0 ps
   * - ingress timestamps
     - clock-to-output -1.4 ps (``its0_ts[80]``)
     - -1.2 ps
     - 5.0 ps
   * - receive inputs
     - setup -1.1 ps, hold -4.8 ps
     - setup -0.5 ps, hold -2.2 ps
     - 6.4 ps
   * - transmit outputs
     - clock-to-output +2.2 ps
     - +0.7 ps
     - 6.4 ps
   * - ``tod_sync``
     - 0.0 ps
     - 0.0 ps
     - 5.0 ps
   * - scan pins
     - setup -13.2 ps, hold +13.6 ps, clock-to-output -2.2 ps
     - setup -8.5 ps, hold -7.5 ps, clock-to-output -3.9 ps
     - 50 ps

The check fails as it should on views written with a driving cell on the inputs (``make model-check-fails``), where the egress inputs' setup moves by 8.9 ps and the transmit outputs' clock-to-output by 13.6 ps at SS (r38).

Estimates
~~~~~~~~~

The delay-buffer macro ``fakeregfile_128x64`` of the ASAP7 platform comes with a typical-only Liberty view, a LEF and no GDS. The macros are therefore timed from that view with a 10% derate at every corner, each is taken at 3 mW for power and drop, and the block's GDS holds an empty cell for each macro. Every figure that rests on this model is an estimate, which covers the slack of paths to and from the macros, the block's Liberty arcs through them, its power and its drop. The macro's interior is not checked by the block's DRC and LVS, so you must merge the real SRAM layout and check it at chip level.

Open items and limitations
--------------------------

``signoff/pending`` holds two rows, the project's own measures of the centre corridor and of the top's own cell area, which no sign-off check judges.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - ``corridor``
     - With the flow's layer adjustments, the top's global route after the tree uses 79.3% of the horizontal tracks left to it (three quarters of them) at the worst cut across the centre columns (x = 96.1 um), against about 70% in the plan, with no overflow. The band is crowded left of centre. r37 gave 77.0%, r36 76.9%, r35 74.9%, rel1.1 75.9%, rel1.0 77.5%.
     - r38

The block has these further limitations.

* The top's sign-off catches 27 of the 30 mutants drawn over all modules (r38), one over the bar, and 18 of 20 in control logic. Reading the RTL, no input that the interface allows reaches two of the three survivors (a constant of the checksum lane select in lane 15, and ``merge_open`` held after a Terminate on port 3). The third re-grants a held correction record, which patches the same slot again with the same value. The port-active AND on ``its3_valid``, a survivor in r37 that no allowed input reaches, was set aside by sign-off's rule in r38 and redrawn.
* The top's hold margin is thin (r38): +2.5 ps at FF in sign-off, on an input path from ``eg1_data[24]``, and +5.4 ps at FF in flat ``func`` timing. Its worst slew at SS is 317.0 ps against the 320 ps limit, at the input of a port output buffer. The ECO stage repairs only violations, so it left both.
* The flow's ECO stage repairs on parasitics that give the nets it adds no wire (EST-0027). In r37 its first round repaired hold at FF from -3.4 to +5.3 ps and took setup at SS from +10.8 to -22.0 ps on input paths of the egress units; its second round cleared that with five resized cells. In r38 it had nothing to repair. The threshold swap ahead of it undoes a swap only when the count of hold violations rises, not when hold falls below the stage's 6 ps margin.
* ``tsu_egress`` takes the time of a Start beat from a copy two cycles old, but the last step and the set flag straight from the counter. A frame whose Start beat is taken in the cycle of a ``tod_sync`` that applies a step or a set, or in the next, and whose ``eg{n}_ts`` carries the epoch before the previous step or set, is therefore judged against the wrong operation and leaves unchanged. By reading the RTL, not simulated, a step after a step would remove the wrong step. Such a frame needs two operations less than a second apart, which Time of day forbids, so no legal input reaches it. The bench's ``time`` run applies operations a few hundred cycles apart and meets it at seed 14, which fails. Seeds 1 to 24 of that run were simulated.
* The partition views that the top's build reads are written without the routed top's input slews. The hand-off views of the top are written from partition views that see them (see Hand-off views).
* The macros' figures are estimates, and their layout is not in the block's GDS (see Estimates).
* Registers can be read only through replies sent on port 0's link, and not while port 0 is disabled.
* The testbench holds one instance, so the agreement of sixteen counters rests on the ``tod_sync`` rule and is not simulated. The recovery from a core reset of one instance has not been simulated either.
* Steps and sets must be at least one second apart, and a set makes the frames in flight leave unchanged.
* The scan capture cycle is not timed.
* The project's clock report does not report ``scan_clk``: its latency above is sign-off's mean arrival at the top's registers, and its maximum and skew are not recorded.
