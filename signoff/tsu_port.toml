include = "signoff/tsu_port.limits.toml"
design = "designs/tsu_port.json"
patience = 2

[files]
synth = "build/tsu_port/synth.v"
odb = "build/tsu_port/final.odb"
gds = "build/tsu_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_port_shift.sdc"]

# Delay buffer macro of the top, named here for the bench
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partition port budgets, 60% of each period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan flops are swapped in and stitched by the flow after synthesis. The RTL
# declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after synthesis"
