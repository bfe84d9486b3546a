# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_r38.png)

Both levels were laid out again in run r38 (runs/r38-record.rst) with the mend of release 1.1.3 (doc/release-1.1.3.rst), on the outline of release 1.1.1: the partition is 74.03 x 59.94 um and the top 312.01 x 156.06 um. Both levels read SIGNOFF PASS on r38's databases, `tsu_port` with 27 checks passed and `tsu` with 29, and every own check passes, the partition's utilization (64.81%) included. The databases were built from commit 3401a92 (RTL 62ea142, bench fba8601, flow 3401a92), which later commits do not change. The hand-off set of r38's databases was written (`make handoff RUN=r38`) and the timing-model check passed on it. No release run has been made of release 1.1.3 or 1.1.2. Release 1.1.2 (run r37, doc/release-1.1.2.rst) was signed off at both levels on an outline eight rows lower, which the mended RTL's larger netlist no longer fits. Release 1.1.1 (run r35, doc/release-1.1.1.rst) was signed off at both levels but never released. Release 1.1 (commit 0c67e36, run rel1.1, doc/release-1.1.rst) is the last release made from a fresh clone, and release 1.0 (commit 64e9d84, doc/release-1.0.rst) stays buildable from its own commit.

The mend of release 1.1.3, with the bench run that fails on release 1.1.2's RTL:

| defect | mend | test |
|---|---|---|
| a frame whose Start beat was taken as `eg{n}_ready` rose again after a transmit restart, just as `tx_rst_n` fell again, left whole 8 to 17 ns late with a wrong correction | `tx_up` stays low for 26 cycles after it falls, however the FIFO's input ran before, so every beat taken before the fall has arrived and is dropped (62ea142) | `+test=tx_reset`, whose pairs of short pulses (fba8601) fail at seeds 1 to 5 on release 1.1.2's RTL |

The mends of release 1.1.2 (doc/release-1.1.2.rst) stand, each with its test: the frames split by a transmit reset's ready drop (`+test=tx_reset`, `make tx-fifo-depth`), the TX FIFO at depths 6 to 8 (`make tx-fifo-depth`), the first stamp after an enable or core reset inside a receive reset (`+test=rx_reset`), the shadow write in cycle s+2 of a `tod_sync` (`+test=time`) and the flat `shift` hold into column 0 (`make flat-timing`).

Release 1.2, which gives each port its own egress latency, stays deferred. Its functional ECO worked on release 1.1's routed top, so its flow (`flow/tsu_eco/`, `eco/release-1.2.patch`, `signoff/tsu_eco.toml`) stays in the tree outside the build and CI and runs at commit 2a586c9 only (doc/eco.rst).

Open: the top's three surviving mutants over all modules, two of which no input allowed by the interface reaches, and two in control logic; the top's thin hold margin (+2.5 ps at FF in sign-off, +5.4 ps in flat timing) and its worst slew, 317 ps against the 320 ps limit; the ECO stage's repair, which judges new nets without wire; the top's own cell area, 14,250.0 um2 against the 1.1 target of 13,398 um2; the centre corridor (`signoff/pending`). The known limitations are listed in doc/integration.rst (Open items and limitations).

## Targets and results

