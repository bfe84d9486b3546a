# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_rel1.1.png)

The design is signed off. Release 1.1 is commit 0c67e36. From a fresh clone of it on an empty build folder, one `make signoff RELEASE=1` built both levels to GDS, ECO stages included, ran the whole sign-off of each with `signoff run --release` and the own checks, in 237 minutes, beside a record run of the same commit (run rel1.1, runs/rel1.1-record.rst). `tsu_port` reads `SIGNOFF PASS tsu_port: 27 passed` (the lock was not found where the clone stood and read not applicable; a later `--only lock` run passed it) and `tsu` reads `SIGNOFF PASS tsu: 30 passed`, the lock among them. `make handoff RUN=rel1.1` and `make model-check` then ran in the same clone. doc/release-1.1.rst describes the release: what changed and why, the unit table before and after, its figures, the targets, the open rows, the known limitations and how to rebuild 1.1 and 1.0. Release 1.0 (commit 64e9d84, run rel1.0, doc/release-1.0.rst) stays buildable from its own commit. Commits after 0c67e36 add the release's records and documents; none changes a stage input.

Release 1.2, which gives each port its own egress latency (EGRESS_LATENCYn at 0x0D0 + 4n), is in preparation and not yet released. It is a functional ECO on the routed top of release 1.1, described in doc/eco.rst: the RTL, model and bench change is the patch `eco/release-1.2.patch`, which `make eco-src` applies to a copy in `build/tsu_eco/src`, the stage inputs of release 1.1 are unchanged, and `make eco` makes the change on release 1.1's routed top with every cell of 1.1 in its place. `make signoff` now signs off the partition and the ECO's top (`signoff/tsu_eco.toml`), and the own checks judge the ECO's top. The patched bench passes with coverage and mutants at the bars, and release 1.1's bench passes unchanged on the patched RTL (CI). The ECO's record runs have not yet completed: runs r31 to r33 stopped in the ECO's routing (runs/r31-record.rst, runs/r32-r33-record.rst), each on a cause that the next commit fixed, and run r34 was stopped by hand in its first detailed route, still converging (41 violations after pass 13, runs/r34-record.rst), so the ECO's top has no sign-off verdict and no row in `runs/signoff.csv` yet. Until then release 1.1 is the signed-off release, and the figures below are its own.

Release 1.1 recovers area in the top's own logic with the same function at the pins, and makes the top's main flow close setup with margin. The partition, the macros, the ports, the outline and the 24-cycle egress latency are as in 1.0, and the bench is the one locked at 1.0. It carries two RTL changes, each proved equal to its 1.0 RTL at its ports (``tsu_cfg`` 69b1416, ``tsu_egress`` 96701e0); flow changes that give hold repair both modes, clock each macro with the registers that write it, restitch the scan chains by clock leaf and leave out the tree builder's dummy loads (30ea932); a trim of the ``core_clk`` taps and partition drops to their median at global route with a 20 ps setup margin there (5edc377, b442a0c, 9f12c0c); and an ECO stage that computes the pins' access points again and repairs hold to 6 ps (02862c9, 2d0f0f9, d8715c4).

Closed at 1.1: setup and hold at every corner of both modes at both levels, slew and capacitance, the static drop of each level within its share, the macros, the size, both die-area goals, the timing-model check, and the power target (158.1 mW against 161.3 mW). The main flow closes setup at the top with +27.7 ps at SS before the ECO stage (aim +20 ps), and sign-off reads +26.1 ps (rel1.0 +3.7 ps); the ECO stage repairs 7 failing hold endpoints at FF (31 under its 6 ps margin) in one round with 55 cells. Open: the top's own cell area, 14,303.2 um2 against the target of 13,398 um2 (rel1.0 14,887.3 um2), missed after three attempts; the centre corridor, 75.9% of the horizontal tracks against about 70% (rel1.0 77.5%), the project's own row in `signoff/pending`, which no sign-off check judges. The hold margins at FF are thin: +4.9 ps at the top in sign-off, +0.9 ps in the own flat `shift` timing, +6.7 ps in the partition. The known limitations are listed in doc/release-1.1.rst and doc/integration.rst (Open items and limitations). The RTL is frozen at commit 3f4ec5c: from there on, an RTL change needs a reason from a report, a review or a failing test, which its commit message gives (470b0a3 for release 1.0, 69b1416 and 96701e0 for 1.1, each naming the row of the unit table that it answers). The unit table is runs/r20-unit-table.rst, with the 1.1 units in runs/r23-record.rst, and the hold-cell census runs/r21-cell-census.rst.

## Targets and results

