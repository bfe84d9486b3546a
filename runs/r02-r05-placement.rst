Placement of both levels
========================

The partition and then the top were taken from synthesis through detailed placement at full size on the floorplan redone from the first synthesis (record r01). Figures come from the flow's placed report (``make report-place``), at SS in ``func`` with the specification's uncertainty and 5% derates, ideal clocks and placement parasitics. The RTL is that of commit cae155d, with the scan chains at the first plan of 8 per partition and 20 in the top.

Floorplan
---------

=====================  =====================  ==============================================
item                   value                  from
=====================  =====================  ==============================================
partition die          74.03 x 59.94 um       2,142 um2 synthesized, growth 1.2, 62% routed
partition core         71.87 x 57.78 um       4,153 um2
placed target          58.5%                  62% routed less the repair still to come
top die                312.0 x 156.1 um       2:1, four 78 um columns
channels               3.97 um                no top channel wider than 10 um
north band             91.8 um                the top's own 12,400 um2 and eight macros
=====================  =====================  ==============================================

r02: partition
--------------

The partition placed at 58.4% against the 58.5% target, with 16,080 cells (3,520 flops, 3,466 of them on chains) and 2,424 um2 of cells. Every clock met with margin:

::

    setup core_clk WNS +15.8 ps   from port_clear_copy to u_tx_fifo.memory[9][47] (write enable)
    setup rx_clk   WNS +390.5 ps
    setup tx_clk   WNS +326.8 ps

The binding path is the TX FIFO's write enable, which fans out to 144 bits of each of twelve entries. It has 16 logic levels after repair. SLVT is 0%.

r03 and r04: top
----------------

The first top run (r03) read partition views written with the scan clock merged into ``core_clk``, so every receive input and transmit output of a partition showed as a ``core_clk`` path across unrelated clocks:

::

    REPORT setup core_clk WNS -628.2 ps TNS -398860.4 ps failing 785
    REPORT   worst from rx0_valid to g_column[0].u_port/rx_valid
    REPORT setup tx_clk WNS -692.4 ps TNS -382809.9 ps failing 576

The views were then written with ``scan_clk`` on its own pin and without the driving cell, one corner per session. The same netlist placed again (r04):

::

    REPORT cells 97479 (flops 16688, buffers 6644, SLVT 0.0%)
    REPORT utilization 50.0% (cells and taps over the core less macros)
    REPORT setup core_clk WNS -39.1 ps TNS -1233.1 ps failing 93
    REPORT   worst from g_column[1].column_tod[0] to g_column[1].u_egress.sum_stamp[44]
    REPORT setup rx_clk0 WNS 292.9 ps TNS 0.0 ps failing 0

=========  ==============  ==============
clock      r03 WNS (ps)    r04 WNS (ps)
=========  ==============  ==============
core_clk   -628.2          -39.1
rx_clk*    +292.5          +292.8
tx_clk     -692.4          +829.5
=========  ==============  ==============

The top is within the 5% (50 ps) that the plan asks before routing. The paths that remain are the departure sum in each egress unit (time copy to ``sum_stamp``, -39 ps), the counter's apply path in ``tsu_tod`` (``sync_q`` to the ns and seconds registers, -32 and -31 ps), the read reply in ``tsu_cfg`` (-20 ps), EGRESS_LATENCY into the departure sum (-17 ps) and the FCS output stage (-5 ps). Each needs one stage less of logic, or a better place, before the clock tree.

What was not run
----------------

No clock tree, global or detailed route, hold analysis or IR analysis has been run at either level, so hold, overflow and DRC are unknown. The top's figures rest on the partition's placed views with ideal clocks, and on the macro's typical-only view with its 10% derate, so they are estimates. The scan chains were resized after these runs to 10 per partition and 42 in the top (at 8 and 20 they held up to 460 and about 835 flops), so both levels must be placed again on the current RTL. The top's own logic is 4.8 times its planned size (record r01).

r05: the top's centre corridor
------------------------------

``scripts/corridor_usage.tcl`` routed the placed top of r04 globally (layers M2 to M7 at the flow's 0.25 adjustment) and counted the route guides that cross five vertical cut lines in the north band, through each centre column's macros, its free half and the column boundary, on the horizontal layers M2, M4 and M6. The global route ended with no overflow on any layer:

::

    M2   718133   290994   40.52%   0 / 0 / 0
    M4   769973   201336   26.15%   0 / 0 / 0
    M6   501414    66895   13.34%   0 / 0 / 0
    CORRIDOR x   96.1 um: 2686 of 4294 horizontal tracks, 62.6%
    CORRIDOR x  156.1 um: 2525 of 4294 horizontal tracks, 58.8%
    CORRIDOR x  195.1 um: 2225 of 4294 horizontal tracks, 51.8%
    CORRIDOR worst 62.6% (plan: about 70%)

The crossing is within the plan's 70%. M2 carries most of it (1,765 of 1,785 usable tracks at the macro cut of column 1), because the cells' own short connections use M2 everywhere in a band at 50% utilization, while M4 and M6 stay below half. The count takes a guide as one track, so it gives the demand as global routing sees it, not the detailed router's.
