Unit table of the top's own logic
=================================

The top's own logic is everything in ``tsu`` apart from the four ``tsu_port`` partitions and the eight ``fakeregfile_128x64`` macros. In the release's synthesis (run rel1.0) it came to 91,116 cells and 12,389.65 um2. Run r20 synthesized each of its units alone, at the top's synthesis settings, to show where that area lies. It ran at commit 4d03b3b, which does not differ from the release commit 64e9d84 in ``rtl/``, ``flow/rtl.mk``, ``flow/tsu/synth.mk``, ``flow/tsu/canonicalize.tcl`` or ``flow/common/sync_list.tcl``. Figures are from run r20 unless they are marked rel1.0.

How it was run
--------------

``scripts/unit_synth.sh`` writes an ORFS configuration for each unit and runs ``make clean_synth synth`` in ORFS with it, four units at a time. The configuration includes ``flow/tsu/synth.mk`` as it stands (slang, ``CORNER=WC``, ``ASAP7_USE_VT=LVT SLVT``, ``SYNTH_ARGS=-noabc``, an empty ``ADDER_MAP_FILE``, ABC at 1000 ps and the canonicalize hook). Only the design name, the file list, the macro's LEF and Liberty and an SDC holding the unit's clocks are its own. The file list is the top's without ``tsu.sv``, which instantiates the partition. The dont-use list is the Makefile's ``SYNTH_DONT_USE``, given on make's command line as ``synth-tsu`` gives it. ``tsu_egress`` was synthesized once per column, with ``PORT`` 0 to 3. The macros stay instances and are counted apart from the cells.

A separate glue run synthesizes ``tsu`` itself with the five unit modules as ``SYNTH_BLACKBOXES`` and the partition as the Liberty cell that the release's synthesis read. It stops at the Yosys netlist, because the Verilog reader of OpenROAD refuses the parameters of the black-box instances (STA-0171).

For every run the script checks in the Yosys logs that the slang frontend and the canonicalize hook ran, and that ABC ran with the speed script, every dont-use pattern and ``-D 1000`` against the SS Liberty. It then reads ``synth_stat.txt``. The cell types must add up to the report's cell count, and their Liberty areas must add up to its chip area within 0.01 um2. The script exits with status 1 when a synthesis fails or a report cannot be read. The whole run took 3 min 45 s:

::

    UNIT_BUILD=<build folder> UNIT_TOP_WORK=<release run's build folder>/flow scripts/unit_synth.sh

Without ``UNIT_BUILD`` the results go to ``build/unit_table``, and without ``UNIT_TOP_WORK`` the top's synthesis is read from ``build/flow``. You can name units on the command line to run only those, and ``UNIT_REUSE=1`` reads an earlier run's results again. The script writes ``units.tsv``, ``classes.tsv`` (cells and area by class), ``egress_p0_groups.tsv``, ``egress_p1_groups.tsv`` and ``cfg_groups.tsv``.

A unit name that does not exist fails in synthesis, and the script stops:

::

    unit_synth: tsu_nothing FAILED with status 2 after 4 s (log in .../logs/tsu_nothing.log)
    unit_synth: FAIL, synthesis failed for at least one unit

With the chip-area line removed from a copy of ``tsu_clocks``'s report, ``UNIT_REUSE=1`` stops in the same way:

::

    unit_synth: tsu_clocks: .../synth_stat.txt: no cells line or no chip area line
    unit_synth: FAIL, the reports could not be read

From the reports, ``tsu_egress`` with ``PORT`` 0, the glue run and the top's synthesis of rel1.0:

::

    === tsu_egress ===
        18712 3.06E+03 cells
         3314  966.362   DFFHQNx1_ASAP7_75t_L
            2  550.376   fakeregfile_128x64
       Chip area for module '\tsu_egress': 3056.532200

    === tsu ===
         2109 1.09E+04 cells
         1017  296.557   DFFHQNx1_ASAP7_75t_L
         1013   44.309   INVx1_ASAP7_75t_L
            4 1.05E+04   tsu_port
       Chip area for module '\tsu': 10882.265200

    === tsu ===
        91128 2.51E+04 cells
        16734 4.88E+03   DFFHQNx1_ASAP7_75t_L
            8  2.2E+03   fakeregfile_128x64
            4 1.05E+04   tsu_port
       Chip area for module '\tsu': 25127.286600

The 91,116 cells of the top's own logic in the release figures are the 91,128 of this report less the twelve partition and macro instances.

Units
-----

Cells exclude the macro and partition instances, and the area is their Liberty area. The share is of the units' sum. ``PORT`` 1, 2 and 3 gave identical netlists, because the parameter only selects the configuration column (``PORT == 0``).

