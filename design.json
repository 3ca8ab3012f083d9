{
  "top": "faenza_ocr",
  "files": [
    "rtl/faenza_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/gray_pointer.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_monitor.sv",
    "rtl/deskew_reader.sv",
    "rtl/scheduler.sv",
    "rtl/sine_table.sv",
    "rtl/notch.sv",
    "rtl/carrier_pipe.sv",
    "rtl/reciprocal_table.sv",
    "rtl/am_detector.sv",
    "rtl/audio_queue.sv",
    "rtl/carrier_select.sv",
    "rtl/core_regs.sv",
    "rtl/apb_regs.sv",
    "rtl/faenza_ocr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "lane_clk0",
      "period_ns": 65.097,
      "target_ns": 65.097
    },
    {
      "port": "lane_clk1",
      "period_ns": 65.097,
      "target_ns": 65.097
    },
    {
      "port": "lane_clk2",
      "period_ns": 65.097,
      "target_ns": 65.097
    },
    {
      "port": "lane_clk3",
      "period_ns": 65.097,
      "target_ns": 65.097
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "faenza_ocr_tb",
    "files": [
      "tb/lane_driver.sv",
      "tb/apb_master.sv",
      "tb/stream_sink.sv",
      "tb/stream_checker.sv",
      "tb/faenza_ocr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=lane_reset +lane=0",
      "+test=lane_reset +lane=1",
      "+test=lane_reset +lane=2",
      "+test=lane_reset +lane=3",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=line_error",
      "+test=backpressure",
      "+test=registers",
      "+test=lane_down",
      "+test=run_drop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/faenza_ocr.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}