r34: record run of release 1.2, stopped in the ECO's first detailed route
=========================================================================

Run r34 was ``make signoff`` (``--record``) at commit a1b6b53 on the build folder of run r29, from 07:46 UTC on 2026-12-24, with the incremental global route started before the change. The partition's sign-off passed again (``SIGNOFF PASS tsu_port: 27 passed``). The ECO made the same change as run r33 (new cells 2.8 um from their wanted place on average, 20.4 um at most; 96 registers on 48 ungated leaves) and routed 2,179 nets, this time with guides for the new ones. It was stopped by hand at 09:22 in the first detailed route, because the repair round, the second route and the ECO's sign-off after it could not finish in the session's remaining time. No figure of it went into ``runs/signoff.csv``.

The router's violations by pass: 30,841, 9,391, 7,496, 2,228, 1,279, 922, 805, 650, 500, 314, 146, 115, 49 and 41 after pass 13. The route was converging when it was stopped, but about three times slower than run r33's, whose new nets had no guides and were not routed at all, so r33's 7 passes are no measure of the change.

The pass-5 report holds 922 violations (396 end-of-line keep-outs, 266 shorts; 298 on M2, 263 on M3, 246 on M4), 370 nets, 110 of them new. They lie in two windows: 432 in x = 130 to 140 um, y = 80 to 90 um, where the 96 new registers and their next-state logic sit beside release 1.1's ``u_cfg``, and 476 in x = 80 to 100 um, y = 80 to 100 um, release 1.1's read tree with the read terms beside the gates that add them to the reply bits (r31's window).

``runs/images/tsu_eco_r34_changed.png`` (``flow/tsu_eco/eco_picture.tcl`` on r34's changed database before the route) shows the ECO's new cells in green and the latency registers in yellow: the read terms and inserted gates west of the centre, around the read tree, and the new registers with their logic in the cluster east of it, the two windows of the router's violations.

Next: run the same commit again to the end (about 35 minutes of detailed route, then the repair round), or spread the new registers and their logic over more rows before the route. Neither was tried.
