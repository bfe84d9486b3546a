include = "signoff/tsu.limits.toml"
design = "designs/tsu_eco_base_bench.json"
patience = 4

# The bench of release 1.1, unchanged, on the patched RTL, its synthesis and
# the ECO's netlist. Run with --only lock,design,bench,gatesim: the whole
# sign-off of the ECO is signoff/tsu_eco.toml.
[files]
synth = "build/tsu_eco/synth.v"
odb = "build/tsu_eco/final.odb"
gds = "build/tsu_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/tsu_eco/src/rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "tsu_port"
lef = "build/tsu_port/views/tsu_port.lef"
gds = "build/tsu_port/final.gds"
lib = { slow = "build/tsu_port/views/tsu_port_slow.lib", fast = "build/tsu_port/views/tsu_port_fast.lib", typical = "build/tsu_port/views/tsu_port_typical.lib" }
report = "build/signoff/tsu_port/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after synthesis"
