include = "signoff/tsu.limits.toml"
design = "designs/tsu_eco.json"
patience = 4

# The patched RTL's own synthesis is the reference of the equivalence check;
# the layout is the functional ECO on the routed top of release 1.1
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

# Delay buffer macro, with the project's own model
[[macro]]
name = "fakeregfile_128x64"
model = ["build/tsu_eco/src/rtl/models/fakeregfile_128x64.sv"]

# Hardened partition, views and sign-off of its own run, shared with release 1.1
[[macro]]
name = "tsu_port"
lef = "build/tsu_port/views/tsu_port.lef"
gds = "build/tsu_port/final.gds"
lib = { slow = "build/tsu_port/views/tsu_port_slow.lib", fast = "build/tsu_port/views/tsu_port_fast.lib", typical = "build/tsu_port/views/tsu_port_typical.lib" }
report = "build/signoff/tsu_port/report.json"

# Scan flops are swapped in and stitched after synthesis, in the flow and in
# the ECO. The RTL declares the scan ports and ties scan_out low.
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


# The ECO's start is the routed top of release 1.1, whose ports, pins, pin
# order, outline and cell places it keeps
[frozen]
start = "build/tsu/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_131477_", "_131480_", "_131481_", "_131483_", "_131484_", "_131487_", "_131488_", "_131490_",
    "_131491_", "_131493_", "_131495_", "_131497_", "_131498_", "_131500_", "_131501_", "_131503_",
    "_131504_", "_131506_", "_131507_", "_131510_", "_131512_", "_131513_", "_131515_", "_131516_",
    "_131519_", "_131520_", "_131522_", "_131523_", "_131524_", "_131525_", "_131526_", "_131529_",
    "_131530_", "_131532_", "_131533_", "_131534_", "_131535_", "_131536_", "_131538_", "_131540_",
    "_131542_", "_131543_", "_131545_", "_131546_", "_131548_", "_131549_", "_131550_", "_131551_",
    "_131552_", "_131554_", "_131555_", "_131556_", "_131557_", "_131558_", "_131560_", "_131561_",
    "_131563_", "_131564_", "_131566_", "_131567_", "_131568_", "_131569_", "_131570_", "_131573_",
    "_131574_", "_131575_", "_131576_", "_131577_", "_131578_", "_131579_", "_131580_", "_131581_",
    "_131582_", "_153428_", "_153429_", "place10353", "place10386"
]
reason = "the 77 cells of release 1.1 behind the rewired register pins drive nothing after the change, and the ECO removes them and no other start cell"

# Goals of the ECO, counted from the change before the run: 1,590 cells
# derived (96 registers, 1,025 cells of the patched synthesis, 309 copies of
# column 0's latency add for the other columns, 160 read-term cells and the
# 160 gates that add them to the reply bits) and 250 for hold and slew
# repair, the plan's upper estimate; 1,590 new nets, 573 routed nets that
# the change connects to or cuts, 175 clock, scan and scan enable nets and
# 500 nets split by repair buffers.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1840

[[goal]]
figure = "nets_rerouted"
max = 2850
