r29: record run of the release commit, beside the release run
==============================================================

Run r29 is ``make signoff`` (``--record``) at commit 0c67e36, the commit of release 1.1, on the main checkout with a new, empty build folder: the machine had just been set up, and no build folder of an earlier run was on it. It started at 21:51:01 UTC on 2026-12-23, two seconds after the release run rel1.1 (runs/rel1.1-record.rst) in its own clone, and the two ran side by side. It records the ECO stage's 6 ps hold margin of d8715c4, which run r27 did not have, and writes ``runs/signoff.csv`` with the release's figures.

The top's sign-off was killed
-----------------------------

At 01:03:42 UTC, a few minutes into both top sign-offs, with both runs' own checks running beside them, the machine ran out of memory and the kernel killed r29's sign-off process (``Out of memory: Killed process 23915 (python3) ... anon-rss:6521104kB``). Its log ends after ``PASS crossings`` with ``Killed``, and ``make signoff`` stopped with ``make: *** [Makefile:472: signoff] Error 2``. The partition's sign-off and the own checks had passed (``own_checks.status`` 0).

Nothing was rebuilt. At 01:41:30 UTC the top's sign-off step ran again on the same databases, ``make signoff-tsu``, beside the release run's own top sign-off, with the kernel told to kill it first should memory run out again (``oom_score_adj`` 1000), so that the release run was not at risk. It ended at 02:31:50 UTC with status 0. Two top sign-offs at twelve threads, with the own checks of both, need more than the machine's 48 GB; one top sign-off beside its own checks, as in rel1.0, fits.

Verdicts
--------

::

    SIGNOFF PASS tsu_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tsu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The lock passed at both levels (the checkout stands where sign-off finds it), and ``record`` is not applicable under ``--record``, which writes the figures.

The same build twice
--------------------

r29 and rel1.1 built the same stage inputs from empty folders at the same thread counts, side by side. The top's and the partition's final netlists (``build/tsu/final.v``, ``build/tsu_port/final.v``) are identical byte for byte, the top's SPEF differs only in its date line, and the 91 lines of the tap trim, the repairs (``RSZ-00..``) and the ECO stage (``eco:``) in the two builds' logs are the same, apart from the stage times. The sign-off figures equal rel1.1's:

==================================  ==========================  ==========================
figure                              r29 (--record)              r27 (--record, 10 ps)
==================================  ==========================  ==========================
setup, func SS / TT / FF            +26.1 / +146.4 / +209.6 ps  +7.0 / +148.8 / +209.1 ps
hold, func SS / TT / FF             +13.4 / +11.5 / +4.9 ps     +13.2 / +13.8 / +3.4 ps
setup, shift SS / TT / FF           +984.9 / +990.2 / +992.7    +985.1 / +990.4 / +992.8
hold, shift SS / TT / FF            +13.4 / +11.5 / +4.9 ps     +13.2 / +12.8 / +3.4 ps
top's own cell area                 14,303.2 um2                14,315.6 um2
power at TT                         158.1 mW                    158.1 mW
wire length                         643,229 um                  643,425 um
ECO stage                           31 endpoints, 55 cells      177 endpoints, 177 cells
==================================  ==========================  ==========================

``runs/signoff.csv`` now holds these figures: the top's setup slack 0.026116 ns, hold slack 0.004898 ns, cell area 14,303.2 um2, power 158.131 mW and wire length 643,229 um changed; the partition's rows are unchanged.

Picture
-------

The databases equal the release run's, whose picture is ``images/tsu_routed_rel1.1.png``; no picture of its own was drawn.
