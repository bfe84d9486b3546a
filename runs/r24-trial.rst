r24: the two held-back rewrites together, to placement
======================================================

Run r24 is a trial of the top to placement, on a branch of commit c5a2d7f that adds the two area changes held off the main line (run r23, Held back): the ``tsu_fcs`` rewrite with four matrix multiplies instead of six (commit d2d7cdc) and the ``tsu_egress`` seconds check without subtractors (commit f8fe0d9). Everything else is the main line's. It reused r23's partition databases and ran ``make place-tsu TOP_CORES=4`` from 05:11 to 05:30 UTC on 2026-12-23, beside two other runs. r23 placed the top with 8 threads, so part of the difference in placement may come from the thread count; synthesis does not depend on it.

It is the third attempt at the area target of release 1.1 (13,398 um2 of the top's own cells at sign-off), after the RTL changes on the main line (commits 69b1416 and 96701e0) and the flow changes that cut hold cells at their causes (commit 30ea932), both measured in r23.

Area
----

``scripts/cell_growth.tcl`` on both runs' databases (tap, fill and decap cells, partitions and macros left out; cells, um2):

=====================  =====================  =====================
stage                  r23 (main line)        r24
=====================  =====================  =====================
synthesis              88,838, 12,122.0       86,226, 11,767.5
  of it flops          16,733, 4,879.5        16,453, 4,797.9
floorplan (scan flops) 89,393, 13,365.9       86,781, 12,991.1
placement              90,029, 13,486.9       87,403, 13,111.3
routed, before ECO     14,299.1               not run
=====================  =====================  =====================

The two rewrites take 354.5 um2 off the synthesized top and 375.6 um2 off the placed one. r23 grew by 812.2 um2 from placement to the routed database (clock tree, hold cells, repair); with the same growth, r24 would reach about 13,924 um2 routed, 526 um2 over the target. The target is missed by this attempt too.

What limits it: at placement the flops are 6,099 um2 of r23's 13,487 (45%) once the swap to scan flops has added 1,220 um2, and the function, the egress latency and the register set are fixed by the specification. The tree, the hold cells and the repairs add about 800 um2 after placement. Reaching 13,398 um2 would need another 900 um2 out of the logic at placement, more than the whole of the four FCS updates' saving so far.

Timing at placement
-------------------

``flow/common/report_place.tcl`` (SS, ``func``, ideal clocks, placement parasitics), run on both runs' ``3_place.odb``:

::

    r23: REPORT setup core_clk WNS -13.9 ps TNS -61.5 ps failing 9
    r24: REPORT setup core_clk WNS -3.1 ps TNS -3.1 ps failing 1

The receive and transmit clocks read the same in both (+278.3 and +566.0 ps).

Why it stays off the main line
------------------------------

Neither change may go on the main line as it stands (run r23, Held back): the ``tsu_fcs`` rewrite has no decided sequential proof against the 1.0 RTL, and the ``tsu_egress`` seconds check has not been run on the locked bench at commit f8fe0d9, while a variant of it left a survivor that only a bench run stepping ToD back across a 64-second boundary on port 3, with a frame in flight, would catch. r24 was not taken past placement, so it has no tree, route, power or corridor figure.
