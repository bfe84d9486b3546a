r28: trial of the ECO stage's hold margin on r27's routed top
==============================================================

Run r28 ran the top's ECO stage alone, twice, on r27's routed top (``build/tsu/routed.odb`` and ``routed.spef``), in flow variants of its own (``eco4``, ``eco6``), with a copy of ``flow/common/eco.tcl`` that repairs hold to ``TSU_ECO_HOLD_MARGIN`` instead of the flow's ``HOLD_SLACK_MARGIN`` of 10 ps, at 4 and at 6 ps. Eight threads each, on 2026-12-23 from 19:36 and from 20:24 UTC. Neither result was signed off: the figures are the ECO stage's own, on its extraction after the round, which in r27 read the same +3.4 ps of hold at FF as the sign-off.

Why
---

In r27 the main flow left the ECO stage 7 failing hold endpoints at FF (-3.5 ps) and none at setup (+27.7 ps at SS). With the flow's 10 ps margin, the stage's hold repair found 177 endpoints, added 149 delay cells, and one of them (``hold18082``, 83.5 ps at SS) on the output of ``g_column[1].u_egress.merge_data[107]`` took setup at SS to +7.0 ps (runs/r27-record.rst). On r27's routed top at FF, with sign-off's Liberty and the flow's extraction, 12 endpoints were under +2 ps, 22 under +4 ps and 31 under +6 ps.

Results
-------

=========================  ==================  ==================  ==================
ECO stage                  r27 (10 ps)         margin 4 ps         margin 6 ps
=========================  ==================  ==================  ==================
endpoints under margin     177                 22                  31
hold cells                 149                 18                  28
cells added, resized       177, 6              45, 6               55, 6
nets rerouted              358                 95                  114
router violations at end   0                   0                   0
setup at SS after          +7.0 ps             +26.0 ps            +24.5 ps
hold at FF after           +3.4 ps             +1.0 ps             +4.9 ps
hold at SS after           +13.2 ps            +12.5 ps            +13.4 ps
stage time                 46 min              42 min              39 min
=========================  ==================  ==================  ==================

Both trials closed setup and hold in one round with a clean route. The reroute cost hold about 3 ps against the repair's margin (4 ps repaired, +1.0 ps after), as it cost r27's 10 ps margin 6.6 ps. At 6 ps it cost 1.1 ps (+4.9 ps after). The stage's default in ``flow/common/eco.tcl`` is now 6 ps: it keeps 4.9 ps of hold at FF for the flat check and gives up 1.5 ps of setup against 4 ps.

The 6 ps trial's log (``build/flow/logs/asap7/tsu/eco6/eco.log``)::

    eco: hold repair margin 6 ps
    eco: before failing endpoints: setup 0, hold 7
    [INFO RSZ-0046] Found 31 endpoints with hold violations.
    eco: cells added 55, resized 6, moved 0, removed 0, nets rerouted 114, router DRC count 0
    eco: after slow  setup worst slack     24.5 ps, TNS       0.0 ps
    eco: after fast  hold  worst slack      4.9 ps, TNS       0.0 ps
    eco: after failing endpoints: setup 0, hold 0
    eco: done in 39 minutes

Picture: ``images/tsu_eco6_r28.png``, the 6 ps trial's database (``6_1_fill.odb`` of the ``eco6`` variant), drawn by ``flow/common/save_image.tcl``.

What was not run
----------------

Neither trial's database was signed off or checked flat; the own flat check read hold at FF 0.9 ps below the sign-off in r27 (+2.5 ps in shift against +3.4 ps), which a margin leaves room for. The next ``make signoff`` reruns the ECO stage with the committed margin and records it.
