# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_r35.png)

Both levels were laid out again in run r35 with four mends of the receive and transmit crossings and the port sequencer, and each level reads SIGNOFF PASS on r35's databases: `tsu_port` with 27 checks passed and `tsu` with 29. doc/release-1.1.1.rst describes the mends, their tests and the figures that moved against release 1.1. The pins, outline, partition floorplan, macros, flow settings and constraints are release 1.1's, and no feature was added. Run r35 started from an empty build folder at commit 8af6800, and the second sign-off ran at 16e9c68 on the same databases (runs/r35-record.rst). The RTL at that commit differs from the one the databases were built from in two places, each proved equivalent: a rewrite of one state-machine arm in `tsu_clocks` (c9feadb) and the TX FIFO's start level, which is unchanged at the built depth of 12 (2a61e4e). A fresh `make signoff` at it builds both levels again. A later bench commit (5b225cb) only moves the receive-reset sweep onto an existing helper, with the same stimulus. No release run (`--release` from a fresh clone) has been made of these mends, and no hand-off set written. Release 1.1 (commit 0c67e36, run rel1.1, doc/release-1.1.rst) is the last release made that way, and release 1.0 (commit 64e9d84, doc/release-1.0.rst) stays buildable from its own commit.

The mends, each with the bench run or own check that fails on release 1.1's RTL:

| defect | mend | test |
|---|---|---|
| a Start taken just after an enable could be stamped 3 to 5 ns late, outside the 2 ns window, because the event FIFO's write side served before the read side could read | the write side is held for two rx cycles after a restart that the core side asked for (bfcb042) | `+test=reenable` (second part) |
| a port re-enabled while draining ran at once with its TX FIFO below the set occupancy, so its frames left up to 6 ns early and their correction was wrong | the port waits until quiet and restarts through PORT_WAKE (bfcb042) | `+test=reenable` (first part) |
| RX_DROPn lost counts when most beats carried an unstamped Start | drops travel as counts of up to three in each event word (bfcb042) | `+test=rx_drops` |
| the TX FIFO lost beats after a start at TX_FIFO_DEPTH 6 and 8 | the start level allows for the pointer round trip (2a61e4e); depths 9 to 12 pass, depths 6, 7 and 8 still fail (open) | `make tx-fifo-depth` |

Release 1.2, which gives each port its own egress latency, waits for these mends. Its functional ECO worked on release 1.1's routed top, which the new layout replaces, so its flow (`flow/tsu_eco/`, `eco/release-1.2.patch`, `signoff/tsu_eco.toml`) stays in the tree outside the build and CI and runs at commit 2a586c9 only (doc/eco.rst).

Open: the TX FIFO at depths 6 to 8, where the pointer round trip leaves too few entries (depths 6 and 7 need a change of structure, and at depth 8 a `tx_rst_n` restart during traffic still drops a beat); flat timing's `shift` hold on 84 input-port paths into column 0 (-16.9 ps at FF, -19.8 ps at SS), which sign-off's own `shift` hold passes; the top's own cell area, 14,277.1 um2 against the 1.1 target of 13,398 um2; the centre corridor (`signoff/pending`). Setup at SS closed with +5.9 ps, against +26.1 ps in release 1.1. The known limitations are listed in doc/integration.rst (Open items and limitations).

## Targets and results

