{
  "top": "iwf_chan",
  "files": [
    "rtl/lib/lib_sync.sv",
    "rtl/lib/lib_reset_sync.sv",
    "rtl/lib/lib_clock_gate.sv",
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
    "rtl/chan/iwf_chan.sv"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "line_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "line_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iwf_tb",
    "files": [
      "rtl/lib/lib_es_bank.sv",
      "rtl/lib/lib_ps_bank.sv",
      "rtl/top/iwf.sv",
      "rtl/top/top_merge.sv",
      "rtl/top/top_ref_time.sv",
      "rtl/top/top_ring_master.sv",
      "rtl/top/top_xc_pipe.sv",
      "sim/fakeram_256x128.sv",
      "sim/fakeregfile_64x64.sv",
      "model/iwf_model_pkg.sv",
      "tb/iwf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_chan0",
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
  "macros": [],
  "flow": {
    "config": "flow/iwf_chan/config.mk",
    "sdc": [
      "constraints/iwf_chan.sdc"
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
