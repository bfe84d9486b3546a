r32 and r33: record runs of release 1.2, stopped in the functional ECO
=======================================================================

Both were ``make signoff`` (``--record``) on the build folder of run r29, with release 1.1's databases current, so each signed off the partition again beside the functional ECO. Neither reached the ECO's sign-off, and no figure of them went into ``runs/signoff.csv``.

r32
---

Commit d5d1c71, from 06:28 UTC on 2026-12-24, stopped by hand at 06:43. With the read terms now placed beside the gates that take them, the new cells were legalized 2.8 um from their wanted place on average (4.0 um in r31). Sign-off's frozen check, run on a copy of r32's changed database before its route (``--only frozen,goals``), stopped in Yosys::

    ERROR: Cannot add cell `\eco_insert_u_cfg_reply_data_0___DFFE_PP_' because a signal with the same name was already created

The 160 inserted gates and their output nets had one name each, which a Verilog netlist cannot hold, so every check that reads the final netlist would have failed. Commit 691b5af names the nets ``eco_term_*`` and makes the ECO refuse such a pair. With the nets renamed in that copy, the frozen check passed the ports, pins, pin order and outline, measured 1,590 cells added, none moved or resized, and failed the placement only on the 77 start cells that the ECO removes; commit 824a723 lists them under ``except`` with their reason.

r33
---

Commit 691b5af, from 06:44 UTC. The partition's sign-off passed again (``SIGNOFF PASS tsu_port: 27 passed``). The ECO's first detailed route converged, against r31's:

=====  ==================  ==================
pass   r31                 r33
=====  ==================  ==================
0      28,221              22,376
1      8,443               4,562
2      6,741               3,596
3      2,323               231
4      1,699               47
5      1,065               13
6      806                 13
7      686                 0
=====  ==================  ==================

It then stopped at 07:45::

    func_eco: router DRC count 0
    Error: func_eco.tcl, 763 func_eco: detailed route ended with 0 violations or unrouted nets

``design_is_routed -verbose`` on the saved database named the new nets (``eco__000141_``, the output of ``u_cfg.egress_latency[100]``, first). The incremental global route had been started after the change, so it never saw the nets that the change made, they got no guides, and the detailed router left them alone. Commit a1b6b53 starts it before the change and before each repair round, as the timing ECO stage does. Run r34 is the next record run.
