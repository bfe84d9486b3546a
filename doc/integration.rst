Trakai-TSU integration notes
============================

Trakai-TSU is delivered as the hard block ``tsu``, 312.0 x 156.1 um, with its four ``tsu_port`` partitions and eight SRAM macros inside. You place sixteen copies on the switch die, one for each group of four ports, with the north edge towards the switch core and the south edge towards the PCS. The four ports run west to east in the PCS lane order. The pins are listed in the Trakai-TSU interface, and the floorplan, clocking and port budgets are in the Trakai-TSU specification.

Instantiation
-------------

Instantiate ``tsu`` with no parameter override. ``TX_FIFO_DEPTH`` is fixed inside the block, and every copy is the same layout.

The block uses M1 to M7 for its signals and M8 and M9 for its power mesh, so you cannot route chip signals over it. Connect the switch grid to the block's M9 straps. The block's static drop budget of 3% counts from those straps, so the drop of your own grid comes on top of it.

Clocks
------

=========  =====================================  ==========================
pin        source                                 frequency
=========  =====================================  ==========================
core_clk   switch core PLL                        1.0 GHz
rx_clk0-3  recovered PCS clock of each port       781.25 MHz +/-100 ppm
tx_clk     transmit PLL shared by the four ports  781.25 MHz
scan_clk   tester                                 100 MHz, in ``shift`` only
=========  =====================================  ==========================

The port budgets count from the mean arrival of each clock at the block's port registers. The block's ``core_clk`` insertion is held to 595 ps, so clock your flops across the north edge with the same insertion, and fit your side of every path in the budget that the specification gives (Timing plan, Port budgets). The clock report that comes with the views gives the measured insertion and skew for each region at SS and FF.

The flops behind each reset synchronizer reset synchronously. A reset therefore takes effect only on edges of its clock, and you must keep each clock running while its reset is low.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge and passes the scan clock mux, beside which the five regional gates stand. A root buffer below the mux and one below each gate drive a trunk wire along the north band to the taps of their branch. A branch gets one tap for each column that holds at least 150 of its registers, placed at their centre, and smaller groups join the nearest tap. The tree builder is given the 14 tap nets and builds a tree below each of them. Nothing above the taps is rebuilt.

The eight macros are kept off the trees while they are built. Each then gets a buffer of its own, fed from the input of the nearest leaf buffer of its port's tree and sized so that the macro is clocked with the flops of that leaf. A drop buffer just north of each partition's ``core_clk`` pin is fed from its port's trunk.

The taps and drops are then balanced by buffers added ahead of each tap and drop, until its sinks arrive with the latest tap. A partition's flops arrive at its pin plus the clock tree path of its slow Liberty view. The top is padded no further than keeps its latest sink within 595 ps, and a drop that arrives later than that is left as it is. The balance is made at SS only.

``tx_clk`` runs from its south pin through the south channel on three buffers, placed so that the wire to each partition's pin has the same length. ``scan_clk`` reaches the partitions' ``scan_clk`` pins through a tree of the same shape just above them, since the tree builder does not see it. Each ``rx_clk{n}`` runs straight from its pin into partition n.

The table gives the trees of run r10 at SS, with placement parasitics and the 5% late derate, before timing repair, against views written from the partition after its own tree. The routed top's figures come from the clock report (``make clock-report``).

.. list-table::
   :header-rows: 1

   * - region
     - insertion (ps)
     - skew (ps)
     - target
   * - port 0 to 3, with the partition
     - 497 to 548
     - 20 to 47
     - 595, 100
   * - shared pipeline (gate 4)
     - 522 to 541
     - 18
     - 595, 80
   * - ungated top
     - 507 to 548
     - 41
     - 595, 80
   * - whole top
     - 497 to 548
     - 51
     - 595, 80
   * - north port registers
     - 511 to 548
     - within 24.5 of their mean
     - 40 of the mean
   * - ``tx_clk`` at the partitions' flops
     - 249 to 250
     - 1
     - 595, 100

Resets
------

