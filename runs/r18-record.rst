ECO stages in rounds, rebuilt by make signoff on r17's build folder
===================================================================

This run was ``make signoff`` at commit 274222c in the working checkout, on r17's build folder. Every stage stamp up to the ECO stages was unchanged, so only the ECO stages of both levels ran again: their script (``flow/common/eco.tcl``) had changed to repair and route in rounds, judging the extracted result at the cells' own limits after each round, as its opening gate and sign-off do. The whole sign-off of each level then ran with ``--record``.

The machine that ran it was replaced while the top's sign-off was running: the new machine was up from 10:51 UTC, about 80 minutes into a sign-off that took 102 minutes in r17. What survived is the figures that the sign-off had written into ``runs/signoff.csv`` by then and what the run's log had shown, quoted below; the databases, the reports, the layout picture and the top's verdict line were lost with the build folder. This record therefore has no picture. The release run of release 1.0 builds the same stage inputs again from a fresh clone (runs/rel1.0-record.rst).

The partition
-------------

The ECO stage found nothing to repair, and the files were unchanged. The whole sign-off (``-j 6 --record``, beside the top's ECO stage) read SIGNOFF PASS with 27 checks passed, and wrote the same figures as r17.

The top
-------

The ECO stage started from r17's routed top (setup -14.7 ps at SS on 25 input registers behind ``eg{2,3}_valid``, hold -0.6 ps at FF on one endpoint). Its first round repaired setup and hold as in r17 and routed the touched nets; judged at the cells' limits after that round, four slew violations remained. The second round repaired them and routed again, and judged after it, the top had no slew and no capacitance violation. The stage's own analysis of its result on the extracted database:

=========  ==========  ==========
corner     setup       hold
=========  ==========  ==========
SS         +3.7 ps     +15.1 ps
FF         +211.1 ps   +7.2 ps
=========  ==========  ==========

The top's whole sign-off (``-j 12 --record``) started at about 09:28 UTC. The figures it wrote into ``runs/signoff.csv``, against r17's:

==========================  ==============  ==============
figure                      r17             r18
==========================  ==============  ==============
setup slack (worst)         +3.672 ps       +3.688 ps
hold slack (worst)          +7.072 ps       +7.389 ps
cell area                   14,886.6 um2    14,887.3 um2
wire length                 650,868 um      650,874 um
==========================  ==============  ==============

Every other figure of the top was the same as r17's. The top's sign-off did not reach its verdict line, so r18 signs off nothing at the top, and the checks that end last in a top sign-off (drc, rtl, exceptions, clocks, constrained, sdc in r17) may not have run. The slew row of ``signoff/pending`` was removed on the ECO stage's own result (0 violations at the cells' limits); the release run's sign-off judges it.

Own checks, hand-off set and model check did not run on r18's databases.
