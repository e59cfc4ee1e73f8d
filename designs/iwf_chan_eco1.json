{
  "top": "iwf_chan",
  "files": [
    "build/eco1/src/rtl/lib/lib_sync.sv",
    "build/eco1/src/rtl/lib/lib_reset_sync.sv",
    "build/eco1/src/rtl/lib/lib_clock_gate.sv",
    "build/eco1/src/rtl/chan/chan_align.sv",
    "build/eco1/src/rtl/chan/chan_build.sv",
    "build/eco1/src/rtl/chan/chan_compact.sv",
    "build/eco1/src/rtl/chan/chan_config.sv",
    "build/eco1/src/rtl/chan/chan_config_map.sv",
    "build/eco1/src/rtl/chan/chan_config_service.sv",
    "build/eco1/src/rtl/chan/chan_cross.sv",
    "build/eco1/src/rtl/chan/chan_cross_hold.sv",
    "build/eco1/src/rtl/chan/chan_demap_rf.sv",
    "build/eco1/src/rtl/chan/chan_line.sv",
    "build/eco1/src/rtl/chan/chan_loop.sv",
    "build/eco1/src/rtl/chan/chan_node.sv",
    "build/eco1/src/rtl/chan/chan_status.sv",
    "build/eco1/src/rtl/chan/chan_store.sv",
    "build/eco1/src/rtl/chan/iwf_chan.sv"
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
      "build/eco1/src/rtl/lib/lib_es_bank.sv",
      "build/eco1/src/rtl/lib/lib_ps_bank.sv",
      "build/eco1/src/rtl/top/iwf.sv",
      "build/eco1/src/rtl/top/top_merge.sv",
      "build/eco1/src/rtl/top/top_ref_time.sv",
      "build/eco1/src/rtl/top/top_ring_master.sv",
      "build/eco1/src/rtl/top/top_xc_pipe.sv",
      "build/eco1/src/sim/fakeram_256x128.sv",
      "build/eco1/src/sim/fakeregfile_64x64.sv",
      "build/eco1/src/model/iwf_model_pkg.sv",
      "build/eco1/src/tb/iwf_tb.sv"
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
  "model": "build/eco1/src/model/iwf_model_pkg.sv",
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
