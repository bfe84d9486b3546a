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
