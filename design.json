{
  "top": "skara_ct",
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
    "rtl/port/port_tx_framer.sv",
    "rtl/top/ct_clock_reset.sv",
    "rtl/top/ct_config.sv",
    "rtl/top/ct_distributor.sv",
    "rtl/top/ct_ingest.sv",
    "rtl/top/ct_local_path.sv",
    "rtl/top/ct_memory.sv",
    "rtl/top/ct_memory_pair.sv",
    "rtl/top/ct_output_stage.sv",
    "rtl/top/ct_port_entry.sv",
    "rtl/top/ct_port_receive.sv",
    "rtl/top/ct_port_word.sv",
    "rtl/top/ct_scheduler.sv",
    "rtl/top/ct_source_status.sv",
    "rtl/top/ct_weight_pipe.sv",
    "rtl/top/ct_weight_stage.sv",
    "rtl/top/ct_write_queue.sv",
    "rtl/skara_ct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p0_rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p1_rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p2_rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_rx0_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "p3_rx1_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skara_ct_tb",
    "files": [
      "tb/skara_ct_tb_pkg.sv",
      "tb/ct_tb_ingest.sv",
      "tb/ct_tb_link_monitor.sv",
      "tb/ct_tb_peer.sv",
      "tb/ct_tb_scoreboard.sv",
      "tb/ct_tb_weight.sv",
      "tb/skara_ct_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit_cutoff",
      "+test=tx_late",
      "+test=tx_offset",
      "+test=local_window",
      "+test=elastic_skew",
      "+test=config_before_pulse",
      "+test=crc_frame",
      "+test=resets",
      "+test=frame_step",
      "+test=reconfig",
      "+test=lane_reset_disabled"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skara_ct_model.py",
  "macros": [
    "fakeram7_64x256",
    "ct_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skara_ct/config.mk",
    "sdc": [
      "constraints/skara_ct.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