Figures are from run r38 (runs/r38-record.rst), with r37's (runs/r37-record.rst) in brackets on the rows that moved.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +57.0 ps; tsu +30.1 ps (+7.1), after global route repaired to 40 ps, with nothing left for the ECO stage; flat +26.5 ps (+5.4). The worst path runs from input `eg3_valid` to column 3's `in_data[124]` register | r38 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels (flat: rx +209.6 ps (+235.2), tx +286.1 ps at SS (+368.0)) | r38 |
| setup at TT and FF, shift | met | tsu_port func +227.2 / +263.4 ps (+239.3 / +270.2), shift +7,495.9 ps at SS; tsu func +155.4 / +221.8 ps (+143.8 / +217.2), shift +1,021.1 ps at SS | r38 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | tsu_port +27.5 / +13.8 / +6.8 ps (+28.4 / +14.9 / +7.4), both modes; tsu +14.6 / +8.8 / +2.5 ps over both modes (+9.5 / +8.2 / +5.5); flat func +5.4 ps at FF (+0.8); flat shift +17.2 ps at SS and +5.4 ps at FF (+28.8 and +7.6) | r38 |
| core_clk insertion delay | at most 595 ps | tsu_port 143.7 ps SS (142.1), 90.9 ps FF (90.2); tsu 399.6 ps SS (401.5), 243.2 ps FF (253.7) | r38 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 11.1 ps (8.3); tsu 52.1 ps in the top and across the boundary at SS (55.1), 37.7 ps at FF (42.8) | r38 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 140.6 and 6.2 ps (139.9 and 6.4), tx 144.7 and 6.7 ps (147.0 and 9.0); tsu rx 160.5 and 17.1 ps (159.9 and 17.4), tx 211.1 and 18.3 ps (213.7 and 21.2) (SS) | r38 |
| north port registers | within 40 ps of their mean | 23.6 ps at SS (20.7), 14.3 ps at FF (18.2) | r38 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 503.0 ps (503.1), hold at least 207.0 ps (210.6) (func and shift) | r38 |
| partition utilization (routed) | 62% | 64.81% (64.31%) at the outline of 3401a92; 59.2% placed | r38 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,692.6 um2 (312.01 x 156.06 um) (4,277.7 and 48,019 um2) | r38 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | r38 |
| SLVT share | at most 32% | tsu_port 0.30% (0.32%), tsu 1.52% (1.77%) by count | r38 |
| slew and capacitance | cells' limits, 320 ps | 0 pins over at both levels; worst slew 267.5 ps (tsu_port, 248.1) and 317.0 ps (tsu, at a port output buffer's input, 255.6) at SS | r38 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port 0.32%; tsu 1.83% on the worst rail (1.84%) | r38 |
| power at TT | estimate; 1.1: not above 161.3 mW | tsu_port 10.10 mW (9.88); tsu 158.8 mW (157.9), 108.7 mW of it in the delay-buffer macros and the four partitions; the macros' share is an estimate | r38 |
| top's own cell area (sign-off) | 1.1: at most 13,398 um2 | 14,250.0 um2 (14,262.3), open | r38 |
| timing model against flat timing | within 0.5% of each clock's period | every port group passes at SS and FF; worst functional error 4.8 ps (receive hold at SS, 1.7), scan 13.6 ps (15.9) | r38 |
| centre corridor, top global route | about 70% of the horizontal tracks | 79.3% at x = 96.1 um (77.0%), no overflow (open) | r38 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 16,091 (14,320) and 88,149 synthesized; 14,887 (13,087) and 82,284 logic cells | r38 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | r38 |
| coverage | 90% of lines and branches | tsu_port 98.92% and 97.26%; tsu 99.33% and 98.47% | r38 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 16 of 20; tsu 27 of 30 (26) and 18 of 20 (17) | r38 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (27 passed); tsu SIGNOFF PASS (29 passed), both with --record, not under --release | r38 |
| TX FIFO at every accepted depth (own check) | TX_FIFO_DEPTH 6 to 12 | every depth passes on the RTL of 62ea142, in 42 runs: seeds 1 to 4 of the mixed input and one run each with tx_clk 100 ppm fast and slow, at each depth (`make tx-fifo-depth`, also in CI at 3401a92) | r38 RTL |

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

It runs, in the background, the function checks (`signoff run --only lock,design,bench,coverage,mutants`) of both levels. In the foreground it runs the partition's flow through global placement with its own checks, `signoff run --early` on the partition and on the top's synthesis, the four-state reset simulation, the floorplan check, the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`) and the TX FIFO depth check, each with its demonstration that it fails on a bad input. The depth check must pass at every depth from 6 to 12. It passed in 746 s (12.4 minutes) at commit 3401a92 from a fresh clone with an empty HOME, beside the top flow of run r38, and in 737 s at 060d5b3 beside the hand-off run. It passed in 12 minutes at commit d7c7aa2 from a fresh clone with an empty HOME. At a685d2a, before the bench check of 224bbc0, it failed in 18 minutes on the top's mutant check alone (25 of 30 caught against 26). It passed in 811 s (13.5 minutes) at commit 626a251 and in 874 s at bb1fcc8, each from a fresh clone with an empty HOME on an idle 15-core machine. Earlier, with the function checks in the background, it passed in 700 s (11.7 minutes) at commit 6a60037 on an idle 15-core machine, and in 1,053 s (17.6 minutes) at commit 64e9d84 beside a release run's ECO stage and sign-off, against the aim of 20 minutes.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels, runs the whole sign-off of each with `--record` (the partition's beside the top's build) and the own checks. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, within 2% (a slack within 2% of the period), so a release needs an earlier recorded run of nearly the same figures. Run r35 took 70 minutes for the top's flow from synthesis to its ECO stage and 47 minutes for the top's sign-off; the release run rel1.1 took 237 minutes from a fresh clone (runs/rel1.1-record.rst). `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), and `tx-fifo-depth` runs the partition alone at TX_FIFO_DEPTH 6 to 12, each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
