First route and sign-off of the partition
=========================================

The partition of r06 (RTL 590aee0) was taken from its placed database through the clock tree, global and detailed routing, fill and GDS (``make route-tsu_port``, flow 1e3e4e3, eight threads), and ``signoff run signoff/tsu_port.toml`` was run whole on the result.

The first tree stage stopped at once with ``[ERROR CTS-0114] Clock scan_clk overlaps a previous clock``, because the flow's constraints put scan_clk on the core_clk pin as well. The tree is now built without scan_clk, and the constraints are read again after it. The second attempt was stopped by hand in hold repair: at a margin of 20 ps the worst hold endpoint stayed at -26.2 ps (``tod_copy[87]/SI``, fed straight from ``scan_in[6]``) while the repair went on adding one buffer an iteration, to 3,299 buffers and +9.4% of area. Two causes were found in a separate session. A port that drives a register alone cannot be delayed by the repair, so the post-tree step now buffers such ports. At a margin of 20 ps the repair also stalled on input registers that were 15 ps clear, so the margin is now 10 ps. With both, hold repair converged in 31 s with 1,682 buffers (+4.8%).

::

    [INFO RSZ-0046] Found 692 endpoints with hold violations.
        final |       0 |    1682 |            0 |    +4.8% |  10.018 |   0.000 | u_tx_fifo.memory[7][99]$_DFFE_PP_/SI
    Total           552627        126021           22.80%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow (M2 48% used), and detailed routing ended with no violations. The stages took 1.7 min (tree and repair), 5.0 min (global route with repair), 29 min (detailed route) and 2 min (fill, report, GDS).

Sign-off, from ``build/signoff/tsu_port/report.json``:

==========================  =================================
figure                      r08
==========================  =================================
setup slack, func SS        +35.2 ps
hold slack, func FF         +5.7 ps
hold slack, shift FF        +5.7 ps
clock latency, skew         139.9 ps, 19.2 ps
utilization (routed)        64.69% (2,667.6 of 4,152.9 um2)
IR drop                     0.30% (2.1 mV)
power (workload, TT)        10.09 mW
DRC, router violations      0, 0
==========================  =================================

Checks that failed:

- structure: bit 0 of ``rx_latency`` is unread. It is the step epoch bit of the time format, which a latency does not carry, and is now listed under ``[[allow]]``.
- crossings: none of the 1,794 crossings had an entry. The FIFO pointers, restart handshakes, events enable, resets and FIFO words are now listed.
- electrical: 38 pins of one 100-load net were up to 3% over the fast corner's slew limit (0.3286 ns against 0.32), and scan_clk and the ten scan_out ports met logic with no buffer, because the scan stitch connects them after the flow buffers the ports. The post-tree step now buffers every port that still meets logic, and repair works to 80% of the slew and load limits.
- gatesim: every run fails from the all-ones start and one random start, on an assertion of the top's RTL (``tsu_egress.sv:222``, ``tsu_correct.sv:61``) in the first core cycle, before the core reset has acted. The bench drives the resets low at time 0, which the reset synchronizer's asynchronous clear does not see as an edge when its flops start at 1.
- record: no row in ``runs/signoff.csv`` yet.
- mutants (open): 24 of 30 over all modules, 15 of 20 in control logic.

The fixes to the flow are in r09. The picture is ``images/tsu_port_routed.png``.
