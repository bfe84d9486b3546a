Trial: hold repair free on each input's split, so that the main flow closes the top
===================================================================================

A trial of the flow, built by ``make`` in a separate checkout of commit 208b9d3 with one uncommitted change, to the routed top and through the ECO stage's opening gate. It ran beside a release build of 208b9d3 on a machine that was replaced before that build's record landed; the release run rel1.0 (runs/rel1.0-record.rst) built the same stage inputs again and gave the same figures in the column headed release run below, each read again from its make log. It was not adopted and is not in the repository; the build was not signed off.

Why
---

In r17 and in the release run, the routed top before its ECO stage misses setup at SS by up to 14.7 ps on 25 input registers of ports 2 and 3 (``in_data``), on paths from ``eg{2,3}_valid``, and the ECO stage mends them in its first round. On those paths hold delay stands on the register's D net behind the AND gate with valid (r17 record, path excerpt). The tree step keeps hold repair off each input pin's net, the chain of single buffers behind it, and the net where that chain splits to two to four loads (``flow/tsu/cts_post.tcl``, ``::tsu_before_repair``). With the split kept, the hold delay that a data bit's register needs can only go after the AND gate, where the valid path shares it. The trial drops the third rule, so that hold repair can put the delay on the data bit's branch at the split.

What changed in the build
-------------------------

=============================================  ================  ================
figure                                         release run       trial
=============================================  ================  ================
nets kept from hold repair at the tree step    2,237             1,714
first hold round after the tree                +4,197 cells      +4,649 cells
setup endpoints before repair at global route  460               476
setup after repair at global route             +0.077 ps         +0.025 ps
detailed route, first and last iteration       28,182, 0         28,559, 0
ECO stage's gate on the routed top, SS setup   -14.7 ps, 25      +0.1 ps, 0
                                               endpoints
ECO stage's gate, FF hold                      -0.6 ps, 1        +3.8 ps, 0
                                               endpoint
=============================================  ================  ================

The ECO stage found nothing to repair on the trial's routed top ("eco: nothing to repair, the routed database stands"): the main flow closed func setup and hold alone, with 0.1 ps of setup margin.

Why it was not adopted
----------------------

The project's flat timing check (``make flat-timing`` on the trial's final databases) fails in ``shift`` at FF by 1.5 ps, on one endpoint, while every ``func`` group passes (``core_clk`` setup +2.1 ps at SS, hold +3.2 ps at FF):

::

    CHECK shift/fast/hold/scan_clk FAIL WNS -1.5 ps, TNS -1.5 ps, 1 failing endpoints,
          worst at g_column[0].u_egress.in_data[25]$_SDFF_PN1_/D

    launch  g_column[1].column_tod[49]/CLK (input delay reference)   208.11
            eg0_valid (in)                                           208.66
            input799/Y   BUFx4   35 loads                            231.55
            _126628_/Y   NAND2x1                                     241.35
            hold15084/Y  HB4xp67                                     277.88
            in_data[25]/D                                            278.04 arrival
    capture in_data[25]/CLK 267.68 + 8.00 uncertainty + 3.90 hold  = 279.58 required, slack -1.54

The flow's hold repair works in ``func``, where port 0's ungated branch and the reference register arrive together. In ``shift`` the column 0 branch of ``scan_clk`` reaches the register 60 ps after the reference register in column 1, and the delay that hold repair put on valid's branch is 1.5 ps short of it. The release's database, whose ECO stage repaired the same class with more delay on the D net, passes flat shift hold at FF by 3.8 ps at ``g_column[0].u_egress.in_data[8]`` (rel1.0, own checks). The change therefore needs hold repair that also sees ``shift``, or a margin for it, before it can replace the ECO stage's work; neither has been tried.

The trial's databases are not kept, and no layout picture of it was made.
