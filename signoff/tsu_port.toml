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
# The receive inputs count from the rx_clk pin, as the top's rx budgets do,
# since the top has no register on an rx clock.
[[timing.port]]
name = ["rx_data*", "rx_ctrl*", "rx_valid", "rx_lane_*", "rx_am_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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

# Bit 0 of a time value is the step epoch, which a latency does not carry.
[[allow]]
what = "unread_input"
names = ["rx_latency[0]"]
reason = "bit 0 of every time value is the step epoch, so the stamp unit reads RX_LATENCY from bit 1"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.read_gray", "u_event_fifo.u_read_restart.ack", "u_event_fifo.u_read_restart.req", "u_event_fifo.u_write_restart.ack", "u_event_fifo.u_write_restart.req", "u_event_fifo.write_gray", "u_tx_fifo.read_gray", "u_tx_fifo.u_core_restart.ack", "u_tx_fifo.u_core_restart.req", "u_tx_fifo.u_tx_restart.ack", "u_tx_fifo.u_tx_restart.req", "u_tx_fifo.write_gray"]
reason = "Gray pointers of the event and TX FIFOs and the request and acknowledge levels of their restart handshakes, each into a two-flop tsu_sync"

[[crossing]]
scheme = "synchroniser"
from = ["events_enable_copy"]
reason = "the events enable, a single level that follows PORT_ENABLE through the port sequencer and rises about six core cycles after the port_clear that restarts the event FIFO, into a two-flop tsu_sync; a Start is ignored before the enable is seen and stamped or counted after it, so no other bit has to arrive with it"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_sync.sync_meta", "u_tx_reset_sync.sync_out"]
modes = ["func"]
reason = "the transmit reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_sync.sync_meta", "u_rx_reset_sync.sync_out"]
modes = ["func"]
reason = "the receive reset is asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_tx_reset_sync.sync_out"]
modes = ["func"]
reason = "the synchronized transmit reset level reaches core_clk through its own two-flop tsu_sync, which drops tx_up"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.memory"]
to = ["u_tx_fifo.word"]
reason = "TX FIFO words are read in tx_clk only from entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.memory"]
to = ["u_event_fifo.read_data"]
reason = "event FIFO words are read in core_clk only from entries that the synchronized write pointer shows written"
