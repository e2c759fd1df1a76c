{
  "top": "ct_port",
  "files": [
    "rtl/lib/ct_pkg.sv",
    "rtl/lib/ct_clock_gate.sv",
    "rtl/lib/ct_clock_mux.sv",
    "rtl/lib/ct_reset_sync.sv",
    "rtl/lib/ct_sram_64x256.sv",
    "rtl/lib/ct_sync2.sv",
    "rtl/port/ct_port.sv",
    "rtl/port/port_config.sv",
    "rtl/port/port_crc32.sv",
    "rtl/port/port_elastic.sv",
    "rtl/port/port_gray_to_binary.sv",
    "rtl/port/port_rx_align.sv",
    "rtl/port/port_rx_deframer.sv",
    "rtl/port/port_rx_lane.sv",
    "rtl/port/port_timebase.sv",
    "rtl/port/port_tx_cdc.sv",
    "rtl/port/port_tx_fifo.sv",
    "rtl/port/port_tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ct_port_tb",
    "files": [
      "tb/ct_port_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=link_errors",
      "+test=alignment",
      "+test=lane_resets",
      "+test=core_reset",
      "+test=config",
      "+test=window",
      "+test=offset_high",
      "+test=tx_overflow",
      "+test=rx_window",
      "+test=reset_release",
      "+test=tx_clock_pause"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skara_ct_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/ct_port/config.mk",
    "sdc": [
      "constraints/ct_port.sdc"
    ]
  },
  "goal": {
    "figure": "bench_port_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