Figures are from run r35 (runs/r35-record.rst), with rel1.1's (runs/rel1.1-record.rst) in brackets on the rows that moved.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +37.5 ps (+40.8); tsu +5.9 ps (+26.1), +5.7 ps after routing, with nothing left to the ECO stage; flat +5.9 ps (+24.5). The worst path runs from the input eg1_data[122] to column 1's eg_ready register | r35 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels (flat: rx +227.9 ps (+221.5), tx +352.1 ps at SS (+266.3)) | r35 |
| setup at TT and FF, shift | met | tsu_port func +234.4 / +265.6 ps (+231.6 / +263.7), shift +990.7 ps at SS (+992.3); tsu func +144.8 / +209.9 ps (+146.4 / +209.6), shift +991.4 ps at SS (+984.9) | r35 |
| hold at SS, TT and FF, 8 ps uncertainty | 0 | tsu_port +26.2 / +13.1 / +5.0 ps (+26.2 / +14.7 / +6.7), both modes; tsu +3.8 / +4.6 / +3.4 ps in both modes (+13.4 / +11.5 / +4.9); flat func +3.4 ps at FF (+4.9); flat shift fails, -19.8 ps at SS and -16.9 ps at FF on input-port paths into column 0 (+0.9 at FF, open) | r35 |
| core_clk insertion delay | at most 595 ps | tsu_port 144.0 ps SS, 90.8 ps FF; tsu 393.7 ps SS (389.4), 241.4 ps FF | r35 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 10.7 ps; tsu 63.1 ps in the top and across the boundary at SS (49.6), 44.9 and 45.7 ps at FF (39.5 and 44.3) | r35 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 139.4 and 5.3 ps, tx 146.9 and 8.6 ps; tsu rx 159.0 and 16.1 ps, tx 218.0 and 23.3 ps (221.2 and 25.8) (SS) | r35 |
| north port registers | within 40 ps of their mean | 19.7 ps at SS (17.3), 11.0 ps at FF (13.7) | r35 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 498.2 ps (508.3), hold at least 205.7 ps (202.2) (func and shift) | r35 |
| partition utilization (routed) | 62% | 64.00% (63.88%) | r35 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,692.6 um2 (312.01 x 156.06 um) | r35 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | r35 |
| SLVT share | at most 32% | tsu_port 0.26%, tsu 0.51% by count (0.92%) | r35 |
| slew and capacitance | cells' limits, 320 ps | 0 pins over at both levels; worst 312.2 ps (tsu, SS) (268.2) | r35 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port VDD 0.31%, VSS 0.31% (0.39%, 0.34%); tsu VDD 1.83%, VSS 0.94% | r35 |
| power at TT | estimate; 1.1: not above 161.3 mW | tsu_port 9.96 mW (9.95); tsu 158.1 mW, 108.1 mW of it in the delay-buffer macros and the four partitions; the macros' share is an estimate | r35 |
| top's own cell area (sign-off) | 1.1: at most 13,398 um2 | 14,277.1 um2 (14,303.2), open | r35 |
| timing model against flat timing | within 0.5% of each clock's period | not run for r35 (no hand-off set written); rel1.1: every port group passed | rel1.1 |
| centre corridor, top global route | about 70% of the horizontal tracks | 74.9% at x = 96.1 um (75.9%), no overflow (open) | r35 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 16,168 and 88,979 synthesized (15,498 and 88,838); 14,919 and 82,820 logic cells (14,304 and 82,726) | r35 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | r35 |
| coverage | 90% of lines and branches | tsu_port 98.90% and 97.20% (99.43% and 98.48%); tsu 99.33% and 98.47% (99.32% and 98.60%) | r35 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 15 of 20; tsu 26 of 30 and 17 of 20, after the rx_reset run was strengthened (25 of 30 in the first sign-off) | r35 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (27 passed); tsu SIGNOFF PASS (29 passed), both with --record, not under --release (rel1.1: 27 and 30 under --release) | r35 |
| TX FIFO at every accepted depth (own check) | TX_FIFO_DEPTH 6 to 12 | depths 9 to 12 pass; 6, 7 and 8 fail (open) | r35 |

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

It runs, in the background, the function checks (`signoff run --only lock,design,bench,coverage,mutants`) of both levels. In the foreground it runs the partition's flow through global placement with its own checks, `signoff run --early` on the partition and on the top's synthesis, the four-state reset simulation, the floorplan check, the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`) and the TX FIFO depth check, each with its demonstration that it fails on a bad input. The depth check must pass at depths 9 to 12. It also runs depths 6 to 8 and prints their failures, a listed miss, and fails CI there only if the bench cannot run. It passed in 811 s (13.5 minutes) at commit 626a251 and in 874 s at bb1fcc8, each from a fresh clone with an empty HOME on an idle 15-core machine. Earlier, with the function checks in the background, it passed in 700 s (11.7 minutes) at commit 6a60037 on an idle 15-core machine, and in 1,053 s (17.6 minutes) at commit 64e9d84 beside a release run's ECO stage and sign-off, against the aim of 20 minutes.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels, runs the whole sign-off of each with `--record` (the partition's beside the top's build) and the own checks. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, within 2% (a slack within 2% of the period), so a release needs an earlier recorded run of nearly the same figures. Run r35 took 70 minutes for the top's flow from synthesis to its ECO stage and 47 minutes for the top's sign-off; the release run rel1.1 took 237 minutes from a fresh clone (runs/rel1.1-record.rst). `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), and `tx-fifo-depth` runs the partition alone at TX_FIFO_DEPTH 6 to 12, each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
