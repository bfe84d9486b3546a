Partition rebuilt and signed off but for mutants
================================================

The partition was synthesized, placed and routed again with ``make route-tsu_port views-tsu_port`` (placement on four threads, the tree and routing on eight), at RTL 3f4ec5c and flow 77c5db5, and ``signoff run signoff/tsu_port.toml --record`` was run whole on the result. Four changes since r08 went into it:

- RTL: while ``events_enable`` is low the start detector writes no event at all. It used to write a drop word for every refused Start, so a disabled port under receive traffic never went inactive (the bench's enable run read STATUS 0x100F where 0x100D was expected).
- Constraints: the rx inputs are timed from the ``rx_clk`` pin, not from the mean arrival at the partition's registers. The top has no register on an rx clock, so its rx budgets count from the clock edge, and with the old budget the top saw hold requirements of up to 89 ps at FF at the partitions' rx pins. The partition's own hold repair now covers its insertion, which took 2,988 hold buffers (+8.6%) against 1,682 in r08.
- Flow: the post-tree step buffers every port that still meets logic (scan_clk, rx_clk and the scan ports), and repair works to 80% of the slew and load limits.
- Bench: every reset gets a clean falling edge after time 0, assertions wait for the first reset to be released, and no clock edge is counted at time 0, so the gate-level runs start from any power-up state.

::

    [INFO RSZ-0032] Inserted 2988 hold buffers.
    Total           552658        137536           24.89%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    SIGNOFF OPEN tsu_port (not signed off): 25 passed; open: mutants

Every check passed except mutants, which stays open in ``signoff/pending`` at 24 of 30 over all modules (bar 26) and 15 of 20 in control logic (bar 14).

==========================  ============  ============
figure                      r08           r09
==========================  ============  ============
setup slack, func SS        +35.2 ps      +52.3 ps
hold slack, func FF         +5.7 ps       +5.2 ps
hold slack, shift FF        +5.7 ps       +5.2 ps
setup slack, shift SS       +992.1 ps     +988.9 ps
clock latency, skew         139.9, 19.2   145.6, 42.1 ps
port register skew          not given     28.4 ps
utilization (routed)        64.69%        66.32%
cell area                   2,667.6 um2   2,735.4 um2
IR drop                     0.30%         0.37%
power (workload, TT)        10.09 mW      10.31 mW
DRC, router violations      0, 0          0, 0
lines, branches covered     100%, 99.2%   99.4%, 98.5%
gate-level runs             0 of 20       20 of 20
==========================  ============  ============

The project's own checks on r09 (``scripts/``) all passed. Utilization is 66.32% (2,754.15 um2 of cells with taps over a 4,152.88 um2 core, against 62% or more). The SLVT share is 0.22% by count. The clock report gives, at SS and FF, insertion of at most 145.6 and 93.6 ps for ``core_clk``, 144.7 and 87.9 ps for ``rx_clk`` and 148.3 and 91.4 ps for ``tx_clk``, skews of 12.1, 6.4 and 9.4 ps at SS, and the rx input and tx output registers within 2.9 and 3.4 ps of their mean. The scan shift simulation passed all ten chains (3,469 flops) on the routed netlist in 45 s.

The stages took 1.5 min (tree and repair), 5.2 min (global route with repair), 27.4 min (detailed route) and 2.5 min (fill, report, GDS). The partition's routed views were then written, one corner per session. Routed utilization is 4.3 points over the 62% target, because of the rx hold buffers and the margins on slew and load. The core was not resized.

The picture is ``images/tsu_port_routed_r09.png``.
