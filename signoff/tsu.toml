include = "signoff/tsu.limits.toml"
design = "designs/tsu.json"
patience = 4

[files]
synth = "build/tsu/synth.v"
odb = "build/tsu/final.odb"
gds = "build/tsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tsu_shift.sdc"]

# Delay buffer macro, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Hardened partition, views from its own run
[[macro]]
name = "tsu_port"
lef = "build/tsu_port/views/tsu_port.lef"
gds = "build/tsu_port/final.gds"
lib = { slow = "build/tsu_port/views/tsu_port_slow.lib", fast = "build/tsu_port/views/tsu_port_fast.lib", typical = "build/tsu_port/views/tsu_port_typical.lib" }
report = "build/signoff/tsu_port/report.json"

# Scan flops are swapped in and stitched by the flow after synthesis. The RTL
# declares the scan ports and ties scan_out low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout after synthesis"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clocks.u_reset.sync_meta", "u_clocks.u_reset.sync_out"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its reset synchronizer at the clock root"

# The receive and transmit resets go straight to the partitions, whose own
# reset synchronizers take them; the partition's crossing check covers those.
[[crossing]]
scheme = "other"
from = ["rx_rst_n*", "tx_rst_n"]
to = ["g_column[*].u_port.rx_rst_n", "g_column[*].u_port.tx_rst_n"]
reason = "each receive and transmit reset reaches only its partitions' reset pin, behind which the partition's own reset synchronizer takes it"
