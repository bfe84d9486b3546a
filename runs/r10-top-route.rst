Top clock trees and global route
================================

The placed top of r07 (RTL 747782c, which the frozen RTL leaves unchanged at the top) was taken through its clock trees, timing repair and global route with eight threads, against the partition's views of r09. Detailed routing, fill, GDS and the top's first whole sign-off run follow. This record gives what had run when it was written.

The tree stage ran four times. The first stock attempt, from r06's placement, missed setup by 444 ps at the partitions' core-side outputs and was stopped. With the drawn trunk (``flow/tsu/clock_tree.tcl``), hold repair stalled at -106.6 ps on ``g_column[0].u_port/scan_in[8]``, while adding one buffer an iteration. A session on the tree before repair found the cause: scan_clk crossed the die to the four partitions' pins unbuffered, 315 ps at FF. A scan_clk tree of three buffers above the partitions now feeds them. The third attempt stalled at -36 ps on the partitions' rx pins, whose views then asked up to 89 ps of hold at FF, because the partition timed its rx inputs from the mean arrival at its own registers while the top, with no register on an rx clock, times them from the clock edge. The partition now times them from its ``rx_clk`` pin (r09). The fourth attempt, on views written from the partition after its tree (``TSU_TREE=1``), stalled at -33.4 ps on the north input registers. It was resumed from its database before repair with every repair call bounded to 4,000 iterations, and left 601 hold buffers and -9.3 ns of hold TNS to global route.

The drawn trunk gave, at SS with placement parasitics and the 5% late derate, before repair:

::

    cts_post: REPORT top                sinks 16788 insertion min  497.3 mean  523.3 max  548.4 skew   51.1 ps
    cts_post: REPORT ungated top        sinks  3923 insertion min  507.3 mean  522.9 max  548.4 skew   41.1 ps
    cts_post: REPORT port0 with both    sinks  3054 insertion min  497.3 mean  522.6 max  544.6 skew   47.3 ps
    cts_post: REPORT north port registers within 24.5 ps of their mean
    cts_post: REPORT tx_clk partitions  sinks     4 insertion min  248.8 mean  249.2 max  249.7 skew    0.9 ps

Global routing first stopped at pin access: ``[ERROR DRT-0073] No access point for g_column\[0\].u_port/core_clk (tsu_port)``, for all four partitions. The partitions stood 6 to 36 nm off the top's 48 nm M5 grid, on which their pins are drawn. ``flow/tsu/macros.tcl`` now puts them on that grid, and the database after the tree was moved onto it (partition 0 from x = 1.998 to 2.016 um, the others by 6 to 36 nm). Pin access then passed.

Global route had no overflow (25.3% of all tracks used, M7 2.3%), and its repair met setup (+0.1 ps at the estimate) and hold with 5,203 more hold buffers (+1.1% of area), ending at the 10 ps margin:

::

    Total          4318914       1094022           25.33%             0 /  0 /  0
        final |       0 |    5203 |            0 |    +1.1% |  10.000 |   0.000 | g_column[1].u_egress.u_extract.hdr_cf[29]$_DFFE_PP_/SI

The centre corridor (``scripts/corridor_usage.tcl`` on the database after the tree) is now crossed at 76.1% of the horizontal tracks at its worst cut (x = 96.1 um), against about 70% in the plan and 62.6% in r05. The extra load comes from the hold and repair buffers of the band. The global route had no overflow, so this is a margin miss rather than an unroutable cut, and it stands open.

=======================  ==================
cut                      share of tracks
=======================  ==================
x = 96.1 um              76.1%
x = 117.1 um             59.9%
x = 156.1 um             49.3%
x = 195.1 um             47.1%
x = 215.1 um             58.4%
=======================  ==================

Not yet run on the top when this record was written: detailed routing (running), fill and GDS, the clock report on the routed tree, flat timing, the scan shift through all 82 chains on the routed netlist, and sign-off.