Figures are from rel1.1, the release run at commit 0c67e36 (runs/rel1.1-record.rst), with rel1.0's (runs/rel1.0-record.rst) in brackets on the rows that moved. The partition's figures are rel1.0's again.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +40.8 ps; tsu +26.1 ps (+3.7), +27.7 ps before the ECO stage (-14.7); flat +24.5 ps (+3.7) | rel1.1 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels (flat: rx +221.5 ps (+226.6), tx +266.3 ps at SS) | rel1.1 |
| setup at TT and FF, shift | met | tsu_port func +231.6 / +263.7 ps, shift +992.3 ps at SS; tsu func +146.4 / +209.6 ps (+141.7 / +212.2), shift +984.9 ps at SS (+988.6) | rel1.1 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | tsu_port +26.2 / +14.7 / +6.7 ps (both modes); tsu +13.4 / +11.5 / +4.9 ps in both modes (func +15.1 / +13.1 / +8.5, shift +15.1 / +13.1 / +7.4); flat +4.9 ps func (+4.8), +0.9 ps shift (+3.8) at FF | rel1.1 |
| core_clk insertion delay | at most 595 ps | tsu_port 145.8 ps SS, 93.9 ps FF; tsu 389.4 ps SS (396.4), 241.4 ps FF (242.5) | rel1.1 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 11.7 ps; tsu 49.6 ps in the top and across the boundary at SS (65.4), 39.5 and 44.3 ps at FF (47.4) | rel1.1 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 138.7 and 5.5 ps, tx 147.9 and 9.9 ps; tsu rx 158.4 and 16.4 ps, tx 221.2 and 25.8 ps (216.1 and 22.3) (SS) | rel1.1 |
| north port registers | within 40 ps of their mean | 17.3 ps at SS (24.0), 13.7 ps at FF (15.0) | rel1.1 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 508.3 ps (505.7), hold at least 202.2 ps (209.9) (func and shift) | rel1.1 |
| partition utilization (routed) | 62% | 63.88% | rel1.1 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,692.6 um2 (312.01 x 156.06 um) | rel1.1 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | rel1.1 |
| SLVT share | at most 32% | tsu_port 0.25%, tsu 0.92% by count (0.62%) | rel1.1 |
| slew and capacitance | cells' limits, 320 ps | 0 pins over at both levels; worst 268.2 ps (tsu, SS) (255.6) | rel1.1 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port VDD 0.39%, VSS 0.34%; tsu VDD 1.83%, VSS 0.94% | rel1.1 |
| power at TT | estimate; 1.1: not above 161.3 mW | tsu_port 9.95 mW; tsu 158.1 mW (161.3), 108.1 mW of it in the delay-buffer macros and the four partitions; the macros' share is an estimate | rel1.1 |
| top's own cell area (sign-off) | 1.1: at most 13,398 um2 | 14,303.2 um2 (14,887.3), missed after three attempts (doc/release-1.1.rst) | rel1.1 |
| timing model against flat timing | within 0.5% of each clock's period | every port group passes at SS and FF; worst functional error 2.5 ps (rx2_data[39] hold at SS) (1.6), scan 17.0 ps against 50 ps (11.8) | rel1.1 |
| centre corridor, top global route | about 70% of the horizontal tracks | 75.9% at x = 96.1 um (77.5%), no overflow (open) | rel1.1 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 15,498 and 88,838 synthesized (91,116); 14,304 and 82,726 logic cells (84,744) | rel1.1 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | rel1.1 |
| coverage | 90% of lines and branches | tsu_port 99.43% and 98.48%; tsu 99.32% and 98.60% (98.59%) | rel1.1 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 15 of 20; tsu 26 of 30 and 17 of 20 | rel1.1 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (27 passed, lock not applicable where the clone stood; 28 in rel1.0); tsu SIGNOFF PASS (30 passed), both under --release | rel1.1 |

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

It applies the patch of release 1.2 to a copy of the sources (`make eco-src`) and runs, in the background, the function checks (`signoff run --only lock,design,bench,coverage,mutants`) of the partition and of the ECO's top on the patched RTL and bench, beside release 1.1's lock, design and bench checks and release 1.1's bench on the patched RTL (`signoff/tsu_eco_base_bench.toml`). Release 1.1's RTL and bench are locked and unchanged, so its coverage and mutants cannot move, and CI no longer runs them. In the foreground it runs the partition's flow through global placement with its own checks, `signoff run --early` on the partition and on the patched top's synthesis, the four-state reset simulation on the patched RTL, the floorplan check and the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`), each with its demonstration that it fails on a bad input. It passed in 826 s at commit 9aab0ad from a fresh clone with an empty HOME, beside run r31's functional ECO and partition sign-off, and in 971 s at commit f20df27 on an idle machine. It took 26 to 36 minutes with the function checks run first. With them in the background it passed in 700 s (11.7 minutes) at commit 6a60037 on an idle 15-core machine, and in 1,053 s (17.6 minutes) at commit 64e9d84 on the same machine while the release run's ECO stage, own checks and top sign-off ran beside it, against the aim of 20 minutes, and in 932 s at commit ed4296c beside a top's ECO stage; at commit df13443 it took 1,355 s on an idle machine of an earlier kind.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make eco` makes the functional ECO of release 1.2 on the routed top (`build/tsu_eco`). `make signoff` builds both levels and the ECO, runs the whole sign-off of the partition and of the ECO's top with `--record` (the partition's beside the build) and the own checks; `make signoff-tsu` signs off release 1.1's top. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, within 2% (a slack within 2% of the period), so a release needs an earlier recorded run of nearly the same figures. The release run rel1.1 took 237 minutes from a fresh clone on a 15-core machine, beside a record run of the same commit (runs/rel1.1-record.rst: the top's flow 166 minutes, of which global route 25, detailed route 40 and the ECO stage 60, and the top's sign-off 49). The release run rel1.0 took 213 minutes from a fresh clone on a 15-core machine, against the goal of five hours (runs/rel1.0-record.rst): the partition's flow 16 minutes, the top's flow 130 minutes, of which detailed route 28 and the ECO stage 59, and the top's sign-off 61, which started 6 minutes after the own checks instead of beside them (a Makefile fix followed the release). `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, and `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset, and for the ECO's top release 1.1's bench on its netlists and the clock arrival on the leaves it loaded), each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
