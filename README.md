# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu routed](runs/images/tsu_routed_r17.png)

The design is not signed off as a whole. r17 (runs/r17-record.rst) built both levels with `make signoff` from a fresh checkout on an empty build folder, and ran the whole sign-off of each with `--record`. The partition `tsu_port` reads SIGNOFF PASS with 27 checks passed. The top `tsu` reads SIGNOFF FAIL with 28 checks passed, failing only on electrical: two pins over the 320 ps slew limit at SS (324.8 and 320.9 ps), on the wire from a repair buffer to an output's port buffer at its pin. Setup and hold pass at every corner of both modes at both levels (the top's setup +3.7 ps at func SS, after its ECO stage repaired the main flow's -14.7 ps). The ECO stage now works in rounds, and one more round on r17's final top mended both pins with the slack unchanged; it has not yet been rebuilt by `make` nor signed off. Also open: the centre corridor (77.5% against about 70%), and the timing-model check, which passes at FF but finds two output groups 8 to 9 ps early at SS. Release 1.0 has not been made. The RTL is frozen at commit 3f4ec5c: from there on, an RTL change needs a reason from a report, a review or a failing test, which its commit message gives (one so far, 470b0a3).

## Targets and results

Figures are from r17, on databases that `make signoff` built from a fresh checkout (stage inputs of commit c9ac0b4), unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS | 0 at sign-off | tsu_port +40.8 ps; tsu +3.7 ps after the ECO stage (-14.7 ps before it, 25 input registers behind eg{2,3}_valid), flat +3.7 ps | r17 |
| rx_clk and tx_clk at 781.25 MHz | as above | met at both levels | r17 |
| setup at TT and FF, shift | met | tsu_port +231.6 / +263.7 ps func, +992.3 ps shift at SS; tsu func +141.3 / +211.9 ps, shift +988.6 ps at SS | r17 |
| hold at SS and FF, 8 ps uncertainty | 0 | tsu_port +26.2 ps SS, +6.7 ps FF (both modes); tsu +14.9 ps SS, +8.2 ps FF func and +7.1 ps FF shift; flat +4.8 ps FF | r17 |
| core_clk insertion delay | at most 595 ps | tsu_port 145.8 ps SS, 93.9 ps FF; tsu 396.5 ps SS, 242.5 ps FF | r17 |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | tsu_port 11.7 ps; tsu 65.5 ps in the top and across the boundary at SS, 47.4 ps at FF | r17 |
| rx_clk and tx_clk | 350 and 80 ps; 595 and 100 ps | tsu_port rx 138.7 and 5.5 ps, tx 147.9 and 9.9 ps; tsu rx 158.2 and 16.4 ps, tx 216.1 and 22.3 ps (SS) | r17 |
| north port registers | within 40 ps of their mean | 24.0 ps at SS, 15.0 ps at FF | r17 |
| five regional gates, enable slack | met at SS and FF in both modes | setup at least 505.7 ps, hold at least 209.9 ps (func and shift) | r17 |
| partition utilization (routed) | 62% | 63.88% | r17 |
| die area | at most 4,572 um2 (partition), 50,110 um2 (top) | 4,437.6 um2 (74.03 x 59.94 um); 48,693 um2 (312.01 x 156.06 um) | r17 |
| top channels | at most 10 um | 3.92 to 4.01 um between partitions, 4.32 um south | r17 |
| SLVT share | at most 32% | tsu_port 0.25%, tsu 0.62% by count | r17 |
| static IR drop | 0.6% partition, 2.4% top, per rail | tsu_port 0.39%; tsu 1.83% on the worst rail (r16: VDD 1.83%, VSS 1.09%) | r17 |
| centre corridor, top global route | about 70% of the horizontal tracks | 77.5% at x = 96.1 um, no overflow (open) | r17 |
| size | at most 31,000 cells per partition, 172,000 of the top's own | 15,498 and 84,744 logic cells | r17 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100 | r17 |
| coverage | 90% of lines and branches | tsu_port 99.43% and 98.48%; tsu 99.32% and 98.59% | r17 |
| mutants | 26 of 30, 14 of 20 in control logic | tsu_port 27 of 30 and 15 of 20; tsu 26 of 30 and 17 of 20 | r17 |
| sign-off | SIGNOFF PASS at both levels | tsu_port SIGNOFF PASS (27 passed); tsu SIGNOFF FAIL (28 passed, failed: electrical, two slew pins) | r17 |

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

`make help` lists the build targets. `route-tsu_port` and `route-tsu` build each level to GDS through its ECO stage, each stage rerun only when its own inputs change (`build/stamps`). `make signoff` builds both levels, runs the whole sign-off of each with `--record` (the partition's beside the top's build) and the own checks. `make signoff RELEASE=1` runs the sign-off with the release bars instead, which compare the run's figures with `runs/signoff.csv`, so a release needs an earlier recorded run of the same stage inputs. r17 ran it from a fresh checkout in three invocations, about 7 hours in all with one ECO stage run twice (runs/r17-record.rst); the stages that bind are the top's global route with repair, detailed route, ECO stage and sign-off. `handoff` writes the hand-off set with its manifest, `model-check` compares the top's Liberty model with flat timing, and `own-checks` runs the project's own checks (clock report, flat timing, utilization, channel widths, SLVT share, the scan shift simulation and the four-state reset), each with its failure demonstration.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
