# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_r37.png)

Both levels were laid out again in run r37 (runs/r37-record.rst) with the mends of release 1.1.2 (doc/release-1.1.2.rst) and an outline eight rows lower, so that the routed partition reaches its 62% utilization: the partition is 74.03 x 57.78 um and the top 312.01 x 153.90 um. Both levels read SIGNOFF PASS on r37's databases, `tsu_port` with 27 checks passed and `tsu` with 29, and every own check passes, the partition's utilization (64.31%) included. The databases were built from the flow inputs of commit 4955b3b with the RTL and bench of 224bbc0, which later commits do not change. No release run has been made of release 1.1.2. The hand-off set of r37's databases was written (`make handoff RUN=r37`) and the timing-model check passed on it. Run r36 (runs/r36-record.rst) laid out the same RTL at the old outline and read SIGNOFF PASS at both levels, with the partition at 61.79%. Release 1.1.1 (run r35, doc/release-1.1.1.rst) was signed off at both levels but never released. Release 1.1 (commit 0c67e36, run rel1.1, doc/release-1.1.rst) is the last release made from a fresh clone, and release 1.0 (commit 64e9d84, doc/release-1.0.rst) stays buildable from its own commit.

The mends of release 1.1.2, each with the bench run or own check that fails on release 1.1.1's RTL or layout:

| defect | mend | test |
|---|---|---|
| a frame whose Start beat was taken just after `tx_rst_n` fell, and the rest after ready rose again, left whole about 25 ns late with a wrong correction | `tx_up` rises only once the beats taken before it fell have arrived, and those are dropped (e27305d) | `+test=tx_reset`, `make tx-fifo-depth` |
| the TX FIFO lost beats and ran dry at TX_FIFO_DEPTH 6, 7 and 8 | the core side refuses a beat only at a view of the depth plus two, and the set level is at least four (e27305d) | `make tx-fifo-depth`, now required at depths 6 to 12 |
| after an enable or a core reset during a receive reset, the first stamped Start came two edges late | `tsu_restart` acknowledges a peer's request while in reset (f644089) | `+test=rx_reset` |
| a shadow write in cycle s+2 of a `tod_sync` was taken by the counter but not read back or counted | the read-back copy decides on the counter's cycle and armed bits (1c77f12) | `+test=time` |
| flat timing failed `shift` hold on 84 input paths into column 0 | the scan_clk tree is padded until the partitions' scan chains arrive with the taps (38acd5e) | `make flat-timing` |

Release 1.2, which gives each port its own egress latency, stays deferred. Its functional ECO worked on release 1.1's routed top, so its flow (`flow/tsu_eco/`, `eco/release-1.2.patch`, `signoff/tsu_eco.toml`) stays in the tree outside the build and CI and runs at commit 2a586c9 only (doc/eco.rst).

Open: the top's four surviving mutants, three of which no input allowed by the interface reaches; the top's thin margins (setup +7.1 ps at SS, hold +5.5 ps at FF in sign-off and +0.8 ps in flat timing); the ECO stage's repair, which judges new nets without wire; the top's own cell area, 14,262.3 um2 against the 1.1 target of 13,398 um2; the centre corridor (`signoff/pending`). The known limitations are listed in doc/integration.rst (Open items and limitations).

## Targets and results

