r22: hold repair in both modes, macros clocked with their writers
===================================================================

Run r22 rebuilt the top from synthesis to global route with two changes on the release's stage inputs (commit 4d03b3b, RTL as released). The flow's constraints gave the functional ports the shift mode's budgets beside their own, and each macro was fed from the level of its column's tree that clocks it with the registers that launch its write data. The partition's stages were reused from rel1.0. The scan restitch and the removal of the tree builder's dummy loads (both in commit 30ea932) and the RTL changes of commits 69b1416 and 96701e0 were not in this run. It ran with 8 threads, from 23:34 to 00:44 UTC.

Cause
-----

The cell census of rel1.0 (r21) traced ``hold17922`` to the write-data hold of ``g_column[0].u_egress.u_ram.u_ram_low``. At FF the macro was clocked at 248.1 ps and the input register that writes it at 218.2 ps, so the pin's 50 ps hold (typical-only view) fell on a net that the worst setup path shares, and hold repair added 82.5 ps to that path at SS. The post-tree step hung each macro beside the flops of its own leaf, which are not the flops that write it.

The r19 trial failed flat shift hold at FF on ``eg0_valid`` to ``in_data[25]``. The flow's constraints gave only the scan ports budgets on ``scan_clk``, and ``scan_clk`` is exclusive with the functional clocks, so no port path was timed in shift mode in the flow.

What changed in the tree step
-----------------------------

Each macro now takes its clock from the level of the tree, and the buffer size, that bring it nearest to the mean arrival of its 81 launching registers:

::

    cts_post: g_column\[0\].u_egress.u_ram.u_ram_low written by 81 registers at 528.3 ps, 4 tree levels to feed from
    cts_post: clock_macro_buffer_port0_low fed 1 levels above its leaf as BUFx8_ASAP7_75t_L, 1.6 ps from its launching registers
    cts_post: clock_macro_buffer_port3_high fed 2 levels above its leaf as BUFx4f_ASAP7_75t_L, 7.8 ps from its launching registers

With the shift budgets, hold repair after the tree met 3,975 failing endpoints (4,194 in rel1.0).

From ``scripts/cell_growth.tcl`` on the two runs' databases:

=======================================  ===============  ===============
hold cells added                         rel1.0           r22
=======================================  ===============  ===============
after the tree                           4,971, 507.2 um2 4,791, 488.8 um2
after global route                       225, 16.3 um2    768, 56.0 um2
at global route, in all                  5,196, 523.5 um2 5,559, 544.8 um2
=======================================  ===============  ===============

Timing at global route
----------------------

A query on ``build/tsu/grt.odb`` with the global-route parasitics and the sign-off constraints (OpenSTA in openroad, both corners loaded) gave:

======================  ======================  ======================
figure                  rel1.0                  r22
======================  ======================  ======================
func setup, SS          +0.2 ps                 -9.3 ps, 9 endpoints, TNS -33.3 ps
func hold, FF           +10.0 ps                +10.0 ps
shift hold, FF          not measured            +4.6 ps (``tx3_data[10]``)
======================  ======================  ======================

The nine failing endpoints are column 0's input registers behind ``eg0_valid`` and ``eg0_ctrl``. ``in_ctrl[4]`` carries three hold cells in r22 against two in rel1.0 (``hold19256``, a BUFx2, was added at global route), and the third costs 28 ps at SS. In both runs the cause of those hold cells is the same. The register is clocked from the ungated column-0 tap, which the trunk reaches over the longest wire, and the port budget counts from a register on the column-1 tap:

::

    FF, reference clock pin u_cfg.counter[5][10]/CLK   212.3 ps
    FF, capture g_column[0].u_egress.in_ctrl[4]/CLK   261.0 ps  (hold slack +31.6 ps with the three cells)
    SS, reference (late)                               414.5 ps
    SS, capture (early)                                361.0 ps

The taps are balanced at SS. The column-0 trunk wire does not speed up at FF as the pads of the other taps do, so that tap is early at SS and late at FF, and its port registers need hold delay at FF that setup at SS can barely afford.

The scan restitch
-----------------

The leaf-by-leaf restitch of commit 30ea932 was tried on r22's tree database before repair, in a session of its own with the flow's constraints and placement parasitics:

::

    QUERY SI pins 16734, under 10 ps hold slack 2631, worst -65.685287
    cts_post: restitched 42 scan chains by clock leaf, 14301 scan inputs moved, 0 idle buffers removed
    cts_post: scan chains 30487 um long between flops, 27105 um before
    QUERY SI pins 16734, under 10 ps hold slack 722, worst -65.685287

What was not checked
--------------------

r22 was not routed, and its figures are global-route estimates. The effect of the shift budgets and of the macro feed on the hold cells was not separated, since both were in the run. The corridor was not measured. The column-0 tap's corner skew is not fixed by any change here.

``images/tsu_units_r22_grt.png`` is the top at global route, drawn by unit.
