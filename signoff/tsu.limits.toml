kind = "block"
kit = "asap7"
# Twice the planned size of the top's own logic, 86,000 cells as first synthesized
cells = 172000

[limits]
# The top's share of the 3% static drop per rail; the partition holds 0.6%
ir_drop_pct = 2.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeregfile_128x64 = 3.0 }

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

[[timing.port]]
name = ["eg*_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["its*"]
modes = ["func"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["tod_sync"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_port_bits_per_cycle"
min = 99.8

# Four partitions at 62% utilization, 4 um channels and 2 um edges, about 2:1
[[goal]]
figure = "die_area_um2"
max = 50110