==============================  ======  ======  =======  =========  ==========  ===========
unit                            cells   flops   buffers  inverters  area (um2)  share
==============================  ======  ======  =======  =========  ==========  ===========
``tsu_clocks``                  337     48      34       54         39.93       0.3%
``tsu_tod``                     6,277   682     945      430        766.67      6.2%
``tsu_cfg``                     14,215  1,842   2,011    1,055      1,813.26    14.7%
``tsu_correct``                 5,311   1,184   278      603        736.73      6.0%
``tsu_egress``, PORT 0          18,710  3,314   1,134    2,408      2,506.16    20.3%
``tsu_egress``, PORT 1, 2, 3    15,824  2,883   855      2,077      2,159.71    17.5% each
units' sum                      92,322  15,719  6,967    10,781     12,341.87   100%
==============================  ======  ======  =======  =========  ==========  ===========

Inside each ``tsu_egress``:

==============================  ======  ======  =======  =========  ==========  ===========
part                            cells   flops   buffers  inverters  area (um2)  share
==============================  ======  ======  =======  =========  ==========  ===========
``tsu_extract``                 1,556   132     123      191        173.75      1.4% each
``tsu_fcs``                     4,775   543     242      413        683.18      5.5% each
``tsu_delay_ram``               1       0       0        0          0.04        0.0%
own logic, PORT 0               12,378  2,639   769      1,804      1,649.19    13.4%
own logic, PORT 1, 2, 3         9,492   2,208   490      1,473      1,302.74    10.6% each
==============================  ======  ======  =======  =========  ==========  ===========

The own logic is the whole unit less the three parts. ``tsu_delay_ram`` holds its two macros (550.38 um2) and a tie cell for the write mask. Across the four columns the egress units hold 72.8% of the units' sum, the FCS updates 22.1% of it and the own logic 45.0%. The configuration column's own work (verdicts, replies and the idling of consumed and dropped frames) accounts for the difference between the columns, 2,886 cells and 346.45 um2.

Cells by class
--------------

The ASAP7 library has no multiplexer cell, so ABC builds multiplexers from AND-OR gates and they are counted under AO/OA. Other logic is the MAJ cells of the adders.

==========================  ======  ========  ======  ===========  =====  =======  =========
unit                        flops   XOR/XNOR  AO/OA   AND/OR/NAND  other  buffers  inverters
==========================  ======  ========  ======  ===========  =====  =======  =========
``tsu_clocks`` (1)          48      3         73      119          0      34       54
``tsu_tod``                 682     679       1,569   1,594        378    945      430
``tsu_cfg``                 1,842   1,314     4,361   3,632        0      2,011    1,055
``tsu_correct``             1,184   454       1,237   1,311        244    278      603
``tsu_egress``, PORT 0      3,314   2,761     4,262   4,623        206    1,134    2,408
``tsu_egress``, PORT 1-3    2,883   2,712     3,183   3,900        213    855      2,077
``tsu_extract``             132     23        490     595          0      123      191
``tsu_fcs``                 543     2,055     571     951          0      242      413
glue run                    1,017   0         0       20           0      42       1,017
top's own (rel1.0) (1)      16,736  12,497    21,089  22,451       1,327  6,370    10,639
==========================  ======  ========  ======  ===========  =====  =======  =========

(1) Besides these, ``tsu_clocks`` holds five ICG cells and a tie cell, and the top's own logic five ICG cells and two tie cells. The egress units and ``tsu_extract`` hold one or two tie cells each.

Flops are 37% of the units' area (4,583.84 um2). Each ``DFFHQNx1`` has only a QN output, so a register whose value is used as it stands needs an inverter after it. This is most of the inverters of the shift stages below and of the glue.

The glue and the flat synthesis
-------------------------------

==================================  ======  ======  ==========
figure                              cells   flops   area (um2)
==================================  ======  ======  ==========
units' sum                          92,322  15,719  12,341.87
top's own logic (rel1.0)            91,116  16,736  12,389.65
top's own less the units' sum       -1,206  1,017   47.78
glue run                            2,097   1,017   346.13
saved by the flat synthesis         3,303   0       298.35
==================================  ======  ======  ==========

The top's own less the units' sum is negative in cells, so it cannot stand for the glue. The glue run measures it directly: 1,017 flops (the centre reset and time copies and, per column, the reset, time, input and output copies beside the partition), 1,017 inverters, 42 buffers, 20 AND gates and a tie cell. Its flops are exactly the difference in flops. Synthesized flat, the top is therefore 3,303 cells and 298.35 um2 (2.4%) smaller than its units synthesized alone. By class the saving is 1,798 buffers and inverters, 850 XOR/XNOR, 548 AND/OR/NAND/NOR and 140 MAJ cells, against 38 more AO/OA cells. It was not traced to units.

