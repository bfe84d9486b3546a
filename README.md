# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_rel1.0.png)

The design is signed off. Release 1.0 is commit 64e9d84. From a fresh clone of it on an empty build folder, one `make signoff RELEASE=1` built both levels to GDS, ECO stages included, ran the whole sign-off of each with `signoff run --release` and the own checks, in 213 minutes (run rel1.0, runs/rel1.0-record.rst). `tsu_port` reads `SIGNOFF PASS tsu_port: 28 passed` and `tsu` reads `SIGNOFF PASS tsu: 30 passed`. `make handoff RUN=rel1.0` and `make model-check` then ran in the same clone. doc/release-1.0.rst describes the release: its contents, verdicts, figures, open rows, known limitations and how to rebuild it. Commits after 64e9d84 add the release's records and documents and one Makefile change (the own checks' job count); none changes a stage input.

Closed at the release: setup and hold at every corner of both modes at both levels, slew and capacitance, the static drop of each level within its share, the macros, the size, both die-area goals, and the timing-model check of the top's Liberty views against flat timing. Open: the centre corridor (77.5% of the horizontal tracks against about 70% in the plan, the project's own row in `signoff/pending`, which no sign-off check judges). The main flow leaves 25 input registers behind `eg{2,3}_valid` (-14.7 ps at SS) and one hold endpoint (-0.6 ps at FF) to the top's ECO stage, which repairs them in two rounds; the hold margins are thin (+7.4 ps at FF at the top, +6.7 ps in the partition). The known limitations are listed in doc/integration.rst (Open items and limitations). The RTL is frozen at commit 3f4ec5c: from there on, an RTL change needs a reason from a report, a review or a failing test, which its commit message gives (470b0a3 for release 1.0, and 69b1416 and 96701e0 since, each naming the row of the unit table that it answers).

Release 1.1, which recovers area in the top's own logic with the same function at the pins, is in progress on the main line and is not released. Since 4d03b3b the main line carries two RTL changes (``tsu_cfg`` and ``tsu_egress``, each proved equal to its 1.0 RTL at its ports by ``scripts/equiv_unit.sh``), flow changes that give hold repair both modes, clock each macro with the registers that write it, restitch the scan chains by clock leaf and leave out the tree builder's dummy loads, and fixes of the ECO stage. Runs r23 and r25 (runs/r23-record.rst, runs/r25-record.rst) built the top with them and gave the same figures on two machines: the routed top's own cell area is 14,299.1 um2 before the ECO stage and 14,311.2 um2 with its first round (rel1.0: 14,865.4 um2 at that stage, 14,887.3 um2 at sign-off), the main flow leaves 4 setup endpoints (-6.4 ps at SS) and no hold endpoint to the ECO stage, and the corridor reads 75.9%. Both runs stopped in the ECO stage with ten router violations that no reroute cleared, even of every signal net; the same database routed clean in a session that first computed every pin's access points again, and commit 02862c9 makes the ECO stage do so. With it, run r26 (runs/r26-record.rst) routed the top clean, but its sign-off read SIGNOFF FAIL on slack alone (-7.2 ps at SS on 9 endpoints between column 0's ungated and gate0 taps, which the tree step had left 33 ps apart). Since 9f12c0c, global route trims the core_clk taps and partition drops to the median on global-route parasitics (``flow/tsu/tap_trim.tcl``) and repairs setup to a 20 ps margin. Run r27 (runs/r27-record.rst) is the record at 9f12c0c: both levels read SIGNOFF PASS, and ``runs/signoff.csv`` holds its figures. The main flow reaches +27.7 ps of setup at SS and leaves 7 hold endpoints at FF (-3.5 ps, port 0's macro write data) to the ECO stage; after it, setup at SS is +7.0 ps and hold at FF +3.4 ps (func and shift). The ECO stage's hold repair took the flow's 10 ps margin, reached 177 endpoints and put an 83.5 ps delay cell on a net that 18 setup paths share, which cost the 20 ps. Since d8715c4, the ECO stage repairs hold to 6 ps instead (trial r28, runs/r28-trial.rst: +24.5 ps of setup at SS and +4.9 ps of hold at FF on r27's routed top, in the stage's own extraction); that change has not been signed off, and the next ``make signoff`` records it. Own cell area 14,315.6 um2 (rel1.0 14,887.3 um2), power 158.1 mW (rel1.0 161.3 mW), corridor 75.9% (r25, rel1.0 77.5%). The 10% area target (13,398 um2) and the corridor target (70%) are not met; the aim of +20 ps of setup at SS is met by the main flow and missed after the ECO stage. Release 1.1 itself, from a fresh clone on an empty build folder, has not been run. The unit table is runs/r20-unit-table.rst and the hold-cell census runs/r21-cell-census.rst. Release 1.0 is rebuilt from commit 64e9d84.

## Targets and results

