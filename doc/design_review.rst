Trakai-TSU design review
========================

The plan was reviewed against the requirements before design work started, by reviewers who had no part in it. They worked concrete cases through it (area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards) and reported only faults they could show. The first review gave findings DR-1 to DR-19. A second review of the revised plan gave R2-1 to R2-5. A review of the area-recovery plan after release 1.0 gave AR-1 to AR-5, and a review of the plan for release 1.2 (per-port egress latency as a functional ECO on release 1.1) gave EC-1 to EC-5. Every fix below is part of the specification, and any later change to the architecture is reviewed the same way.

A bench run is named by its plusarg of the top-level testbench (``+test=NAME``). The other entries name a run of the physical flow or one of the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 3 5 34 6 30 22

   * - No.
     - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - DR-1
     - A one-step Sync over IPv4 with one VLAN tag gets a new checksum and correctionField in beats 3 and 4, but its FCS in beat 6 still covers the old bytes. The link partner drops every corrected frame and every read reply.
     - serious
     - ``tsu_fcs`` after the merge carries the CRC-32 of the difference between old and new bytes and XORs it into the FCS, so a bad incoming FCS stays bad.
     - bench ``headers`` (FCS of every patched frame, frames sent with a bad FCS) and ``config`` (FCS of every reply)
   * - 2
     - DR-2
     - Clearing port 0's enable stops ``eg0_ready`` and with it every configuration frame, so no register can be written until a chip reset. Enables that reset to 0 would lock the block from the start.
     - serious
     - Port 0's input stage, pacer and parser are ungated, ``eg0_ready`` stays paced while port 0 is disabled, other frames and reads are dropped whole and counted, and enables reset to 1.
     - bench ``enable`` (disable port 0, send writes, enable it again by a write, check that reads were dropped and counted)
   * - 3
     - DR-3
     - With 64-byte frames on port 2, a disable freezes ``its2_valid`` high about one time in seven, and the switch takes the same stamp in every cycle. A port disabled through reset, or ``tsu_correct`` idle behind its gate, never sees the synchronous reset.
     - serious
     - Every gate enable is forced to 1 during the core reset, ``its{n}_valid`` is qualified by an ungated port-active bit, a disable drains the ingress path as well as the egress path, and an enable restarts the FIFOs.
     - bench ``enable`` (disable and enable each port in mid-traffic with received frames), four-state simulation after reset with ports disabled and no record due
   * - 4
     - DR-4
     - A disable at beat 40 of a 95-beat frame sends 40 beats with no Terminate and the rest later with no Start. A six-cycle gap in ``eg{n}_valid`` between beats 4 and 5 makes the patch miss beat 4.
     - serious
     - Ready drops only when no frame is open (see R2-5), the input stage discards beats up to the next Start after an enable, valid must stay high in ready cycles from Start to Terminate, the pacer spreads its low cycles, and a frame is patched whole or not at all.
     - testbench assertion of the valid rule in every run, bench ``enable`` (disable at several beat positions of a long frame)
   * - 5
     - DR-5
     - With both event FIFO pointers at Gray 111, ``rx_rst_n2`` sets the write pointer to 000. The core side can sample 101 and read a phantom event, and a Start in the first cycle after release can be flushed. The TX FIFO fails the same way under ``tx_rst_n`` or ``core_rst_n``.
     - serious
     - A request and acknowledge handshake through ``tsu_sync`` comes before either pointer is reset, and each side ignores the peer's pointer meanwhile. A cut transmit frame ends with an Error character, and the stamps around an rx reset follow a stated rule.
     - bench ``core_reset``, ``rx_reset`` and ``tx_reset`` (each reset alone, for one cycle and for many, at every pointer value, in mid-traffic, with an access in the first cycle after it)
   * - 6
     - DR-6
     - With a 48-bit increment of nominal 65,536, one step of the increment is 15.26 ppm. A core clock 3 ppm off the grandmaster can only be matched to +3.0 or -12.2 ppm, and the counter drifts by 3 us every second.
     - serious
     - A 32-bit sub-fraction accumulator feeds its registered carry into the 48-bit adders, which gives 2^-48 ns per cycle with no added depth.
     - bench ``time`` (increment of +3.0 ppm, compared with the model over many cycles)
   * - 7
     - DR-7
     - Sets written in-band reach the sixteen instances hundreds of ns apart, and reset release can differ by a cycle. A -500 ns step while a frame is queued makes its residence 500 ns short.
     - serious
     - ``tod_sync`` applies shadowed set, step and increment writes in the same cycle in every instance, and the counter starts at the first ``tod_sync``. A step epoch in every stamp lets the last step be removed, and frames in flight across a set leave unpatched and counted.
     - bench ``time`` (writes take effect only at ``tod_sync``, a step with event frames in flight leaves their correction exact)
   * - 8
     - DR-8
     - A partition sized at 62% from synthesis reaches about 67% placed and 71 to 84% routed, once scan flops, taps, the clock tree and repair are added.
     - serious
     - 62% is the routed cell area over the core, the core is sized with the measured growth, and CI holds the placed design to the matching figure.
     - utilization script on the placed and the routed partition
   * - 9
     - DR-9
     - The top is mostly registers (about 7,000 flops, 0.19 um^2 a cell), and the center logic shares columns 1 and 2, which reached 74% density against 39% in columns 0 and 3.
     - serious
     - Each port forms its own residence and sends a record of about 140 bits, each port's time copy stays in its column, and the floorplan is sized at 0.19 um^2 per top cell.
     - first synthesis of the top (cell count), placement density map
   * - 10
     - DR-10
     - The traffic of ports 0 and 3 to the center needed 99% of the horizontal tracks across columns 1 and 2. Where the macros stand, only M6 and the strips above and below the macros carry horizontal routes.
     - serious
     - Narrower records, a north band about 48 um deep with a corridor beside the macros, and a limit of about 70% of those tracks in the top's global route.
     - global-route congestion of the top over columns 1 and 2
   * - 11
     - DR-11
     - Enable registers on the early root branch, clocked at about 100 ps, sit 125 to 300 ps ahead of the other top flops and break the 80 ps top skew.
     - serious
     - The enable registers are clocked from the balanced branch and placed beside their gates, with Q straight to the enable pin, which leaves about 390 ps for that path.
     - clock report (top skew, gate-enable slack at SS and FF)
   * - 12
     - DR-12
     - Sign-off holds the registers on port paths within 50 ps of their mean arrival on ``core_clk``. An ungated ready flop 60 to 80 ps off the gated input registers fails that rule while it meets the 80 ps skew target.
     - serious
     - The project adds targets of 40 ps for the top's north port registers and 50 ps for each partition's rx and tx port registers.
     - clock report (skew at the port registers), sign-off's clocks check
   * - 13
     - DR-13
     - A frame whose Start is in lane 8 leaves 0.64 ns after its planned departure time.
     - minor
     - The departure time adds 0.64 ns for a Start in lane 8.
     - bench ``headers`` (Starts in lane 0 and lane 8 with the same residence)
   * - 14
     - DR-14
     - Old checksum 0x0028, correctionField 0 and 40 ns of residence give a UDP checksum of 0x0000, which IPv6 receivers drop.
     - minor
     - A result of 0x0000 is sent as 0xFFFF, unless an IPv4 checksum arrived as zero.
     - bench ``headers`` (that directed case)
   * - 15
     - DR-15
     - A time copy at 999,999,999 ns plus a 3 ns copy delay gives 1,000,000,002 ns on ``its{n}_ts``.
     - minor
     - Every time addition and subtraction wraps at 10^9 ns with a carry or borrow into the seconds.
     - bench ``time`` (counter, copy delays, departure and residence at the rollover) and ``ingress`` (stamp corrections at the rollover)
   * - 16
     - DR-16
     - A configuration frame with a wrong length field, or with a bad FCS, could damage the stream or the registers.
     - minor
     - Replies and consumption are bounded by Start and Terminate, writes commit only after a good FCS, and rejected frames are counted.
     - bench ``config`` (short and long length fields, a write with a bad FCS that changes nothing)
   * - 17
     - DR-17
     - The cell ceiling in the limits is twice the estimate, and the size check passes 1.5 times the ceiling, so three times the estimate would pass.
     - minor
     - No change. The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half. ``TX_FIFO_DEPTH`` and the synthesis report hold the count to the estimate.
     - first synthesis (counts against 23,000 and 18,000)
   * - 18
     - DR-18
     - The transmit clock caps a port at 100 bits per core cycle, so the throughput goal could never show 128, and it allowed a shortfall of 1%.
     - minor
     - 128 bits per core cycle is defined as taking every beat offered at line rate (100 bits per cycle sustained), counted from the first cycle at set occupancy, with a goal of at least 99.8.
     - bench ``workload`` (its ``FIGURE port_bits_per_cycle`` line)
   * - 19
     - DR-19
     - The via stacks down to the partitions' M6 supply pins need landing pads on M7, the top's signal layer.
     - minor
     - The pads lie under the M9 straps and count in the top's routing budget.
     - global route of the top over the partitions
   * - 20
     - R2-1
     - The TX FIFO write pointer can change every 1.0 ns, and a bound of one ``tx_clk`` period (1.28 ns) lets it be captured outside its transition. Gray 001, 011 and 010 launched at 0 and 1.0 ns, with 1.25 ns on bit 1 and 0.10 ns on bit 0, are captured as 000 by a ``tx_clk`` edge at 1.15 ns. The event FIFO's read pointer from ``core_clk`` to ``rx_clk{n}`` is the same.
     - serious
     - Every Gray pointer crossing is bounded by the shorter of the two periods less the skew of the pointer's source flops (about 0.9 ns), and each pointer is registered straight into its synchronizer.
     - sign-off's timing check of the max-delay constraints, review of the crossing constraints in the SDC
   * - 21
     - R2-2
     - A frame stamped at 100 s spends 4 us in the switch while a -10 us step is applied. Its residence comes out at -6 us and it is rejected, although the step would have been removed later in the pipeline.
     - serious
     - The port region removes the step before the range check when the epochs differ, and the step is held on the ungated clock.
     - bench ``time``
   * - 22
     - R2-3
     - Time writes that straddle a ``tod_sync`` pulse are applied in some instances and not in others, and the sixteen counters stay apart for good.
     - serious
     - ``tod_sync`` is issued only on command, after every instance shows its writes armed in STATUS. Writes while armed are refused and counted.
     - bench ``time`` (armed flag, refusals, a write in the same cycle as ``tod_sync``). The bench holds one instance, so the agreement of sixteen rests on the rule and is not simulated.
   * - 23
     - R2-4
     - Consuming a write frame by whole beats also blanks the part of a neighbouring frame that shares its first or last beat.
     - serious
     - Only the lanes from the frame's own Start through its Terminate become Idle.
     - bench ``config`` (shared beats at both ends, also for frames dropped while port 0 is disabled)
   * - 24
     - R2-5
     - A disable that waits for the next Terminate never completes on an idle port. On a busy port it can cut the frame whose Start shares the beat of the previous Terminate.
     - serious
     - The sequencer tracks whether a frame is open after each accepted beat. Ready drops at once if none is open, and otherwise after the first beat that leaves none open.
     - bench ``enable``
   * - 25
     - AR-1
     - The top's bench catches 26 of 30 drawn mutants, exactly the bar. A rewritten unit brings new draws while the bench is locked, so one new survivor would block a release, which takes no open row.
     - serious
     - An RTL change stays on the main line only while coverage and mutants pass on the locked bench. A change that needs a better test is held back and named with the bench run it needs.
     - the function checks (``signoff run --only lock,design,bench,coverage,mutants``) on each RTL change and on their combination (26 of 30, 17 of 20, the release's survivors). The seconds check of ``tsu_egress`` is held back on its own branch, since a variant of it left a survivor that only a port 3 run stepping ToD back across a 64-second boundary would catch.
   * - 26
     - AR-2
     - The locked bench misses 4 of 30 mutants at the top, and sign-off's equivalence checks compare netlists with the new RTL only, so neither shows that a rewritten unit is unchanged.
     - serious
     - Each rewritten unit is proved equal to its 1.0 RTL at its ports, combinationally where the registers stay and by a sequential miter where stages move. The proof script is seen to fail on a unit with one changed bit.
     - the equivalence logs in the record of run r23. The ``tsu_fcs`` rewrite, whose stages move, has no decided proof and is held back.
   * - 27
     - AR-3
     - Moving the input delays' reference to save hold cells would fail the port budgets in the whole sign-off, although the early check passes it.
     - serious
     - The reference stays as the specification has it. Hold cells are counted by the endpoints they serve before any is cut, and each group is fixed at its cause.
     - run r21 (hold cells by group: scan inputs, north input registers, macro pins, band registers), run r22 (the north input registers' hold traced to the column-0 tap), run r23 (hold cells after the scan restitch and the macro feed)
   * - 28
     - AR-4
     - About 44 ps of the worst path's 81 ps is nominal skew between the ungated column-0 branch and gate0's column-1 tap, and about 37 ps is the 5% OCV of two branches that split at the root gates. Delaying the capture tap by 81 ps would break the 80 ps skew limit and eat the FF hold margins.
     - serious
     - The capture tap is not delayed by the whole gap. The 82.5 ps hold cell on that path is removed at its cause, a macro clocked after the registers that write it. The nominal gap is balanced at global route: every tap and partition drop is measured on global-route parasitics and padded or unpadded to the median of all of them (``flow/tsu/tap_trim.tcl``), one pad at a time, so no tap moves by the whole gap.
     - run r22 (the worst path's hold cell traced to the macro's write-data hold, and the column-0 tap's corner skew), run r23 (the macros within 8.3 ps of their writing registers at the tree step), run r26 (the ungated column-0 tap 33 ps after gate0's column-0 tap at SS on the routed top, and the only failing paths between them), run r27 (the trim takes the spread of the tap means from 39.9 to 16.9 ps at global route; the top's own sinks within 49.4 ps at SS in the sign-off clock report; setup at SS +27.7 ps before the ECO stage and +7.0 ps after it, SIGNOFF PASS), release run rel1.1 (the same trim; +27.7 ps before the ECO stage and +26.1 ps at sign-off, SIGNOFF PASS under ``--release``).
   * - 29
     - AR-5
     - The flow's constraints make ``scan_clk`` exclusive with the functional clocks and give only the scan ports delays on it, so the r19 path (``eg0_valid`` to ``in_data[25]``, shift, FF) is never timed in the flow, and a global hold margin would slow every short path.
     - serious
     - The flow's constraints give the functional ports the shift mode's budgets beside their own, so that hold repair sees shift.
     - run r22 (shift hold at global route) and run r23 (no hold endpoint left to the ECO stage, against one in rel1.0), repeated by run r25 on another machine. In run r27 the main flow left 7 hold endpoints at FF (-3.5 ps, write data into port 0's macros) and no setup endpoint to the ECO stage, which repaired them in one round (177 cells added, since its hold repair took the flow's 10 ps margin), and the top is signed off. In the release run rel1.1 the same 7 endpoints were left, and the ECO stage, repairing hold to 6 ps, took in 31 endpoints with 55 cells in one round; hold at FF is +4.9 ps in both modes at sign-off and +0.9 ps in flat shift timing.
   * - 30
     - EC-1
     - The top's own 42 chains hold 16,731 flops against 16,800 places at 400 a chain, so 96 new flops would put some chain over 400, and the frozen ports allow no new scan port.
     - serious
     - The top's chains take new flops up to 400 each, and the rest go into the top's section ahead of the partitions' ``core_clk`` chains (42 + 10n + j, 378 or 379 flops each), between the scan input buffer and the partition's pin (``flow/tsu_eco/func_eco.tcl``). The ECO writes the top's chain list, and the scan shift check takes a chain that passes top flops ahead of a partition.
     - runs r31 to r33: the ECO stitched its 96 registers into 46 chains, 69 into the top's own and 27 ahead of partition 1's chains 53, 54, 56 and 58 (22, 2, 2 and 1), the longest 400 flops; the scan shift simulation of the ECO's netlist (``make scan-shift``) is part of the ECO's record run and has not yet passed
   * - 31
     - EC-2
     - New flops hung on ``u_cfg``'s leaf buffers delay every existing sink there, ``u_cfg.crc[4]``'s scan input among them (+0.9 ps of flat shift hold at FF in release 1.1), and those nets are not new or changed.
     - serious
     - The new flops take leaves of the ungated branch with fewer than 10 sinks, hold and slew are repaired on every endpoint of the design after the change is routed and extracted, and flat timing of both modes at SS and FF is the ECO's exit check. ``make leaf-arrivals`` reports every existing sink's arrival on the loaded leaves before and after.
     - runs r31 to r33: 96 registers on 48 ungated leaves of at most 10 sinks; the flat timing and the leaf arrival report of the ECO's netlist are part of its record run and have not yet been run
   * - 32
     - EC-3
     - The bench of release 1.1 writes 0x00C and 0x058 and reads every word from 0x000 to 0x0C4 plus 0x058, 0x07C, 0x0C8 and 0x0FC, expecting 0 where nothing is mapped, so new registers at 0x058 + 4n or 0x060 + 4n would fail it.
     - serious
     - The new registers are at 0x0D0 + 4n, which that bench never touches.
     - CI: release 1.1's bench passes, unchanged, on the patched RTL (``signoff/tsu_eco_base_bench.toml``, ``--only lock,design,bench``); on the ECO's netlists it runs in ``make base-bench`` (gatesim), not yet run
   * - 33
     - EC-4
     - A goal set from a size estimate of a few hundred cells leaves out the read path's 160 reply bits, the three ``latency_lane8`` adds that flat synthesis had shared and the hold cells, about 1,000 cells in all.
     - serious
     - The goals on cells added and nets rerouted are the count that ``derive_change.py`` made of the change before the run, with 250 cells for repair (``signoff/tsu_eco.toml``).
     - sign-off's frozen check on run r32's changed database before routing: 1,590 cells added against the goal of 1,840, none moved or resized, 77 removed and listed; the routed figures come with the ECO's record run
   * - 34
     - EC-5
     - ``runs/signoff.csv`` holds rows for ``tsu`` and ``tsu_port`` only, and the record check fails a configuration without one.
     - serious
     - A committed ``--record`` run of ``tsu_eco`` comes before the release run.
     - open: ``runs/signoff.csv`` has no ``tsu_eco`` row yet, since runs r31 to r33 stopped in the ECO
