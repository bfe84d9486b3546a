{
  "top": "tsu_port",
  "files": [
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_mux.sv",
    "rtl/tsu_restart.sv",
    "rtl/tsu_rx_tap.sv",
    "rtl/tsu_sof.sv",
    "rtl/tsu_lanes.sv",
    "rtl/tsu_event_fifo.sv",
    "rtl/tsu_stamp.sv",
    "rtl/tsu_its_queue.sv",
    "rtl/tsu_tx_fifo.sv",
    "rtl/tsu_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk",
      "period_ns": 1.2798,
      "target_ns": 1.2798
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "instance": "dut.g_column[0].u_port",
    "files": [
      "rtl/tsu_crc_pkg.sv",
      "rtl/tsu_clock_gate.sv",
      "rtl/tsu_delay_ram.sv",
      "rtl/tsu_extract.sv",
      "rtl/tsu_fcs.sv",
      "rtl/tsu_egress.sv",
      "rtl/tsu_correct.sv",
      "rtl/tsu_tod.sv",
      "rtl/tsu_cfg.sv",
      "rtl/tsu_clocks.sv",
      "rtl/tsu.sv",
      "model/tsu_model_pkg.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=headers",
      "+test=collide",
      "+test=config",
      "+test=time",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=tx_reset",
      "+test=enable",
      "+test=ingress",
      "+test=reenable",
      "+test=rx_drops"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsu_port/config.mk",
    "sdc": [
      "constraints/tsu_port_func.sdc",
      "constraints/tsu_port_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "IEEE 802.3 clause 82 (100GBASE-R PCS)",
      "IEEE 1588-2019 Precision Time Protocol"
    ]
  }
}