Figures are from rel1.0, the release run at commit 64e9d84 (runs/rel1.0-record.rst), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +40.8 ps; tsu +3.7 ps after the ECO stage (-14.7 ps before it, 25 input registers behind eg{2,3}_valid); flat +3.7 ps | rel1.0 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels (flat: rx +226.6 ps, tx +266.3 ps at SS) | rel1.0 |
| setup at TT and FF, shift | met | tsu_port func +231.6 / +263.7 ps, shift +992.3 ps at SS; tsu func +141.7 / +212.2 ps, shift +988.6 ps at SS | rel1.0 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | tsu_port +26.2 / +14.7 / +6.7 ps (both modes); tsu func +15.1 / +13.1 / +8.5 ps, shift +15.1 / +13.1 / +7.4 ps; flat +4.8 ps func, +3.8 ps shift at FF | rel1.0 |
| core_clk insertion delay | at most 595 ps | tsu_port 145.8 ps SS, 93.9 ps FF; tsu 396.4 ps SS, 242.5 ps FF | rel1.0 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 11.7 ps; tsu 65.4 ps in the top and across the boundary at SS, 47.4 ps at FF | rel1.0 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 138.7 and 5.5 ps, tx 147.9 and 9.9 ps; tsu rx 158.4 and 16.4 ps, tx 216.1 and 22.3 ps (SS) | rel1.0 |
| north port registers | within 40 ps of their mean | 24.0 ps at SS, 15.0 ps at FF | rel1.0 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 505.7 ps, hold at least 209.9 ps (func and shift) | rel1.0 |
| partition utilization (routed) | 62% | 63.88% | rel1.0 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,692.6 um2 (312.01 x 156.06 um) | rel1.0 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | rel1.0 |
| SLVT share | at most 32% | tsu_port 0.25%, tsu 0.62% by count | rel1.0 |
| slew and capacitance | cells' limits, 320 ps | 0 pins over at both levels; worst 255.6 ps (tsu, SS) | rel1.0 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port VDD 0.39%, VSS 0.34%; tsu VDD 1.83%, VSS 0.94% | rel1.0 |
| power at TT | estimate | tsu_port 9.95 mW; tsu 161.3 mW, 108.1 mW of it in the delay-buffer macros and the four partitions (each partition at the 9.95 mW of its own run); the macros' share is an estimate | rel1.0 |
| timing model against flat timing | within 0.5% of each clock's period | every port group passes at SS and FF; worst functional error 1.6 ps (rx0_data[46] hold at SS), scan 11.8 ps against 50 ps | rel1.0 |
| centre corridor, top global route | about 70% of the horizontal tracks | 77.5% at x = 96.1 um, no overflow (open) | rel1.0 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 15,498 and 91,116 synthesized; 14,304 and 84,744 logic cells | rel1.0 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | rel1.0 |
| coverage | 90% of lines and branches | tsu_port 99.43% and 98.48%; tsu 99.32% and 98.59% | rel1.0 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 15 of 20; tsu 26 of 30 and 17 of 20 | rel1.0 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (28 passed); tsu SIGNOFF PASS (30 passed), both under --release | rel1.0 |

## Using the repository

| what | where |
|---|---|
| specification, interface, unit contracts, review table, integration notes | `doc/` (reStructuredText) |
| RTL, one module per file; the macro's simulation model | `rtl/`, `rtl/models/` |
| reference model and testbench | `model/`, `tb/`; test inputs in `tests/cases/` |
| constraints by level and mode | `constraints/` |
| ORFS settings and the project's Tcl hooks | `flow/` |
| sign-off configurations, locked limits, open items | `signoff/` |
| run records | `runs/` |

The test command, which CI runs through `.ci/run`, is:

    scripts/ci.sh

It runs the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`) in the background beside the partition's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state reset simulation, the floorplan check and the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`), each with its demonstration that it fails on a bad input. It took 26 to 36 minutes with the function checks run first. With them in the background it passed in 700 s (11.7 minutes) at commit 6a60037 on an idle 15-core machine, and in 1,053 s (17.6 minutes) at commit 64e9d84 on the same machine while the release run's ECO stage, own checks and top sign-off ran beside it, against the aim of 20 minutes, and in 932 s at commit ed4296c beside a top's ECO stage; at commit df13443 it took 1,355 s on an idle machine of an earlier kind.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels, runs the whole sign-off of each with `--record` (the partition's beside the top's build) and the own checks. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, so a release needs an earlier recorded run of the same stage inputs. The release run rel1.0 took 213 minutes from a fresh clone on a 15-core machine, against the goal of five hours (runs/rel1.0-record.rst): the partition's flow 16 minutes, the top's flow 130 minutes, of which detailed route 28 and the ECO stage 59, and the top's sign-off 61, which started 6 minutes after the own checks instead of beside them (a Makefile fix followed the release). `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, and `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
