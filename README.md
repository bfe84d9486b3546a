# Trakai-TSU

Trakai-TSU stamps the start of every received frame for four 100GbE ports and adds the residence time to the correctionField of one-step PTP event messages as they leave. Sixteen instances sit on the switch die, one per group of four ports. The block is built in ASAP7 at 1.0 GHz as the top level `tsu`, which holds four copies of the hardened partition `tsu_port` in a row along the south edge, eight `fakeregfile_128x64` delay-buffer macros and the regionally gated `core_clk` trunk in the north band.

![tsu placed](runs/images/tsu_placed.png)

The design is not signed off. It has been synthesized and placed at both levels; clock trees, routing and sign-off runs have not been made yet, and at the current RTL the top misses the plan's placed timing by 128 ps in one path of `tsu_cfg` (runs/r06-placement.rst). The table below gives each target against what has been measured so far.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core_clk at 1.0 GHz, setup at SS before routing | within 5% (50 ps) of the period at placement, 0 at sign-off | current RTL: tsu -128.3 ps (tsu_cfg's read reply), tsu_port +73.8 ps; earlier RTL: tsu -39.1 ps | r06; r04 |
| rx_clk and tx_clk at 781.25 MHz (rx at 1.2798 ns) | as above | rx +289.9 / +399.6 ps, tx +813.0 / +332.6 ps (tsu / tsu_port) | r06 |
| hold at SS and FF, 8 ps uncertainty | 0 | not run (no clock tree yet) | |
| core_clk insertion delay | at most 595 ps | not run | |
| core_clk skew | 80 ps in the top, 100 ps across the boundary | not run | |
| rx_clk insertion and skew; tx_clk | 350 and 80 ps; 595 and 100 ps | not run | |
| five regional gates, enable slack at SS and FF in both modes | met | gates and enable registers in the RTL and placed at the root; slack not run | r04 |
| partition utilization (routed) | 62% | 59.1% placed, against the placed target of 58.5% | r06 |
| top channels | at most 10 um | 3.97 um | r04 |
| block shape | about 2:1 | 312.0 x 156.1 um | r04 |
| SLVT share | at most 32% | 0% in the partition, 0.2% in the top | r06 |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | |
| centre corridor, top global route | about 70% of the horizontal tracks | 62.5% at the worst cut, no overflow | r05 |
| size | about 23,000 cells per partition, 18,000 of the top's own | 15,451 (TX_FIFO_DEPTH 12) and about 85,900; over the sign-off bar of 54,000 | r01 |
| throughput (`bench_port_bits_per_cycle`) | at least 99.8 | 100.0 (workload run, all four ports) | function check of commit 590aee0 |
| sign-off | SIGNOFF PASS at both levels | not run whole; the function checks are OPEN: every bench run passes, and mutants are caught 22 of 30 and 14 of 20 in the top, 24 of 30 and 13 of 20 in the partition (bars 85% and 70%), as `signoff/pending` lists | function checks of commit 04fd219 |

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

It runs the function checks of both levels (`signoff run --only lock,design,bench,mutants`), the partition's flow through global placement with its own checks, `signoff run --early` on both levels, the four-state reset simulation and the floorplan check, each with its demonstration that it fails on a bad input. `make help` lists the build targets.

## Tools

The project needs the machine's sign-off command `signoff`, which alone decides sign-off, and OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog, KLayout and Python 3. The ASAP7 kit is used as installed with ORFS; no kit file is copied into the repository.