Figures are from run r37 (runs/r37-record.rst), with r36's (runs/r36-record.rst) in brackets on the rows that moved.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +57.0 ps (+59.4); tsu +7.1 ps (+13.2), after global route repaired to 40 ps and two rounds of the ECO stage (+10.8 ps after routing, -22.0 ps after the first round); flat +5.4 ps (+13.2). The worst path runs from input `eg0_valid` to column 0's `in_data[18]` register | r37 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels (flat: rx +235.2 ps (+232.3), tx +368.0 ps at SS (+409.3)) | r37 |
| setup at TT and FF, shift | met | tsu_port func +239.3 / +270.2 ps (+236.0 / +267.1), shift +7,526.4 ps at SS; tsu func +143.8 / +217.2 ps (+162.3 / +226.0), shift +1,043.6 ps at SS | r37 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | tsu_port +28.4 / +14.9 / +7.4 ps (+24.7 / +14.7 / +8.5), both modes; tsu +9.5 / +8.2 / +5.5 ps over both modes (+11.0 / +9.1 / +0.4); flat func +0.8 ps at FF (+0.4); flat shift +28.8 ps at SS and +7.6 ps at FF (+24.7 and +8.4) | r37 |
| core_clk insertion delay | at most 595 ps | tsu_port 142.1 ps SS, 90.2 ps FF; tsu 401.5 ps SS (385.5), 253.7 ps FF (241.3) | r37 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 8.3 ps (11.3); tsu 55.1 ps in the top and across the boundary at SS (50.9 and 52.9), 42.8 ps at FF (36.5 and 38.2) | r37 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 139.9 and 6.4 ps, tx 147.0 and 9.0 ps (145.9 and 5.6); tsu rx 159.9 and 17.4 ps, tx 213.7 and 21.2 ps (214.2 and 18.1) (SS) | r37 |
| north port registers | within 40 ps of their mean | 20.7 ps at SS (30.7), 18.2 ps at FF (15.5) | r37 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 503.1 ps (498.6), hold at least 210.6 ps (209.5) (func and shift) | r37 |
| partition utilization (routed) | 62% | 64.31% (61.79%, failed), with the outline eight rows lower (4955b3b); 58.8% placed | r37 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,277.7 um2 (74.03 x 57.78 um); 48,019 um2 (312.01 x 153.90 um) (4,437.6 and 48,692.6 um2) | r37 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | r37 |
| SLVT share | at most 32% | tsu_port 0.32% (0.34%), tsu 1.77% by count | r37 |
| slew and capacitance | cells' limits, 320 ps | 0 pins over at both levels; worst slew 248.1 ps (tsu_port) and 255.6 ps (tsu) at SS | r37 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port 0.32% (0.30%); tsu 1.84% on the worst rail (1.83%) | r37 |
| power at TT | estimate; 1.1: not above 161.3 mW | tsu_port 9.88 mW (9.87); tsu 157.9 mW, 107.8 mW of it in the delay-buffer macros and the four partitions; the macros' share is an estimate | r37 |
| top's own cell area (sign-off) | 1.1: at most 13,398 um2 | 14,262.3 um2 (14,249.7), open | r37 |
| timing model against flat timing | within 0.5% of each clock's period | every port group passes at SS and FF; worst functional error 1.7 ps (receive hold at SS), scan 15.9 ps | r37 |
| centre corridor, top global route | about 70% of the horizontal tracks | 77.0% at x = 96.1 um (76.9%), no overflow (open) | r37 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 14,320 and 88,149 synthesized; 13,087 and 82,284 logic cells | r37 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | r37 |
| coverage | 90% of lines and branches | tsu_port 98.91% and 97.24%; tsu 99.33% and 98.47% | r37 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 16 of 20; tsu 26 of 30 and 17 of 20 | r37 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (27 passed); tsu SIGNOFF PASS (29 passed), both with --record, not under --release | r37 |
| TX FIFO at every accepted depth (own check) | TX_FIFO_DEPTH 6 to 12 | every depth passes, at seeds 1 to 24 and tx_clk 100 ppm fast and slow (depths 6, 7 and 8 failed) | r36 RTL |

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

It runs, in the background, the function checks (`signoff run --only lock,design,bench,coverage,mutants`) of both levels. In the foreground it runs the partition's flow through global placement with its own checks, `signoff run --early` on the partition and on the top's synthesis, the four-state reset simulation, the floorplan check, the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`) and the TX FIFO depth check, each with its demonstration that it fails on a bad input. The depth check must pass at every depth from 6 to 12. It passed in 12 minutes at commit d7c7aa2 from a fresh clone with an empty HOME. At a685d2a, before the bench check of 224bbc0, it failed in 18 minutes on the top's mutant check alone (25 of 30 caught against 26). It passed in 811 s (13.5 minutes) at commit 626a251 and in 874 s at bb1fcc8, each from a fresh clone with an empty HOME on an idle 15-core machine. Earlier, with the function checks in the background, it passed in 700 s (11.7 minutes) at commit 6a60037 on an idle 15-core machine, and in 1,053 s (17.6 minutes) at commit 64e9d84 beside a release run's ECO stage and sign-off, against the aim of 20 minutes.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels, runs the whole sign-off of each with `--record` (the partition's beside the top's build) and the own checks. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, within 2% (a slack within 2% of the period), so a release needs an earlier recorded run of nearly the same figures. Run r35 took 70 minutes for the top's flow from synthesis to its ECO stage and 47 minutes for the top's sign-off; the release run rel1.1 took 237 minutes from a fresh clone (runs/rel1.1-record.rst). `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), and `tx-fifo-depth` runs the partition alone at TX_FIFO_DEPTH 6 to 12, each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
