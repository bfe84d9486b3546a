Trakai-TSU release 1.0
======================

Release 1.0 is commit 64e9d84. Its databases, sign-off reports and hand-off set were built from a fresh clone of that commit on an empty build folder by one ``make signoff RELEASE=1``, followed by ``make handoff RUN=rel1.0`` and ``make model-check``, on 2026-12-22, from 15:22 to 18:56 UTC (213 minutes) (runs/rel1.0-record.rst). Nothing in it was built by hand, resumed by a scratch script or copied from an earlier run.

Both levels are signed off: each reads SIGNOFF PASS in a whole ``signoff run --release`` on databases that ``make`` built from the release commit alone. The own checks passed on the same databases, and the timing-model check of the top's Liberty views passed at SS and FF.

Contents
--------

The repository at the release commit holds:

==================================  ==================================================================
what                                where
==================================  ==================================================================
specification, interface, unit      ``doc/spec.rst``, ``doc/interface.rst``, ``doc/units.rst``,
contracts, review table,            ``doc/design_review.rst``, ``doc/integration.rst``, this page
integration notes
RTL, one module per file            ``rtl/``, with the delay-buffer macro's simulation model in
                                    ``rtl/models/``
reference model and testbench       ``model/``, ``tb/``, test inputs in ``tests/cases/``
constraints, by level and mode      ``constraints/tsu_func.sdc``, ``tsu_shift.sdc``,
                                    ``tsu_port_func.sdc``, ``tsu_port_shift.sdc``
