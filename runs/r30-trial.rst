r30: first trials of the functional ECO of release 1.2
======================================================

Run r30 ran ``flow/tsu_eco/func_eco.tcl`` by hand, in the flow variant ``func_eco``, on the routed top of release 1.1 (``build/tsu/final.odb`` of run r29, the same databases as rel1.1), with the change that ``derive_change.py`` derived from the patched RTL's synthesis. Eight threads, on 2026-12-24 from 03:49 to 04:47 UTC. Nothing of it was signed off: it was stopped in its first detailed route, once the placed timing had shown that the change itself was too slow. Its findings went into commit f81fbbc.

Deriving the change
-------------------

Synthesis maps the flat top with ABC, and the patched run restructures logic far from the change. Hashed by structure, only 17,443 of the patched netlist's 73,642 combinational nets matched a net of release 1.1's synthesis, and the registers whose input cones differed spread over every unit of the top. The nets are therefore matched by function: each is simulated on 16,384 random patterns and taken from the routed design where a routed net carries the same signature. The changed pins are then exactly those that the RTL change touches::

    derive_change: register g_column[3].u_egress.u_fcs.out_valid$_SDFF_PN0_ is g_column[3].u_egress.fcs_line[2]$_SDFF_PN0_ in the routed design
    derive_change: 33 registers matched by function
    derive_change: rewired  192 pins of g_column/D
    derive_change: rewired   32 pins of u_cfg.egress_latency/D
    derive_change: rewired  160 pins of u_cfg.reply_data/D

Copied whole from the patched netlist, the reply bits took 3,368 cells, because ABC had rebuilt each bit's AND-OR tree around the new words (4,073 cells in all). Adding the new words' terms to the routed bits (``read_terms.sv``, one AND3 or OR3 a bit, checked on every pattern) took that to 576 cells, and the change to 1,464 cells: 96 registers, 1,208 cells and 160 inserted gates.

Trial runs
----------

=====  ==================================================  ==============================================
trial  stopped at                                          cause and fix
=====  ==================================================  ==============================================
1      tracing chain 0 after 154 flops                     the chain's links pass hold cells (HB*), not only buffers: followed
2      finding the partitions' chains                      an escaped name (``g_column\[0\].u_port``) defeated the column pattern
3      repair_design, RSZ-3006                             a buffer before loads may not drive a cell marked dont_touch; the start cells are no longer marked
4      first detailed route, stopped by hand               see below
=====  ==================================================  ==============================================

Each trial applied the change, legalized the new cells (4.0 um from their wanted place on average, 17.7 um at most, no start cell moved), clocked the 96 registers from 49 ungated leaves of at most 10 sinks and stitched them (the top's 42 chains took 69, chains 53 and 54 took 22 and 5 ahead of partition 1's).

The placed timing of trial 3, with every net estimated from placement::

    func_eco: placed slow  setup worst slack   -540.1 ps, TNS  -26390.6 ps
    func_eco: placed fast  hold  worst slack    -39.1 ps, TNS   -3804.0 ps

The worst setup path runs from ``u_cfg.egress_latency[96]`` through 22 gates of the patched synthesis's ``latency_lane8`` add into ``g_column[3].u_egress.latency_lane8[31]`` (1,418 ps of data for 878 ps available). Synthesis maps that add as a ripple chain, which meets the clock without wires but not once its gates are spread between ``u_cfg`` and column 3. Column 0 keeps release 1.1's routed add of port 0's latency, 103 cells placed and repaired by the flow, so columns 1 to 3 now take copies of it with port 0's registers replaced by their own, each copy starting at its original's place (309 cells). The hold misses (``g_column[3].u_egress.patch_held_cf`` under ``scan_clk``, -39 ps) lie on paths that the change does not touch: the placement estimate replaces the routed parasitics of every net. The ECO therefore repairs only after the change is routed and extracted, and never estimates the whole design.

What the committed flow does instead
------------------------------------

Commit f81fbbc routes the change first, extracts it and repairs on the extracted parasitics, then reroutes the nets that repair changed and extracts again, as the timing ECO stage does. Its count before the run is 1,590 cells (96 registers, 1,025 cells of the patched synthesis, 309 copies, 160 read-term cells, 160 inserted gates) and 250 for repair, the goal of ``signoff/tsu_eco.toml``.
