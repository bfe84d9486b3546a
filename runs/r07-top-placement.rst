Top placement after the read and adder changes
==============================================

The top was synthesized and placed again from commit 747782c, with eight threads, after three RTL changes aimed at the r06 misses. ``tsu_cfg`` keeps each entry's address as a register code and reads a reply through a one-hot AND-OR, with no added latency. ``tsu_tod`` holds the increment in force and its one-second folds in registers, so no select precedes the counter and step adders. ``tsu_egress`` adds the stamp to the last step before the epoch select, splits the seconds difference into carry-select halves and copies the egress latency into each column. The partition was not synthesized again, because none of its files changed.

Figures come from the flow's placed report (``flow/common/report_place.tcl``) at SS in ``func`` with ideal clocks:

::

    REPORT cells 95709 (flops 16772, buffers 6293, SLVT 0.0%)
    REPORT utilization 49.7% (cells and taps over the core less macros)
    REPORT setup core_clk WNS -12.2 ps TNS -70.4 ps failing 16
    REPORT   worst from g_column[3].u_egress.side_line[0][47]$_DFF_P_/QN to g_column[3].u_egress.sum_departure[47]$_DFF_P_/D
    REPORT setup rx_clk0 WNS 564.3 ps TNS 0.0 ps failing 0
    REPORT setup tx_clk WNS 563.3 ps TNS 0.0 ps failing 0

==================  ===========  ===========
figure              r06          r07
==================  ===========  ===========
tsu core_clk WNS    -128.3 ps    -12.2 ps
tsu core_clk TNS    -18,748 ps   -70.4 ps
failing endpoints   405          16
tsu cells           97,661       95,709
tsu buffers         8,005        6,293
==================  ===========  ===========

The top is now within the plan's 5% of the period (core_clk no worse than -50 ps). The remaining misses are the departure sum of port 3 (-12.2 ps) and the FCS output stage of port 1 (-7.0 ps), both left to repair after the clock tree. ``u_cfg.reply_data`` no longer appears among the failing endpoints. The rx and tx figures changed because the partition's views now come from its routed database, whose arcs include its own clock tree.

The top's floorplan check (``scripts/check_floorplan.tcl``) passed every item on r07, among them ``CHECK pins PASS 0 pins off their edge or column``, which failed on r06, and ``CHECK scan/length PASS longest 400 flops, limit 400, 16770 scan flops``.

The picture is ``images/tsu_placed_r07.png``.