``core_rst_n``, ``rx_rst_n0-3`` and ``tx_rst_n`` are active low and can be asserted at any time. The block synchronizes each one in its own domain, so you can release them without regard to any clock. Each reset clears only its own domain, and the effect of each, with the outcome for frames in flight, is given in the Trakai-TSU interface (Resets). There is no required order between them.

Time of day
-----------

The sixteen counters must show the same time, because a frame is stamped in one instance and corrected in another. The switch drives one ``tod_sync`` pulse to all sixteen, and every time write takes effect at that pulse. Distribute ``tod_sync`` like the egress inputs, so that it reaches every instance in the same ``core_clk`` cycle within the 500 ps input budget.

Follow these steps for every set, step or rate change.

1. Write the shadow registers (TIME_SET_*, TIME_STEP_* or TIME_INCR_*) in every instance, and arm the operation in TIME_CTRL.
2. Read STATUS in every instance until all sixteen show the operation armed.
3. Issue one ``tod_sync`` pulse.

Each counter holds 0 from reset until the first ``tod_sync``, so start with a set, and use a set for any change too large for a step. Space applied steps and sets as the specification requires (Departure and residence), because each instance keeps only the last one to correct the frames in flight.

Configuration
-------------

The registers are reached only in-band, through frames with EtherType 0x88B5 on port 0's egress stream (``eg0``). The frame format and the register map are in the Trakai-TSU interface. Your switch software must therefore be able to queue frames to egress port 0 of each instance.

A write frame is consumed and leaves ``tx0`` as Idle characters. A read frame leaves ``tx0`` as its reply, in the request's place, so the reply is transmitted on port 0's link, and the software that reads registers must receive it there. Port 0 still accepts configuration frames while it is disabled, so you cannot lock yourself out.

EGRESS_LATENCY resets to the delay inside the block, so at start-up you add the transmit delay of your PCS and PMA to it. Add the receive delay of your PCS and PMA to RX_LATENCYn in the same way. Disable the ports you do not use. Their clock gates then close, which saves their dynamic power, and STATUS shows when each port has stopped.

Ingress timestamps
------------------

Your receive logic pairs ``its{n}_ts`` with received frames in order. A Start that gets no stamp is counted in RX_DROPn, and the rules for which Starts are stamped around a disable or an rx reset are in the Trakai-TSU interface (Ingress timestamps). Read RX_DROPn to detect a loss of alignment.

Scan
----

The block has 82 scan chains on ``scan_in[81:0]`` and ``scan_out[81:0]``. Chains 0 to 41 hold the top's flops, and chains 42+10n to 51+10n those of partition ``g_column[n].u_port``. Drive ``test_mode`` and ``scan_en`` high and shift on ``scan_clk``. No chain holds more than about 400 flops, so a load takes about 4 us at 100 MHz. The scan flops have only an inverted output, so a pattern is inverted once per flop along a chain, and you must take the length of each chain from the netlist. Synchronizer flops are not on the chains. In ``func``, tie ``test_mode`` and ``scan_en`` low, and ``scan_out`` then reads 0.