The flops of each unit match the flops whose instance path names that unit in the rel1.0 netlist: 48 in ``tsu_clocks``, 682 in ``tsu_tod``, 1,184 in ``tsu_correct``, 3,314 in column 0's egress unit and 2,883 in each of the others. ``tsu_cfg`` has 1,842 flops alone and 1,810 named ``u_cfg`` in rel1.0, where 32 flops carry no path, as 32 do in the unit's own netlist. ``u_fcs`` has 540 or 541 flops in rel1.0 against 543 alone, because its valid stages merge with the egress unit's ``fcs_line``, and the egress totals agree.

Registers and logic of ``tsu_egress``
-------------------------------------

Flops are grouped by register name in the unit's netlist. The logic of each group is an estimate: every logic cell was followed forward, within the cycle, to the flops, macro pins and outputs that it feeds. A cell that feeds one group only is charged to it, and a cell that feeds two or more groups is counted as shared. The logic of a group is therefore its next-state logic, with the read multiplexers of whatever it loads. The patch store's read and the reply's byte selection, for example, fall to the merge register. A group's area is that of its flops and of the logic charged to it.

===============================  =====  ===========  ==========  =====  ===========  ==========
group                            PORT 0                          PORT 1 to 3
-------------------------------  ------------------------------  ------------------------------
\                                flops  logic cells  area (um2)  flops  logic cells  area (um2)
===============================  =====  ===========  ==========  =====  ===========  ==========
patch store (4 entries)          652    1,841        371.5       320    705          161.2
merge register                   273    3,084        367.0       273    1,883        253.7
residence pipeline               449    1,817        332.7       449    1,844        336.0
side line (18 stages)            414    455          143.3       342    352          116.7
header hold, residence queue     192    455          98.7        192    455          98.8
input register                   244    211          87.4        244    208          87.1
record output                    136    445          81.7        136    448          81.9
descriptors, verdict match       134    379          73.5        107    299          58.2
patch input register             84     1            24.6        84     1            24.6
ready, pacer, frame tracking     17     114          15.9        18     116          16.3
slot line, buffer addresses      32     56           14.5        32     56           14.5
merge selection                  12     46           8.1         11     44           7.7
FCS beat tracking                3      3            1.1         3      3            1.1
outputs and macro inputs         0      240          11.4        0      228          10.8
``u_fcs``                        540    3,906        647.6       540    4,019        665.3
``u_extract``                    132    1,261        160.1       131    1,159        152.1
shared logic                     0      1,082        66.9        0      1,120        73.2
===============================  =====  ===========  ==========  =====  ===========  ==========

The side line is 23 bits wide in port 0 and 19 bits wide in the other columns. There the frame kind is never set, so the Terminate lane is not used at the merge. Of its logic, 398 and 322 cells are inverters, nearly one per stage bit. In ports 1 to 3 the patch store keeps only the 80 bits of a patch per entry (``store_data[79:0]``), because no reply ever loads it. One flop of port 1's netlist has no name and is not in any group.

The five-entry read of ``tsu_cfg``
----------------------------------

The same attribution in ``tsu_cfg``'s netlist gives the read path. ``reply_data`` (160 flops) holds the five words of a reply, and 4,249 logic cells (490.59 um2) feed it alone. ``queue_code`` (140 flops) keeps the five register codes of each queued frame for the read, and 297 cells (28.78 um2) feed it alone. Together, 300 flops and 4,546 cells (606.85 um2, 33.5% of the unit) serve only the read, and 445 shared cells feed ``reply_data`` as well as other registers. The other large groups are the write frame's FCS check (``crc``, 32 flops and 1,342 cells, 1,174 of them XOR/XNOR, 212.63 um2) and the 18 event counters (288 flops and 984 cells, 179.29 um2).

Against the first estimate
--------------------------

The first synthesis record gives estimates made unit by unit before mapping. It does not say whether its egress figure holds the extractor.

==================  ==========================  ====================================
unit                first estimate (r01)        r20
==================  ==========================  ====================================
``tsu_egress``      6,500 to 8,000 cells each   own logic 12,378 (port 0), 9,492;
                                                whole 18,710, 15,824
``tsu_fcs``         4,600 each                  4,775
``tsu_cfg``         11,600, 3,200 of it read    14,215, read 4,546 and 300 flops
``tsu_tod``         5,400                       6,277
``tsu_correct``     5,300                       5,311
==================  ==========================  ====================================

What was not checked
--------------------

The units were not timed. Their SDC defines the clocks only, and mapping sees the period through ABC alone, as in the top's synthesis. Placement adds area (14,887.3 um2 of the top's own cells at sign-off in rel1.0, 1.20 times the synthesized 12,389.65 um2), which was not split by unit. The logic per register group is an estimate, and the shared cells were not split. The saving of the flat synthesis was not traced to units. The 32 unnamed flops of ``tsu_cfg`` and the one of port 1's egress unit were not identified. The top's synthesis was read from the release run's build folder and not run again. No unit was changed.
