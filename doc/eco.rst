Functional ECO of release 1.2
=============================

Release 1.2 gives each port its own egress latency. The change is made as a functional ECO on the routed top of release 1.1, as a block owner takes a late change: the RTL, the bench and the scripts of release 1.1 stay as they are, so that ``make`` still builds release 1.1's databases exactly, and the new logic is added to that layout with every cell of release 1.1 in its place. The partition ``tsu_port`` is not touched, and its release 1.1 database, views and sign-off serve both releases.

The ECO described here runs at commit 2a586c9 only. It starts from release 1.1's routed top, which the receive, transmit and port-sequencer mends after that commit replace with a new layout of both levels, so the Makefile no longer includes ``flow/tsu_eco/eco.mk`` and CI no longer applies the patch. Its scripts, the patch and ``signoff/tsu_eco.toml`` stay in the tree unchanged. Release 1.2 has to be made again on the new layout.

The change
----------

Release 1.1 has one EGRESS_LATENCY register (0x00C) for the four ports, while RX_LATENCYn and ASYMMETRYn are per port. A group whose ports have different transmit paths beyond the block (RS-FEC on some ports, another PMA, a retimer) cannot be corrected exactly, and folding the difference into ASYMMETRYn changes that register's meaning. Release 1.2 adds EGRESS_LATENCYn at 0x0D0 + 4n (reset 0x0024851F), each added to port n's departure time. A write to 0x00C sets all four, and a read of 0x00C returns port 0's, so software written for release 1.1 works unchanged. In release 1.1 the four new addresses read 0, which is how software tells the releases apart. The bench of release 1.1 never writes or reads them. The Trakai-TSU interface (Register map, and Outcome where requests meet) gives the registers and the exact cycle from which a write applies to a frame in flight or to a disabled port.

The RTL change is small: ``tsu_cfg`` holds 128 bits of latency in place of 32, each word has its own write decode and read term, and ``tsu.sv`` gives each column's ``tsu_egress`` its own word. ``tsu_egress`` already copies the latency into its gated column every cycle (``latency_lane0`` and ``latency_lane8``), so only the sources of those copies change.

Where the change lives
----------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/release-1.2.patch``
     - the RTL, model and bench change against release 1.1, which ``make eco-src`` applies to a copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/`` in ``build/tsu_eco/src``
   * - ``flow/tsu_eco/eco.mk``
     - the ECO's build steps and settings, included by the ``Makefile``
   * - ``flow/tsu_eco/derive_change.py``
     - derives the gate-level change between the patched synthesis and the routed netlist of release 1.1
   * - ``flow/tsu_eco/read_terms.sv``, ``read_terms.tcl``
     - the read terms of the four new words and their synthesis
   * - ``flow/tsu_eco/func_eco.tcl``
     - makes the change on the routed database, places, clocks, stitches, routes and repairs it
   * - ``signoff/tsu_eco.toml``
     - the ECO's sign-off configuration, with the locked limits, a ``[frozen]`` table and the ECO's goals
   * - ``signoff/tsu_eco_base_bench.toml``
     - release 1.1's bench, unchanged, on the patched RTL and on the ECO's netlists

How the ECO is made
-------------------

``make eco`` builds release 1.1's databases with the existing targets and then runs these steps in the flow variant ``func_eco``, whose build folder is ``build/tsu_eco``. The timing ECO stage of release 1.1 (variant ``eco``) is left as it is.

1. The patched RTL is synthesized in full with the top's synthesis settings (``build/tsu_eco/synth.v``). This netlist is the reference of the equivalence check.
2. ``derive_change.py`` compares it with the routed netlist of release 1.1 (``build/tsu/final.v``). Synthesis maps the flat top with ABC, and the patched run restructures logic far from the change, so nets are matched by function and not by structure. Every net of both netlists is simulated on 16,384 random patterns, with registers, macro outputs and input ports as the free inputs, and a net of the patched netlist whose signature equals a routed net's is taken from the routed design. A register pin whose function differs is a changed pin, and its new logic is copied from the patched netlist back to the nets that the routed design already has. Registers whose names differ (synthesis leaves some numbered, and of two equal registers it keeps one) are matched by the signature of their next state.
3. The read path is treated apart. Copied from the patched netlist, the reply bits would take 3,368 cells, because ABC restructures each bit's AND-OR tree around the new terms. Since the new words read 0 in release 1.1, each patched reply bit is the routed one ORed with the new words' terms. ``read_terms.sv`` forms those terms (the head entry's codes, the four word selects and two OA22 cells a bit) and is synthesized with the flow's cells, ABC script and dont-use list. For each reply bit the script finds the one net of the routed cone that feeds nothing else where a three-input AND or OR with the terms gives the patched function on every pattern, and inserts that gate.
4. ``func_eco.tcl`` makes the change on ``build/tsu/final.odb``: it adds the new registers as scan flops and the new cells, rewires the changed pins, inserts the read-term gates and removes only the cells behind the rewired pins that drive nothing afterwards.
5. A copy of a routed cell starts at its original's place, a new gate that drives one cell starts at that cell's place, and every other new cell starts at the mean of the placed cells it connects to. The new cells are then legalized with every cell of release 1.1 locked, so that none of them moves. Placed at the mean of their inputs, the read terms sat east of the routed read tree and their outputs crossed it, and the detailed route did not converge there (run r31).
6. Each new register is clocked from the nearest leaf of the ungated ``core_clk`` branch that has fewer than 10 sinks, the load of the tree's fuller leaves (the leaves hold 2 to 12 sinks). ``build/tsu_eco/leaves.txt`` lists the leaves that took registers, and ``make leaf-arrivals`` reports the arrival of every existing sink on them before and after the ECO.
7. The new registers are stitched into the scan chains without a new scan port. The top's own 42 chains take them up to 400 flops each, after each register's nearest flop on a chain with room. The rest go ahead of the partitions' ``core_clk`` chains (42 + 10n + j), between the scan input buffer and the partition's pin, up to 400 flops with the partition's own. Each register takes its scan enable from its nearest scan flop. The ECO writes the top's chain list (``build/tsu_eco/scan_chains.txt``), in which a chain that now begins with new registers ahead of a partition names the partition's last flop as INSTANCE/FLOP.
8. The changed nets are routed incrementally (global route of those nets, then detailed route), with the pin-access fix of the timing ECO stage. The incremental global route is started before the change, so that it sees every net the change makes. The design is extracted, and slew, load, setup and hold are repaired on every endpoint of the design, which covers the endpoints whose clock arrival or nets the change moved. Hold is repaired to 6 ps, the margin of the timing ECO stage. A cell of release 1.1 that repair resized to another width takes its master back, so that it keeps its place. The nets that repair changed are routed again and the design is extracted again.
9. The final database, GDS, netlist and SPEF are written by the flow's final report in the same variant and copied to ``build/tsu_eco``.

How the ECO is checked
----------------------

``signoff/tsu_eco.toml`` includes the locked limits of the top and adds a ``[frozen]`` table whose start is the routed top of release 1.1. It keeps the ports, the pins, the pin order, the outline and the place of every start cell, and its goals are no start cell moved and the cells added and nets rerouted within the count that was made before the ECO's first run. The equivalence checks compare the ECO's netlist with the patched synthesis, and the bench checks run the patched bench on the patched RTL, its synthesis and the ECO's netlist, with coverage and mutants at the locked bars. ``make base-bench`` runs the bench of release 1.1, unchanged, on the same RTL and netlists, through ``signoff/tsu_eco_base_bench.toml``. Every own check of release 1.1 runs on the ECO's top, and the flat timing of both modes at SS and FF is the ECO's exit check.
