# RTL of each level
# Read by both levels' synthesis settings and by the build, which stamps each
# level's synthesis with its own files only. The partition's modules are
# instantiated in tsu_port.sv; the top's in tsu.sv, with the partition entering
# as its Liberty cell. Shared modules stand in both lists.
TSU_PORT_RTL := tsu_port.sv tsu_clock_mux.sv tsu_event_fifo.sv tsu_its_queue.sv tsu_lanes.sv \
	tsu_reset_sync.sv tsu_restart.sv tsu_rx_tap.sv tsu_sof.sv tsu_stamp.sv tsu_sync.sv tsu_tx_fifo.sv
TSU_TOP_RTL := tsu.sv tsu_cfg.sv tsu_clocks.sv tsu_clock_gate.sv tsu_clock_mux.sv tsu_reset_sync.sv \
	tsu_correct.sv tsu_crc_pkg.sv tsu_delay_ram.sv tsu_egress.sv tsu_extract.sv tsu_fcs.sv tsu_tod.sv
