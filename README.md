# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_r16.png)

The design is not signed off as a whole. r17 (runs/r17-record.rst) built both levels with `make signoff` from a fresh checkout on an empty build folder. The partition `tsu_port` reads SIGNOFF PASS with 27 checks passed, as in r16. The top `tsu` routed clean; its main flow left setup at -14.7 ps at func SS on 25 input data registers, and its ECO stage repaired that to +3.7 ps at SS with hold +7.2 ps at FF, by the stage's own analysis, but left two pins over the 320 ps slew limit (324.8 and 320.9 ps, on the wire to an output's port buffer), which the stage does not judge again after routing. The top's whole sign-off of r17 had not ended when this page was written, so the top's figures below are still r16's, whose sign-off failed on setup (-21.8 ps) and slew. Also open: the centre corridor (77.5% against about 70%), and the timing-model check of the hand-off views, last run on r15's databases. Release 1.0 has not been made. The RTL is frozen at commit 3f4ec5c: from there on, an RTL change needs a reason from a report, a review or a failing test, which its commit message gives (one so far, 470b0a3).

## Targets and results

Figures are from r16, on databases that `make` built at commit 084e978, unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +43.4 ps; tsu -21.8 ps (3 endpoints, eg0_data[9] into the egress frame tracking), flat -20.2 ps | r16 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels | r16 |
| setup at TT and FF, shift | met | tsu_port +231.8 / +263.8 ps func, +992.1 ps shift at SS; tsu func +131.5 / +204.7 ps, shift +990.2 ps at SS | r16 |
| hold at SS and FF, 8 ps uncertainty | 0 | tsu_port +25.5 ps SS, +7.0 ps FF (both modes); tsu +14.2 ps SS, +9.9 ps FF (both modes) | r16 |
| core_clk insertion delay | at most 595 ps | tsu_port 144.7 ps SS, 93.0 ps FF; tsu 396.4 ps SS, 240.9 ps FF | r16 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 10.9 ps; tsu 62.9 ps in the top and across the boundary at SS, 43.9 ps at FF | r16 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 139.6 and 6.6 ps, tx 148.0 and 9.2 ps; tsu rx 159.1 and 17.5 ps, tx 214.1 and 21.4 ps (SS) | r16 |
| north port registers | within 40 ps of their mean | 22.6 ps at SS, 12.9 ps at FF | r16 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 499.9 ps, hold at least 215.2 ps (func and shift) | r16 |
| partition utilization (routed) | 62% | 63.93% | r16 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,693 um2 (312.01 x 156.06 um) | r16 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 3.24 um south strip | r16 |
| SLVT share | at most 32% | tsu_port 0.25%, tsu 0.42% by count | r16 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port 0.39%; tsu VDD 1.83%, VSS 1.09% (r15: 375% and 3.81%) | r16 |
| centre corridor, top global route | about 70% of the horizontal tracks | 77.8% at x = 96.1 um, no overflow (open) | r16 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 15,498 and 84,744 logic cells | r16 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | r16 |
| coverage | 90% of lines and branches | tsu_port 99.43% and 98.48%; tsu passed | r16 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 15 of 20; tsu 26 of 30 and 17 of 20 | r16 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS; tsu SIGNOFF FAIL, 24 passed, failing only on three pending rows that are now removed and open on slack and electrical, so it reads OPEN with the current list | r16 |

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

It runs the function checks of both levels (`signoff run --only lock,design,bench,coverage,mutants`) in the background beside the partition's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state reset simulation, the floorplan check and the partition pin check (`check-pins`, against `flow/tsu_port/pin_positions.tcl`), each with its demonstration that it fails on a bad input. It took 26 to 36 minutes with the function checks run first. With them in the background it passed in 22.6 minutes (1,355 s) on an otherwise idle machine, at commit df13443, against the aim of 20 minutes; on a machine loaded by a full build it took 47 minutes.

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels from a clean checkout, runs the whole sign-off of each, the partition's beside the top's build, and the own checks (`RELEASE=1` applies the release bars); it has not yet been run end to end, and from r16's stage times it should take about 4.8 hours. `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, and `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
