r21: cell census of the released top
=====================================

The top ``tsu`` holds four ``tsu_port`` partitions along the south edge, eight ``fakeregfile_128x64`` macros and its own logic in the north band. This record counts the top's own cells in every stage database of the release run rel1.0, traces each hold cell to the endpoint it serves, and draws the placed and final top by unit. Nothing was rebuilt: the databases, logs and sign-off parasitics were read from the release build folder, and the constraints were those of commit 64e9d84. Every figure below is from run rel1.0.

What was run
------------

Each script runs in ``openroad -no_init -exit -threads 2``, and ``unit_picture.tcl`` then draws with ``scripts/unit_picture.py`` under ``PYTHON_EXE`` (KLayout's Python module). The inputs are set in the environment, and ``TSU_OUT`` names the folder for the tables:

==================  ================================================================  ====================================
script              inputs                                                            output
==================  ================================================================  ====================================
cell_growth.tcl     ``TSU_RESULTS`` (the level's ``flow/results/asap7/tsu`` folder)   ``cells_STAGE.tsv`` for each stage,
                                                                                      ``cell_growth.tsv``
hold_cells.tcl      ``TSU_ODB``, ``TSU_SPEF`` (placement estimates when empty),        ``hold_cells_LABEL.tsv``,
                    ``TSU_SDC``, ``TSU_VIEWS``, ``TSU_CORNER``, ``TSU_HOLD_CELL``     ``hold_endpoints_LABEL.tsv``,
                                                                                      ``hold_groups_LABEL.tsv``
unit_picture.tcl    ``TSU_ODB``, ``TSU_IMAGE``, ``PYTHON_EXE``                        the picture and its drawing list
==================  ================================================================  ====================================

``TSU_SDC`` was ``constraints/tsu_func.sdc`` as of commit 64e9d84. In a checkout whose ``build`` holds the release build, and with ``SCRATCH`` naming a folder of your own, you can rerun the study as follows:

::

    export TSU_RUN=rel1.0 TSU_OUT=$SCRATCH TSU_VIEWS=build/tsu_port/views TSU_SDC=$SCRATCH/tsu_func.sdc
    git show 64e9d84:constraints/tsu_func.sdc > $TSU_SDC
    results=build/flow/results/asap7/tsu
    TSU_RESULTS=$results openroad -no_init -exit -threads 2 scripts/cell_growth.tcl
    TSU_ODB=$results/base/4_cts.odb TSU_LABEL=cts TSU_HOLD_CELL=hold17922 \
        openroad -no_init -exit -threads 2 scripts/hold_cells.tcl
    TSU_ODB=$results/eco/6_final.odb TSU_SPEF=build/signoff/tsu/parasitics/FF.spef TSU_LABEL=final \
        TSU_HOLD_CELL=hold17922 openroad -no_init -exit -threads 2 scripts/hold_cells.tcl
    TSU_ODB=$results/eco/6_final.odb TSU_SPEF=build/signoff/tsu/parasitics/SS.spef TSU_CORNER=slow \
        TSU_LABEL=final_slow TSU_HOLD_CELL=hold17922 openroad -no_init -exit -threads 2 scripts/hold_cells.tcl
    TSU_ODB=$results/base/3_place.odb TSU_IMAGE=runs/images/tsu_units_rel1.0_place.png \
        openroad -no_init -exit -threads 2 scripts/unit_picture.tcl
    TSU_ODB=$results/eco/6_final.odb TSU_IMAGE=runs/images/tsu_units_rel1.0_final.png \
        openroad -no_init -exit -threads 2 scripts/unit_picture.tcl

The census takes under a minute, each hold tracing 7 to 10 minutes on a machine shared with other runs, and each picture half a minute. The census read the nine databases ``base/1_synth.odb`` to ``base/6_final.odb`` and ``eco/6_final.odb``. The hold tracing ran on ``base/4_cts.odb`` at FF with placement parasitics (clock nets as M5 wires, as the tree step estimates them), on ``eco/6_final.odb`` at FF with the sign-off's ``FF.spef``, and on ``eco/6_final.odb`` at SS with ``SS.spef``. It reads the constraints as the flow does after the tree (``TSU_FLOW=1``, both modes in one session). On the final database it reads a worst hold slack of +7.7 ps at FF and a worst setup slack of +3.7 ps at SS, against the sign-off's +7.4 ps (shift) and +3.7 ps.

Cells by stage
--------------

The census leaves out the four partitions and eight macros (BLOCK masters), the tap cells (``TAPCELL_ASAP7_75t_L`` as ``TAP_*`` and ``PHY_EDGE_ROW_*``), and fill and decap cells (CORE_SPACER). The classes are taken by instance name first, as the flow names its cells, then by cell type:

==============  =================================================================================
class           cells
==============  =================================================================================
logic           kept the name and master that synthesis gave them
flop            ``SDFH*``, ``DFF*`` and ``ASYNC_DFF*`` masters
clock           ``clkbuf_*``, ``clkload*`` (the tree builder's dummy loads), ``clock_*_buffer_*``,
                ``clock_pad_*``, ``tx_clock_*``, ``scan_clock_*``, the ICGs and the root mux, and any
                repair buffer whose output is a clock net
hold            ``hold*``
repair          ``place*`` (timing-driven global placement), ``wire*``, ``rebuffer*``, ``clone*``
resized         kept a synthesized name under another master
port buffer     ``input*``, ``output*``, ``port_buffer_*``
tie             ``TIEHI*``, ``TIELO*``
other           ``scan_out_*`` (the scan stitch's output gates)
==============  =================================================================================

Area added at each stage, in um2 (route and the final report add nothing):

========================  =======  =======  =====  =====  ======  =======  =====  ====  =====  ========
stage                     logic    flop     clock  hold   repair  resized  port   tie   other  total
========================  =======  =======  =====  =====  ======  =======  =====  ====  =====  ========
synthesis                 7,507.6  4,880.4  1.6    0      0       0        0      0.1   0      12,389.6
floorplan                 0        1,219.9  0      0      0       0        0      24.3  0      13,633.8
placement                 -500.1   0        0      0      360.0   53.4     195.5  -1.8  3.7    13,744.4
tree step, before repair  0        0        583.0  0      2.0     0        6.8    0     0      14,336.1
tree step, repair         -1.6     0        0      507.2  1.6     1.7      0      0     0      14,844.9
global route              -39.5    0        0      16.3   3.5     40.2     0      0     0      14,865.4
ECO stage                 -0.7     0        0      20.0   1.7     0.8      0      0     0      14,887.3
========================  =======  =======  =====  =====  ======  =======  =====  ====  =====  ========

The total column is the area after the stage. The ECO database reads 14,887.3 um2, the sign-off figure. With the taps it is 15,016.8 um2. Cells added at each stage:

========================  ======  ======  ======  ======  ======  =======  ======  ====  =====  =======
stage                     logic   flop    clock   hold    repair  resized  port    tie   other  total
========================  ======  ======  ======  ======  ======  =======  ======  ====  =====  =======
synthesis                 74,371  16,736  7       0       0       0        0       2     0      91,116
floorplan                 0       0       0       0       0       0        0       +555  0      91,671
placement                 -6,899  0       0       0       +4,140  +529     +2,677  -42   +42    92,118
tree step, before repair  0       0       +4,035  0       +9      0        +89     0     0      96,251
tree step, repair         -15     0       0       +4,971  +20     +15      0       0     0      101,242
global route              -314    0       0       +225    +42     +314     0       0     0      101,509
ECO stage                 -9      0       0       +196    +29     +9       0       0     0      101,734
========================  ======  ======  ======  ======  ======  =======  ======  ====  =====  =======

The scan swap adds a quarter to the flop area without adding a cell. Placement removes 6,370 synthesized buffers, and its timing-driven passes add the 4,133 ``place*`` buffers. The tree adds 4,035 clock cells and 583.0 um2, of which 1,701 cells and 146.7 um2 are dummy loads. Hold cells then make up 5,392 cells and 543.5 um2 of the sign-off database, 3.7% of the top's own area. Global route removed two of the tree step's hold cells (``hold14725`` and ``hold14821``) and added 227. The lines of the logs that match:

::

    scan_swap: 16734 flops swapped to SDFH, 2 left off the chains
    [INFO RSZ-0042] Inserted 515 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0026] Removed 6370 buffers.
    [INFO RSZ-0027] Inserted 1669 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 1008 BUFx2_ASAP7_75t_L output buffers.
        final |     +0.1% |    3835 |     4133 |         0
    repair_limit: hold round 1: worst -71.7 to -15.8 ps, TNS -50846.8 to -1453.7 ps, failing endpoints 2842 to 284, buffers and delay cells +4197
    [INFO RSZ-0032] Inserted 2965 hold buffers.
    repair_limit: hold round 2: worst -15.8 to 3.0 ps, TNS -1453.7 to 0.0 ps, failing endpoints 284 to 0, buffers and delay cells +774
    repair_limit: hold round 1: worst -3.8 to 5.9 ps, TNS -3.8 to 0.0 ps, failing endpoints 1 to 0, buffers and delay cells +223
    repair_limit: hold round 2: worst 5.9 to 10.0 ps, TNS 0.0 to 0.0 ps, failing endpoints 0 to 0, buffers and delay cells +4
    eco: cells added 225, resized 18, moved 0, removed 0, nets rerouted 467, router DRC count 0

The census finds 4,971 ``hold*`` cells on ``4_cts.odb``, exactly the 4,197 and 774 of the two rounds. The resizer's own line (RSZ-0032) reads 2,965 and 65 for the same rounds, so it does not count cells.

Hold cells and their endpoints
------------------------------

Each hold cell's output is followed through buffers, delay cells and inverters to the pins it reaches. Where it meets other logic (585 cells on ``4_cts.odb``, 645 on the final database), the endpoint of the worst hold path through the cell is taken from the timer. A cell is counted in the group of its worst endpoint. A register endpoint is a north input register when a data input (any input but the clocks, ``scan_*`` and ``test_mode``) lies in the combinational cone behind its D pin. Scan-in pins are counted on their own line, because they are the shift paths between neighbouring flops. At FF:

=====================================  ============================  ============================
group                                  tree step (4_cts.odb)         sign-off (eco/6_final.odb)
                                       cells, um2, endpoints         cells, um2, endpoints
=====================================  ============================  ============================
(a) north input registers, D           1,845, 188.30, 970            1,907, 193.00, 971
(b) macro pins                         444, 45.31, 443               450, 45.64, 446
(c) partition input pins               0                             0
(d) registers in the band, D           35, 3.57, 35                  143, 12.82, 142
(d) registers in the band, scan-in     2,644, 269.73, 2,627          2,889, 291.82, 2,829
(e) output ports                       0                             0
(f) other (scan-enable pins)           3, 0.25, 3                    3, 0.25, 3
total                                  4,971, 507.17                 5,392, 543.51
=====================================  ============================  ============================

More than half of the hold cells (2,644 of 4,971 at the tree step) and of their area serve scan-in pins. The flow repairs both modes in one session, so these are shift hold checks between neighbouring flops of one chain. The north input registers take 1,845 cells on 970 D pins, about two per register. Taking the first data input found in each cone, 410 of these registers are fed from ``eg*_data``, 384 from ``eg*_ts``, 173 from ``eg*_valid`` and 3 from ``eg*_ctrl``. Of the 444 macro-pin cells, 416 stand ahead of other logic, so their delay lies on paths that other endpoints share, as the next section shows for one of them. No hold cell serves a partition pin or an output port. At SS the final database gives the same groups within 14 cells.

The ten north input registers with the most hold cell area on the final database:

===============================================  =====  ======  ===================
endpoint                                         cells  um2     data input
===============================================  =====  ======  ===================
``g_column[2].u_egress.count_drop/D``            6      0.612   ``eg2_data[121]``
``g_column[0].u_egress.in_data[121]/D``          4      0.408   ``eg0_data[121]``
``g_column[0].u_egress.in_data[57]/D``           4      0.408   ``eg0_data[57]``
``g_column[0].u_egress.in_data[25]/D``           4      0.408   ``eg0_data[25]``
``g_column[0].u_egress.input_ts[48]/D``          3      0.306   ``eg0_ts[48]``
``g_column[0].u_egress.in_data[89]/D``           3      0.306   ``eg0_data[89]``
``g_column[2].u_egress.in_data[1]/D``            3      0.306   ``eg2_data[1]``
``g_column[2].u_egress.in_data[65]/D``           3      0.306   ``eg2_data[65]``
``g_column[2].u_egress.in_data[66]/D``           3      0.306   ``eg2_data[66]``
``g_column[2].u_egress.in_data[52]/D``           3      0.306   ``eg2_data[52]``
===============================================  =====  ======  ===================

The data input is the first one found in the cone. In the other groups every endpoint has one or two cells (0.07 to 0.20 um2), so their lists in the script's output are ties: the address pins of the column 1 and 2 ``u_ram_high`` macros, ``patch_held_slot`` and ``sum_departure[39]`` in the band, scan-in pins of ``input_ts`` and ``in_data`` in columns 2 and 3, and the scan-enable pins of ``stamp_ts[26..33]`` in columns 2 and 3.

One hold cell on the worst setup path
-------------------------------------

``hold17922`` is an ``HB4xp67_ASAP7_75t_L`` at (37.31, 146.34) um in column 0. It was added by the tree step and is unchanged on the final database:

=====================  ==============================================================================
pin and net            pins on the net
=====================  ==============================================================================
A on ``_008247_``      driver ``g_column[0].u_egress.in_data[5]/QN``; loads ``hold17922/A``,
                       ``in_data[12]/SI``, ``_153123_/B`` (AND3x1), ``_095576_/A`` (OR4x1)
Y on ``net17921``      one load, ``_099633_/A`` (INVx1)
=====================  ==============================================================================

The inverter drives ``_099634_`` (AND2x2), whose output splits to ``place11825``, which drives ``u_ram_low/wdata_in[5]`` of ``g_column[0].u_egress.u_ram``, and to the extractor's header logic. The hold cell therefore sits ahead of that split, on both paths:

=================================================  ====================  ======  ========
figure                                             database              corner  value
=================================================  ====================  ======  ========
hold at ``u_ram_low/wdata_in[5]``, before repair   4_1_cts_pre_repair    FF      +6.8 ps
the same, after the tree step's repair             4_cts                 FF      +41.5 ps
the same, at sign-off                              eco/6_final           FF      +47.8 ps
delay of ``hold17922`` on that path                eco/6_final           FF      37.2 ps
setup at ``u_extract.hdr_cf[7]`` (worst of tsu)    eco/6_final           SS      +3.7 ps
delay of ``hold17922`` on that path                eco/6_final           SS      82.5 ps
=================================================  ====================  ======  ========

The hold requirement is the macro's write-data hold at FF: the 50 ps library hold time of its typical-only view plus 8 ps of uncertainty, less 9.7 ps of reconvergence pessimism. Before repair the data arrived at 305.9 ps against 299.1 ps required, so the pin met it by 6.8 ps, short of the flow's 10 ps repair margin (``HOLD_SLACK_MARGIN``), and the repair closed the 3.2 ps with one delay cell at the register's output. That cell costs 82.5 ps at SS on the design's worst setup path, which ends 3.7 ps inside the period. On the final database the next hold paths through it are ``u_cfg.beat_data[5]/D`` (+74.7 ps) and the extractor's ``hdr_ck[13]`` (+142.6 ps) at FF, and the next setup paths are the extractor's ``hdr_cf[59]``, ``hdr_cf[14]`` and ``hdr_cf[49]`` (+11.3 to +12.9 ps) at SS. The figure before repair comes from a one-off query in the scratch folder on ``4_1_cts_pre_repair.odb``, read in the same way as ``hold_cells.tcl`` reads ``4_cts.odb``. It rests on the macro's typical-only view, so it is an estimate.

Where the units sit
-------------------

``images/tsu_units_rel1.0_place.png`` shows ``3_place.odb`` and ``images/tsu_units_rel1.0_final.png`` the ECO stage's final database. Synthesis flattened the top, so only registers and a few cells carry their unit's name. Every other gate is drawn in the unit of the nearest named cell in its fanout, found breadth first, or in its fanin where the fanout reaches only ports, macros or partitions. On the final database 17,226 cells are named, 77,070 take a unit from their fanout and 2,074 from their fanin. No logic cell is left without a unit.

The band lies above the partitions, from y = 64.3 um to the north edge at 156.1 um. Each column's two macros stand between y = 101.5 and 135.1 um with their pins facing each other (``u_ram_low`` on its east edge, ``u_ram_high`` on its west edge). The cut at x = 96.1 um runs through column 1, in the gap between ``g_column[1]``'s ``u_ram_low`` (to 90.9 um) and ``u_ram_high`` (from 103.7 um). Each partition shows a continuous row of pins along its north edge and groups of pins along its south edge.

Most of what crosses the cut belongs to column 0 and ``u_cfg``:

===============================  ==================  ==================  ===============
unit (final database)            x, 10th to 90th     y, 10th to 90th     west of the cut
                                 percentile (um)     percentile (um)
===============================  ==================  ==================  ===============
``g_column[0]`` egress           24.3 to 149.8       80.9 to 142.2       77.7%
``u_cfg``                        56.0 to 102.0       75.5 to 148.1       82.6%
``g_column[1]`` u_extract        97.7 to 119.5       139.2 to 148.6      7.3%
``g_column[1]`` egress           103.9 to 153.2      91.9 to 150.0       4.8%
``g_column[1]`` u_fcs            117.6 to 141.4      71.1 to 101.7       0.2%
``u_correct``                    142.3 to 185.4      115.7 to 144.6      2.6%
``u_tod``                        156.5 to 194.1      78.2 to 99.5        0
``u_clocks``                     108.3 to 205.4      73.0 to 93.0        3.3%
hold cells                       40.8 to 270.7       74.4 to 154.0       23.9%
clock tree cells                 43.4 to 263.7       73.6 to 146.5       26.7%
===============================  ==================  ==================  ===============

Column 0's egress logic fills its own column and reaches well past the cut into column 1, up to about x = 150 um. ``u_cfg``, which parses port 0's stream, lies across the boundary of columns 0 and 1 in two blocks, one at the north edge of column 0 and one low in the band around column 1's ``u_ram_low``, so the cut passes through its eastern edge. Column 1's extractor starts at the cut and its egress logic lies east of it. ``u_correct`` sits in the upper half of the band around the centre line (x = 156 um), and ``u_tod`` lies below it, just above partition 2. Each column's ``u_fcs`` lies low in the band above its partition, and each ``u_extract`` in the top quarter of the band, at or between its column's macros. The ``u_clocks`` gates and root mux stand at the middle of the north edge (x = 149 to 162 um), while its per-port state registers sit just above the partitions, nearly all of those of ports 0 and 1 at x = 106 to 112 um, east of the cut. Hold cells line the north edge behind the input pins of all four columns (all but one of group (a) lie above y = 140 um) and are spread through every unit, and the clock tree's leaf cells spread with the registers. The final picture differs from the placed one mainly by these two groups. The specification (Floorplan, North band) puts ``tsu_correct``, ``tsu_tod`` and ``tsu_cfg`` in the inner halves of columns 1 and 2. As placed, ``u_cfg`` and column 0's egress logic hold the west of column 1 instead.

Checks that fail on a bad input
-------------------------------

Each script was run once on a bad input and failed with exit status 1. ``cell_growth.tcl`` stopped when a stage database was missing, and when ``3_place.odb`` was given as the synthesized netlist ("holds tap or fill cells, so it is not the synthesized netlist"), since the resized class cannot then be counted. ``hold_cells.tcl`` stopped on a missing parasitics file and on ``4_1_cts_pre_repair.odb``, which has no hold cells. ``unit_picture.tcl`` stopped without a database, and ``unit_picture.py`` stopped on a list without cells and on a group without a colour.

What was not determined
-----------------------

* The slack that the resizer saw when it inserted ``hold17922``. Its session held both corners and a database before the slew repair and detailed placement that follow hold repair. The +6.8 ps comes from this study's session on the database saved before repair, and the flow's log does not name the endpoints it repaired.
* Why the repair put the delay at the register's output rather than on the macro's own branch after ``_099634_``. The log gives no reason.
* For the 645 cells that meet logic, the endpoint is the worst hold path through the cell. Other endpoints in their cones also get the delay and are not counted. On the final database 32 cells serve endpoints of more than one group.
* The units of unnamed gates come from connectivity, not from the RTL hierarchy. A gate shared by two units is drawn in the one whose register is nearer.
* The hold tracing used the flow's view of the constraints (both modes in one session), not the sign-off's separate ``func`` and ``shift`` runs. Hold at the macro pins rests on the macro's typical-only Liberty view and is an estimate.
* ``runs/index.rst`` does not list this record yet.
