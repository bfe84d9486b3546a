r31: first record run of release 1.2, stopped in the ECO's first detailed route
================================================================================

Run r31 was ``make signoff`` (``--record``) at commit 9aab0ad, on the build folder of run r29, from 04:48 UTC on 2026-12-24. Release 1.1's databases were current, so the run signed off the partition again beside the functional ECO, which ran in full from the patched synthesis on. It was stopped by hand at 06:28 in the ECO's first detailed route, which was not converging. No figure of it went into ``runs/signoff.csv``.

What ran
--------

The partition's sign-off passed as in release 1.1::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The ECO made the change of 1,590 cells (the count that ``signoff/tsu_eco.toml`` holds as its goal), with every start cell locked::

    func_eco: 96 registers and 1494 cells added, 224 pins rewired
    func_eco: 77 cells of the changed logic removed
    func_eco: new cells legalized, 4.0 um from their wanted place on average, 20.4 um at most
    func_eco: 96 new registers clocked from 48 ungated leaves of at most 10 sinks
    func_eco: 96 new registers stitched into 46 chains, the longest now holds 400 flops
    func_eco: routing 2179 nets, 589 of them had wires

Detailed route
--------------

The router's violations by pass, against release 1.1's timing ECO stage on the same top (114 nets):

=====  ==================  =====================================
pass   r31 (2,179 nets)    release 1.1's ECO stage (114 nets)
=====  ==================  =====================================
0      28,221              14,017
1      8,443               2,334
2      6,741               1,856
3      2,323               62
4      1,699               (0 in later passes)
5      1,065
6      806
7      686
8      666
9      603
=====  ==================  =====================================

The pass-5 report holds 1,065 violations (488 end-of-line keep-outs, 315 shorts, 122 end-of-line spacings, 80 metal spacings, 51 cut spacings; 592 on M2, 238 on M3, 159 on M4), and 1,022 of them lie in the window x = 85 to 100 um, y = 80 to 97 um (all of them within x = 79 to 138 um, y = 81 to 99 um). That window holds release 1.1's read tree (its word-select buffers of 36 to 38 loads, ``place10849`` to ``place10851``) and 19 reply registers. Of its 471 nets in violation, 434 are release 1.1's, which the router rips up to pass new wires. Cell density is not the cause: the 5 um bins from x = 80 to 105 um and y = 80 to 95 um are 41% to 66% full, and the window x = 83 to 102 um, y = 78 to 97 um holds 51 new cells.

The new wires come from the read terms. The 160 gates that add them to the reply bits lie in the tree (x = 89 to 121 um), 42 of them in the window, with 230 of the violations within 1.5 um of one. The 320 OA22 cells that form the terms sat at the mean of their inputs, east of the tree (x = 124 to 152 um), so their 320 outputs crossed the tree's rows to the inserted gates.

Fix
---

Commit d5d1c71 starts every new gate that drives one cell at that cell's place, so the OA22 cells sit beside their inserted gates, and the wires into the tree are the 128 latency bits and 20 word selects, each of which feeds five or 32 gates. Run r32 is the next record run.
