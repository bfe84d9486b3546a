First synthesis of both levels
==============================

Run on 2026-12-20 with ORFS synthesis at the slow corner (LVT, ABC at 1000 ps, no full-adder map), from the RTL of commit 7014308 for ``tsu_port`` and 868a62a for ``tsu``. The counts below are read from each level's ``synth_stat.txt``.

``TX_FIFO_DEPTH`` was chosen first, on Yosys with ABC against the LVT SS Liberty before buffering:

=============  ======  =====  ===========
TX_FIFO_DEPTH  cells   flops  area (um2)
=============  ======  =====  ===========
6              8,897   2,642  1,248
8              9,984   2,928  1,383
12             12,589  3,516  1,707
=============  ======  =====  ===========

The accepted range is 6 to 12 and the partition is planned at 23,000 cells, so 12 is the nearest. Depth 6 also loses beats, because each side sees the other's pointer one to two entries late. The depth is now 12, and nothing was added to the partition to approach the estimate.

The ORFS synthesis of both levels then gave:

=========  ============  =======  ======  ===========  =========================
level      cells         buffers  flops   area (um2)   planned
=========  ============  =======  ======  ===========  =========================
tsu_port   15,451        1,138    3,520   2,142        23,000 cells
tsu        92,318        6,437    16,688  24,230       18,000 cells of its own
=========  ============  =======  ======  ===========  =========================

The top's figure holds the four partitions (9,620 um2) and the eight macros (2,200 um2) as instances, so its own logic is about 85,900 cells and 12,400 um2. That is 4.8 times the planned 18,000 cells and 2.4 times the planned 7,000 flops, and it is over the sign-off size bar of 54,000 cells (1.5 times the specification's 36,000). The largest parts, measured unit by unit before mapping, are the four egress units (about 6,500 to 8,000 cells each, with an 18-stage side line beside the delay buffer and a four-entry patch store), the four FCS updates (about 4,600 cells each), ``tsu_cfg`` (11,600 cells, 3,200 of them for reading five entries in one cycle), ``tsu_tod`` (5,400) and ``tsu_correct`` (5,300). The miss stands in ``signoff/pending`` under ``tsu:size``. No unit has been reduced yet.

The floorplan was redone from these figures: the partition core from its 2,142 um2 and a growth of 1.2 for 62% routed utilization, and the north band from the top's own area. See the placement records.
