{
  "top": "tsu",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "rx_clk0", "period_ns": 1.2798, "target_ns": 1.2798},
    {"port": "rx_clk1", "period_ns": 1.2798, "target_ns": 1.2798},
    {"port": "rx_clk2", "period_ns": 1.2798, "target_ns": 1.2798},
    {"port": "rx_clk3", "period_ns": 1.2798, "target_ns": 1.2798},
    {"port": "tx_clk", "period_ns": 1.28, "target_ns": 1.28},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tsu_tb",
    "files": ["model/tsu_model_pkg.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=headers", "+test=collide", "+test=config", "+test=time",
                 "+test=core_reset", "+test=rx_reset", "+test=tx_reset", "+test=enable", "+test=ingress",
                 "+test=reenable", "+test=rx_drops"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "tsu_port"],
  "platform": "asap7",
  "flow": {"config": "flow/tsu/config.mk", "sdc": ["constraints/tsu_func.sdc", "constraints/tsu_shift.sdc"]},
  "goal": {"figure": "bench_port_bits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["IEEE 1588-2019 Precision Time Protocol", "IEEE 802.1AS time-sensitive networking profile of PTP", "IEEE 802.3 clause 82 (100GBASE-R PCS)", "RFC 1624 incremental checksum update"]}
}