flow settings and hooks             ``flow/tsu/``, ``flow/tsu_port/``, ``flow/common/``
build and checks                    ``Makefile``, ``flow/handoff.mk``, ``scripts/``
sign-off configurations             ``signoff/tsu.toml``, ``signoff/tsu_port.toml``, the locked
                                    limits ``signoff/*.limits.toml``, open items
                                    ``signoff/pending``
recorded figures and run records    ``runs/signoff.csv``, ``runs/*.rst``, pictures in
                                    ``runs/images/``
==================================  ==================================================================

The hand-off set is a build product and is not committed. ``make handoff`` writes it into ``build/handoff`` with its manifest (``build/handoff/MANIFEST.tsv``), which gives for each file the level, the corner or mode, the generator, and the run and commit it came from. For each level, ``tsu`` and ``tsu_port``:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - layout, with an empty cell for each macro
   * - ``NAME.lef``
     - abstract for placement and routing
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model at SS, TT and FF, each written in its own session from constraints without a driving cell
   * - ``NAME.v``, ``NAME_physical.v``
     - netlist, logical and with fill, taps, decap and supplies
   * - ``NAME.spef``
     - parasitics of the routed design
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode
   * - ``NAME_scan.txt``, ``NAME_scan_order.tsv``
     - scan chains with the shift protocol and frequency, and every scan flop in shift order with its polarity
   * - ``NAME_clock_report_slow.log``, ``NAME_clock_report_fast.log``
     - insertion delay and skew per region, and the regional gates' enable timing, at SS and FF
   * - ``NAME_pins.tsv``
     - every pin with its layer and coordinates
   * - ``NAME_supply.tsv``
     - the supply pins and the strap pattern (M8/M9 at the top, M5/M6 in the partition)

In the release run, ``make handoff RUN=rel1.0`` wrote all 32 files, and the manifest names run rel1.0 and commit 64e9d84 with a clean tree for each. ``make model-check`` compared the top's Liberty views with flat timing of the routed top and passed for every port group at SS and at FF: the worst functional error is 1.6 ps (receive hold at SS, tolerance 6.4 ps), the worst clock-to-output error 1.3 ps (ingress timestamps at SS, tolerance 5.0 ps), and the scan pins are within 11.8 ps (tolerance 50 ps). The same check failed, as it should, on views written with a driving cell (runs/rel1.0-record.rst).

Verdicts
--------

The last line of each level's sign-off (build/logs/signoff_tsu_port.log and build/logs/signoff_tsu.log of the release run):

::

    SIGNOFF PASS tsu_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not applicable means: the configuration freezes no file (frozen); ASAP7 has no antenna rules (antenna); no rebuilt view is listed (rebuilt); no fault list is given (faults); the partition holds no macro and no hardened block (macros, levels). Every other check ran and passed. ``make signoff`` ended with:

::

    signoff: finished 2026-12-22 18:55:37 UTC, wall time 213 minutes

Figures
-------

Every figure below is from the release run (rel1.0) unless the row names another run.

=======================================  ===============================  ===============================
figure                                   ``tsu_port``                     ``tsu``
=======================================  ===============================  ===============================
setup, ``func`` SS / TT / FF             +40.8 / +231.6 / +263.7 ps       +3.7 / +141.7 / +212.2 ps
hold, ``func`` SS / TT / FF              +26.2 / +14.7 / +6.7 ps          +15.1 / +13.1 / +8.5 ps
setup, ``shift`` SS / TT / FF            +992.3 / +995.3 / +996.4 ps      +988.6 / +992.7 / +994.5 ps
hold, ``shift`` SS / TT / FF             +26.2 / +14.7 / +6.7 ps          +15.1 / +13.1 / +7.4 ps
flat timing, ``core_clk`` SS setup,      (the partition is flat)          +3.7 ps, +4.8 ps; ``shift``
FF hold                                                                   FF hold +3.8 ps
slew and capacitance                     0 over the limits                0 over; worst slew 255.6 ps
static drop VDD / VSS (share)            0.39% / 0.34% (0.6%)             1.83% / 0.94% (2.4%)
power at TT                              9.95 mW                          161.3 mW, 108.1 mW of it in the
                                                                          macros and the four partitions
die                                      74.034 x 59.94 um, 4,437.6 um2   312.012 x 156.06 um,
                                         (goal 4,572 um2)                 48,692.6 um2 (goal 50,110 um2)
utilization                              63.88% (routed, target 62%)      73.43% of the core
synthesized cells, logic cells           15,498, 14,304                   91,116, 84,744 of its own
wire length                              72,273 um                        650,874 um
``core_clk`` insertion SS / FF, skew     145.8 / 93.9 ps, 11.7 ps         396.4 / 242.5 ps, 65.4 ps
regional gates, least enable slack       (none in the partition)          setup 505.7 ps, hold 209.9 ps
coverage, lines and branches             99.43%, 98.48%                   99.32%, 98.59%
mutants caught, all and control          27 of 30, 15 of 20               26 of 30, 17 of 20
throughput, bits per cycle per port      100                              100
centre corridor (plan: about 70%)                                         77.5%, no overflow (open)
=======================================  ===============================  ===============================

CI (``.ci/run``) passed in 1,053 s at the release commit, beside the release run's later stages, and in 700 s at commit 6a60037 on the idle machine, against the aim of 20 minutes.

Open rows
---------

``signoff/pending`` holds the project's own open rows at the release commit; no row is under a sign-off check:

.. list-table::
   :header-rows: 1

   * - row
     - figure and cause
     - run
   * - ``corridor``
     - With the flow's layer adjustments, the top's global route after the tree uses 77.5% of the horizontal tracks left to it (three quarters of them) at the worst cut across the centre columns (x = 96.1 um), against about 70% in the plan, with no overflow. The band is crowded left of centre: the cuts at x = 117.1, 156.1, 195.1 and 215.1 um read 55.6% to 60.3%. The figure is the plan's own; no check of sign-off judges it.
     - rel1.0 (r17: 77.5%, r16: 77.8%, r15: 74.9%)

Known limitations
-----------------

* The main flow does not close the top alone: before the ECO stage the routed top misses setup at SS by up to 14.7 ps on 25 input registers behind ``eg{2,3}_valid`` and hold at FF by 0.6 ps on one endpoint, and the ECO stage's two rounds repair them and the slew that its first round leaves (runs/rel1.0-record.rst). A trial that freed hold repair at each input's split closed func in the main flow but failed flat shift hold at FF by 1.5 ps, and was not adopted (runs/r19-trial.rst).
* The hold margins are thin: the top passes hold by 7.4 ps (``shift``; 8.5 ps in ``func``) at FF in sign-off, the partition by 6.7 ps.
* The partition views that the top's build reads are written without the routed top's input slews; the hand-off views of the top are written from partition views that see them (doc/integration.rst, Hand-off views).
* The delay-buffer macro ``fakeregfile_128x64`` has a typical-only Liberty view, a LEF and no GDS. Its paths are timed with a 10% derate at every corner, each macro is taken at 3 mW for power and drop, and the block's GDS holds an empty cell for each macro. Every figure that rests on the macro is an estimate, and the macro's interior is checked by neither DRC nor LVS of the block.
* Registers can be read only through replies sent on port 0's link, and not while port 0 is disabled.
* The testbench holds one instance, so the agreement of sixteen time counters rests on the ``tod_sync`` rule and is not simulated; neither is the recovery from a core reset of one instance.
* Steps and sets of the time counter must be at least one second apart, and a set makes the frames in flight leave unchanged.
* Only ``shift`` is a timed test mode; the scan capture cycle is not timed.

How to rebuild
--------------

On a machine with the tools that the README names (the sign-off command ``signoff``, OpenROAD-flow-scripts with the ASAP7 platform under ``$FLOW_HOME``, Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3):

::

    git clone REPOSITORY tsu && cd tsu && git checkout 64e9d84
    make signoff RELEASE=1     # both levels to GDS, ECO stages, both sign-offs, own checks
    make handoff RUN=rel1.0    # the hand-off set and its manifest in build/handoff
    make model-check           # the top's Liberty views against flat timing

Every stage keeps its own fixed thread count (``Makefile``, threads per stage), so a rebuild repeats the release's databases; ``runs/signoff.csv`` holds the figures that the release bars compare with, within 2% (a slack within 2% of the period). ``make signoff`` without ``RELEASE=1`` runs the sign-off with ``--record`` instead and rewrites that file. Each stage reruns only when the content of its own inputs changes (``build/stamps``).