Only ``shift`` is a timed test mode. A capture cycle on ``scan_clk`` (``test_mode`` high, ``scan_en`` low) is not constrained, and paths between the former clock domains are not checked for hold in it.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` shifts every chain of a netlist that the flow produced, so you can see that the chains are whole and in the recorded order before you build patterns on them. Give it the level's netlist, or its database, from which it writes the netlist with OpenROAD, and the level's chain list (``3_scan_chains.txt``). For the top, also give the partition's netlist and chain list with ``--partition``, because the top's database holds the partitions as black boxes.

.. code-block:: sh

   results=build/flow/results/asap7
   python3 scripts/scan_shift.py $results/tsu_port/base/3_place.odb $results/tsu_port/base/3_scan_chains.txt \
       --work build/scanshift/tsu_port
   python3 scripts/scan_shift.py $results/tsu/base/3_place.odb $results/tsu/base/3_scan_chains.txt \
       --partition $results/tsu_port/base/3_place.odb $results/tsu_port/base/3_scan_chains.txt \
       --work build/scanshift/tsu

Point it at ``6_final.odb`` (or ``6_final.v``) of both levels to check the routed design. The cell models are built with Yosys from the typical LVT and SLVT Liberty of the ASAP7 platform, the clock gates and physical-only cells have small models in ``tests/scan/``, and the macros use the project's model. The bench (``tests/scan/scan_shift_tb.sv``) runs in Icarus, because an unknown at ``scan_out`` must show as X.

The script first follows each chain through the netlist, from ``scan_in[i]`` along the SI pins, through any buffer, inverter or ``test_mode`` output gate, to ``scan_out[i]``. In the top, chain 42+10n+j enters partition ``g_column[n].u_port`` at its ``scan_in[j]`` and follows the partition's own chain j. A chain fails when it breaks, forks, reaches a flop twice, ends at the wrong ``scan_out``, or differs from the list in length, first flop or last flop. Every scan flop must lie on a chain.

The bench then holds ``test_mode`` and ``scan_en`` at 1, the functional clocks at 0 and the resets inactive, and clocks ``scan_clk`` at 10 ns. At the partition level it also drives ``scan_clk`` into ``core_clk``, as the top's gated branch does in ``shift``. Every chain receives its own pseudo-random stream for twice the longest chain's length. After the first half, the bench reads every flop of every chain by its hierarchical name and compares it with the bit expected at its position, inverted once per stage. In both halves it compares every ``scan_out`` bit that the stream decides, so an X there fails the chain. It prints one line per chain with its length and either pass or the first mismatch, and the script ends with ``SCAN PASS`` only when the trace and every chain passed. A failure ends with a ``SCAN FAIL`` line and status 1, and a missing file, a tool error or a time-out (``--timeout``, 3600 s for each tool run by default) with status 2.

Flop positions in the report count from 0 at ``scan_in``. The script writes the traced order of every chain to ``chain_order.txt`` in its work folder, with the chain, the position and the flop's instance path, and the full simulation log beside it. The macro model reports a read and a write of one word in the same edge, which the random shift data can cause. These messages are counted and do not fail the check.

``scripts/scan_shift_fails.sh`` shows the check failing. It copies the placed partition netlist, moves the SI pin of chain 3's last flop onto the output of its first flop, which leaves the flops between them off the chain, and passes only if the script then fails on chain 3 in both the trace and the shift.

=================  ==============  ======  =======  ==========  =====
netlist            chains          flops   compile  simulation  total
=================  ==============  ======  =======  ==========  =====
partition, placed  10              3,469   5 s      40 s        49 s
top, placed        82 (42 + 4x10)  30,570  66 s     389 s       466 s
=================  ==============  ======  =======  ==========  =====

Each run uses one core. The top's total includes writing both netlists and tracing the chains.

Hand-off views
--------------

The Makefile builds the views below for both levels from their routed databases.

=======  ======================================  ===========================================
view     one for each                            use
=======  ======================================  ===========================================
GDS      level                                   layout for the chip's merge, DRC and LVS
LEF      level                                   abstract for placement and routing
Liberty  level and corner (slow, fast, typical)  timing model of the block at its ports
netlist  level                                   Verilog of the routed design
SPEF     level                                   parasitics extracted from the routed design
SDC      level and mode (``func``, ``shift``)    constraints of the block
=======  ======================================  ===========================================

The routed-database clock report, with insertion delay, skew and gate-enable slack for each region at SS and FF, comes with them.

Estimates
~~~~~~~~~

The ASAP7 platform provides the ``fakeregfile_128x64`` macro with a typical-only Liberty view, a LEF and no GDS. The macros are therefore timed from that view with a 10% derate at every corner, each is taken at 3 mW for the IR analysis, and the block's GDS holds an empty cell for each macro. Every figure that rests on this model is an estimate: the slack of paths to and from the macros, the block's Liberty arcs that pass through them, its power and its IR drop. The macro's interior is not checked by the block's DRC and LVS, so you must merge the real SRAM layout and check it at chip level.

Own checks
----------

The sign-off command does not measure the figures below, so the block's own scripts do. Each script prints one ``CHECK`` line per item with its figure and target, ends with a PASS or FAIL line and exits non-zero on any failure. A check that cannot run fails, for example on a missing database or a clock with no built tree. Every target has a ``-fails`` twin (``make clock-report-fails`` and so on), which runs the check on a bad input and passes only when the check fails.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - how to run
   * - ``core_clk`` insertion and skew, per region at SS and FF
     - 595 ps to every sink, 80 ps skew in the top, 100 ps across the partition boundary
     - ``make clock-report``
   * - ``rx_clk{n}`` and ``tx_clk`` insertion and skew at SS and FF
     - 350 ps and 80 ps for each ``rx_clk``, 595 ps and 100 ps for ``tx_clk`` over the four partitions
     - ``make clock-report``
   * - port register spread at SS and FF
     - 40 ps of the mean for the top's north port registers, 50 ps for each partition's rx input and tx output registers
     - ``make clock-report``
   * - gate-enable slack at SS and FF
     - setup and hold slack of 0 ps or more at every gate enable
     - ``make clock-report``
   * - flat timing, ``func`` and ``shift`` at SS and FF
     - setup and hold WNS of 0 ps or more for every clock
     - ``make flat-timing``
   * - partition utilization
     - 62% or more of the routed partition's core
     - ``make utilization``
   * - channel widths
     - 10 um at most
     - ``make channel-widths``
   * - SLVT share, per level
     - 32% of the standard cells at most, by count
     - ``make slvt-share``

The clock report reads each routed level with its SPEF, one corner per session, and the constraints as the flow reads them once the tree is built. Arrival is taken midway between early and late latency on each pin's active edge, as the port budgets take it, and it includes the driving cell that the constraints put on the clock port. The top's regions are the four port regions (the registers and macro clock pins behind gates 0 to 3), the correction pipeline behind gate 4 and the ungated rest. A partition's flops are placed at its pin's arrival plus the minimum and maximum clock tree path of its Liberty view, so the views must be written from the routed partition. Those paths carry the 5% derate, which makes the boundary skew slightly pessimistic.

Flat timing links the top's routed netlist with the partition's netlist in place of its view, reads the partition's SPEF at each of its four instances, and holds the mode by case analysis. The top's constraints do not bound the crossings inside a partition, so in ``func`` the script takes the clock pairs and the bound of those crossings from the partition's functional constraints and puts them on the top's clocks. The utilization counts taps, scan flops, the clock tree and repair buffers as cells, and leaves out fill and decap cells. The SLVT share counts logic cells only, because the fill and decap set has SLVT members. A gap between two macros that holds logic cells, such as the merge logic of a port, is a placement region and is listed without a verdict, while the gaps beside the partitions, under them and between a macro and the die edge are judged as channels.

ECO stage
---------

``flow/common/eco.tcl`` repairs the last setup, hold, slew and capacitance violations of a routed database of either level without rerunning the flow. It runs as an ORFS ``run`` step with the level's own settings and writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` into the results folder of a new flow variant. The flow's final report and GDS steps then write ``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` of that variant from it, as they do after a full run.

