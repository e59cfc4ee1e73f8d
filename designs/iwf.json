{
  "top": "iwf",
  "files": [
    "rtl/lib/lib_sync.sv",
    "rtl/lib/lib_reset_sync.sv",
    "rtl/lib/lib_clock_gate.sv",
    "rtl/lib/lib_es_bank.sv",
    "rtl/lib/lib_ps_bank.sv",
    "rtl/chan/chan_align.sv",
    "rtl/chan/chan_build.sv",
    "rtl/chan/chan_compact.sv",
    "rtl/chan/chan_config.sv",
    "rtl/chan/chan_config_map.sv",
    "rtl/chan/chan_config_service.sv",
    "rtl/chan/chan_cross.sv",
    "rtl/chan/chan_cross_hold.sv",
    "rtl/chan/chan_demap_rf.sv",
    "rtl/chan/chan_line.sv",
    "rtl/chan/chan_loop.sv",
    "rtl/chan/chan_node.sv",
    "rtl/chan/chan_status.sv",
    "rtl/chan/chan_store.sv",
    "rtl/chan/iwf_chan.sv",
    "rtl/top/iwf.sv",
    "rtl/top/top_merge.sv",
    "rtl/top/top_ref_time.sv",
    "rtl/top/top_ring_master.sv",
    "rtl/top/top_xc_pipe.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "line0_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "line1_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "line2_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "line3_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "xc_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "line1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "line2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "line3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwf_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeregfile_64x64.sv",
      "model/iwf_model_pkg.sv",
      "tb/iwf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=whole_line",
      "+test=line_resets",
      "+test=other_resets",
      "+test=reassign",
      "+test=registers",
      "+test=client_change",
      "+test=config_in_reset",
      "+test=frame_loss",
      "+test=mixed_map",
      "+test=lof_count",
      "+test=lof_edges"
    ]
  },
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "iwf_chan"
  ],
  "flow": {
    "config": "flow/iwf/config.mk",
    "sdc": [
      "constraints/iwf.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/iwf_model_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
