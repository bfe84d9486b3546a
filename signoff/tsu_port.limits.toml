kind = "block"
kit = "asap7"
# Twice the planned size of the partition, 15,500 cells as first synthesized at TX_FIFO_DEPTH 12
cells = 31000

[limits]
# The partition's share of the 3% static drop per rail; the top holds 2.4%
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.2798
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["tx_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# The outline at 62% utilization of the routed partition, taps counted
[[goal]]
figure = "die_area_um2"
max = 4572