You run the stage and the two flow steps with the same ``DESIGN_CONFIG``, ``WORK_HOME`` and ``DONT_USE_CELLS`` as the Makefile passes for the level. For the partition:

.. code-block:: sh

   make -C $FLOW_HOME WORK_HOME=$PWD/build/flow DESIGN_CONFIG=$PWD/flow/tsu_port/config.mk NUM_CORES=4 \
       DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=eco \
       RUN_SCRIPT=$PWD/flow/common/eco.tcl RUN_LOG_NAME_STEM=eco run
   make -C $FLOW_HOME WORK_HOME=$PWD/build/flow DESIGN_CONFIG=$PWD/flow/tsu_port/config.mk NUM_CORES=4 \
       DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' FLOW_VARIANT=eco do-6_report do-gds

The stage reads its input from the variables below. The margins are those of the level's settings unless you give others on the command line.

======================  =======================================================================  ==================================
variable                meaning                                                                  default
======================  =======================================================================  ==================================
``TSU_ECO_FROM``        flow variant whose ``6_final.odb`` and ``6_final.spef`` are repaired     ``base``
``TSU_ECO_ODB``         a routed database elsewhere, which replaces the one of ``TSU_ECO_FROM``  unset
``TSU_ECO_SPEF``        its SPEF                                                                 the database's name with ``.spef``
``FLOW_VARIANT``        variant that receives the result, never the one that is read             ``base``
``SETUP_SLACK_MARGIN``  setup margin of the repair                                               0 ps
``HOLD_SLACK_MARGIN``   hold margin of the repair                                                10 ps
``SLEW_MARGIN``         slew margin of the repair, in percent of the Liberty limit               20
``CAP_MARGIN``          capacitance margin of the repair, in percent of the Liberty limit        20
======================  =======================================================================  ==================================

How the stage works
~~~~~~~~~~~~~~~~~~~

The stage loads the slow and fast libraries, reads the routed SPEF at both corners, because the platform has one set of extraction rules, and reads the level's constraints as the flow reads them after the tree, with the clocks propagated and the port budgets counted from the mean clock arrival. It prints setup and hold worst slack and TNS per corner, the failing endpoints and the slew and capacitance violations. It then removes the fill, repairs slew and capacitance, setup and hold with the flow's commands and margins, and legalizes with every unchanged cell locked, so only new and resized cells move.

Every net whose pins were added, swapped, resized or moved loses its wire and is routed again by the global and detailed router, with the detailed router's arguments taken from the flow. The other nets keep their wires. The stage then puts the fill back, connects the supplies, writes its result, extracts the parasitics with the platform's rules into ``eco.spef`` and prints the same summary again from them at both corners. Every summary line begins with ``eco:``.

Keep the hold margin near the flow's. With ``HOLD_SLACK_MARGIN`` at 25 ps the hold repair of the partition found 4,061 endpoints and had added more than 3,600 buffers, 9.8% of the area, when it was stopped, which is no longer an ECO.

The stage fails, with a non-zero exit, on any tool error, on an input database with unrouted nets, and when the detailed route ends with violations. In the last case it writes ``6_1_fill-failed.odb`` for you to inspect. When the router stops with DRT-1231 (a pin without an access point) on a net that the repair did not touch, the stage removes that net's wire as well and routes again, up to three times.

Note that the repair sees the routed parasitics on the nets it leaves alone and no estimate on the nets it creates (EST-0027), so its own slack figures for the changed nets are estimates. Judge the ECO by the summary after the route. Its SPEF is the same as the one that the final report of the variant writes.

At the top, the flow looks for the partition's views and GDS in ``results/asap7/tsu_tsu_port/VARIANT``, so you must copy them there for the new variant before you run the stage. The final report copies no SDC, so copy ``6_1_fill.sdc`` to ``6_final.sdc`` of the variant if you need it.

Test run
~~~~~~~~

The stage was run on the routed partition with ``SETUP_SLACK_MARGIN`` raised to 40 ps, so that setup repair had work to do, and the flow's other margins. The figures below are the stage's own summaries, before from the routed SPEF and after from the extraction of the repaired layout.

==========================  ===========  ==========
item                        before       after
==========================  ===========  ==========
setup worst slack, slow     35.2 ps      40.4 ps
hold worst slack, slow      20.3 ps      19.8 ps
setup worst slack, fast     279.4 ps     279.4 ps
hold worst slack, fast      5.7 ps       10.0 ps
TNS, setup and hold         0            0
max slew violations         38           0
max capacitance violations  0            0
==========================  ===========  ==========

The repair added 58 buffers (5 for slew on three nets and 53 for hold), swapped one cell to SLVT for setup and moved no other cell. It rerouted 115 nets, and the router ended with 0 violations after four iterations. No DRT-1231 stop or antenna violation occurred, so the stage's retry on DRT-1231 and its antenna rounds did not run. The run took 25 minutes on 4 threads, of which about 17 were detailed routing (up to 5 of them pin access over the whole partition), and a second run gave the same result. The final report and GDS steps of the variant then ran without error in under 2 minutes, and the GDS merge found every cell. The stage has not yet been run on the top, and sign-off has not been run on its result.
